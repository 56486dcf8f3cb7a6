set ::env(FLOW_ECO_MODE) shift
source [file join [file dirname [info script]] eco.tcl]
