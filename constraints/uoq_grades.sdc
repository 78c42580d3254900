# Period and functional port budgets of each speed grade, in ps, the one
# place that sets them. A grade's own files set ::uoq_grade before they
# source the mode's file; without it the grade is the 800 MHz one.
#
# The 900 MHz grade keeps each budget's share of the 800 MHz period,
# rounded up to the next picosecond: budget x 1111 / 1250.
#
#   grade  period  dec in  dec out  redirect in  alloc in  alloc out
#   800    1250    560     620      680          810       810
#   900    1111    498     552      605          720       720
#
# The register port and the scan ports keep 5 ns in both grades, and the
# resets and crossings are bounded by one core_clk period of the grade.
if {![info exists ::uoq_grade]} {
    set ::uoq_grade 800
}
switch -- $::uoq_grade {
    800 {
        set core_period 1250
        set dec_in 560
        set dec_out 620
        set redirect_in 680
        set alloc_in 810
        set alloc_out 810
    }
    900 {
        set core_period 1111
        set dec_in 498
        set dec_out 552
        set redirect_in 605
        set alloc_in 720
        set alloc_out 720
    }
    default {
        error "speed grade $::uoq_grade has no period or budgets in uoq_grades.sdc"
    }
}
