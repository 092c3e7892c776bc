# The layer ranges were stored with the floorplan, so a later change of the clock range
# reaches routing only if they are set again here.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] layer_adjustments.tcl]
