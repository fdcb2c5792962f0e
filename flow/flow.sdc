source $::env(PROJECT_ROOT)/constraints/func.sdc

# The flow leaves scan_en free, so that hold repair also sees the shift
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
