source [file join [file dirname [info script]] scan_stitch.tcl]

# The stock flow connects supplies only in its final report. Buffers from
# timing-driven placement and the scan port buffers get theirs here.
global_connect
