# Timing views for integration leave the port driver out, since the parent
# times its own driver into the block's pins.
set ::without_port_drivers 1
source [file join [file dirname [info script]] uoq_func.sdc]
