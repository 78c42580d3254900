# The outline's own settings, sourced at the end of every settings file. The
# standard outline is the one these files give; a derivative, chosen by the
# OUTLINE variable, changes what its own file sets.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "standard"} {
  set outline_file flow/settings/$::env(OUTLINE).tcl
  if {![file exists $outline_file]} {
    error "outline $::env(OUTLINE) has no settings file $outline_file"
  }
  source $outline_file
}
