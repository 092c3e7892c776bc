# PRE_RESIZE hook of the top: the function constraints hold scan_en at 0, so repair_design
# skips its net, and on the routed tops of the clean rebuild the port drove the 166 bin
# buffers of scan_stitch.tcl and the tiles' scan_en pins unbuffered, at a slew of 20 ns
# (5,278 slew misses at sign-off). The constant is lifted for this stage's repair_design,
# which then buffers the net from the port like any other, and set again by the POST_RESIZE
# hook (scan_enable_held.tcl), so that no later stage sees a different mode.
unset_case_analysis [get_ports scan_en]
puts "scan_enable: scan_en free for repair_design"
