# READ REGISTERS AND SPARE CELLS
source [file join [file dirname [info script]] read_registers_release.tcl]
source [file join [file dirname [info script]] spares.tcl]
