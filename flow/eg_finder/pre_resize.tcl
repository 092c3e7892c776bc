# PRE_RESIZE hook of the top: the scan enable is freed for the repair (scan_enable_free.tcl),
# and long nets get their load-end buffers before it (sink_buffers.tcl).
source [file join [file dirname [info script]] scan_enable_free.tcl]
source [file join [file dirname [info script]] sink_buffers.tcl]
