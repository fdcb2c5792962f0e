# The stock flow connects supplies only in its final report. Buffers from
# timing-driven placement get theirs here.
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
