# SCAN ENABLE BUFFER TREE
# The constraints hold scan_en at 0 by case analysis, so buffer_ports and
# repair_design leave it unbuffered on all 9,343 scan flops (159 ns of slew
# at SS), and the antenna check after global route stalls on that net. A
# buffer at the pin gives the repair a driver to work from, and the case is
# lifted while the repair runs.
set block [ord::get_db_block]
set scan_pin [[$block findBTerm scan_en] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2}]]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input \
  -location [list [expr {$pin_x + 2.0}] $pin_y]

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
