# Timing views of the 900 MHz speed grade, without port drivers.
set ::uoq_grade 900
source [file join [file dirname [info script]] uoq_views.sdc]
