# The variant's own settings, sourced at the end of every settings file.
# The standard outline at 800 MHz is the one these files give; a variant,
# chosen by the VARIANT variable (the compact derivative, the 900 MHz speed
# grade), changes what its own file sets.
if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne "standard"} {
  set variant_file flow/settings/$::env(VARIANT).tcl
  if {![file exists $variant_file]} {
    error "variant $::env(VARIANT) has no settings file $variant_file"
  }
  source $variant_file
}
