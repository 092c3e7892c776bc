# The layer ranges were stored with the floorplan, so a later change of the clock range
# reaches routing only if they are set again here.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] layer_adjustments.tcl]
# met4 blockages in the strips along the SRAM edges, before any wire is laid
source [file join [file dirname [info script]] sram_edges.tcl]
sram_edge_blockages
