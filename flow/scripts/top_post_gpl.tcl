# Top: hook after global placement (POST_GLOBAL_PLACE_TCL)
#
# Stitches the scan chains by placement (scan_stitch.tcl, as the partition
# does), then puts back any input port buffer that global placement took
# out and holds the input port nets (top_port_buffers.tcl). Works on the
# database of the session; writes what those scripts write.

set top_hook_dir [file dirname [info script]]
source [file join $top_hook_dir scan_stitch.tcl]
source [file join $top_hook_dir top_port_buffers.tcl]
