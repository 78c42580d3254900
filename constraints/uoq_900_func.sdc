# Functional mode of the 900 MHz speed grade: the block's constraints with
# the grade's period and budgets from uoq_grades.sdc.
set ::uoq_grade 900
source [file join [file dirname [info script]] uoq_func.sdc]
