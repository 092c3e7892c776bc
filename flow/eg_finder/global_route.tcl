source [file join [file dirname [info script]] layer_adjustments.tcl]
