# Shift mode of the 900 MHz speed grade: the block's constraints, whose
# reset and crossing bounds take the grade's period from uoq_grades.sdc.
set ::uoq_grade 900
source [file join [file dirname [info script]] uoq_shift.sdc]
