source [file join [file dirname [info script]] ring.tcl]
write_def $::env(CHIP_DEF)
