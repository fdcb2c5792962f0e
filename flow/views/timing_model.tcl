source [file join [file dirname [info script]] load.tcl]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name merano_snp_$::env(VIEW_CORNER) -cell_name merano_snp $::env(VIEW_OUTPUT)
