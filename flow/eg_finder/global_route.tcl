# The stages after the clock tree read the constraints that the flow wrote then, so the
# project's own are read again here, with port budgets counted from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source [file join [file dirname [info script]] layer_adjustments.tcl]
