set boundary_clock tclk
source [file join [file dirname [info script]] boundary.sdc]
