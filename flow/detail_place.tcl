# SUPPLY PINS
# Buffers added by resizing get their supply pins here.
global_connect

# SUMMARY
source [file join [file dirname [info script]] report_place.tcl]
