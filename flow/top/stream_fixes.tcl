# Top settings of release 1.4

# Take the updated kit's settings, which the 110 MHz grade's file holds
source [file join [file dirname [file normalize [info script]]] grade_110.tcl]
