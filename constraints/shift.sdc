# CLOCK PERIOD
# clk_ic's functional period and the crossings' bound of one clk_ic period
# come from CLK_IC_PERIOD_PS. Each sign-off configuration's modes set it
# (1176 for the 850 MHz grade, 1000 for the 1 GHz grade), and make passes it
# to the flow and the own timing scripts. It has no default: a run without
# it, or with a period above the specification's 1176 ps, stops here.
if {![info exists ::env(CLK_IC_PERIOD_PS)] || ![string is double -strict $::env(CLK_IC_PERIOD_PS)]
    || $::env(CLK_IC_PERIOD_PS) <= 0 || $::env(CLK_IC_PERIOD_PS) > 1176} {
  error "CLK_IC_PERIOD_PS must be set to clk_ic's functional period in ps, at most 1176"
}
set clk_ic_period $::env(CLK_IC_PERIOD_PS)

# CLOCKS
create_clock -name clk_ic -period 10000 [get_ports clk_ic]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name clk_aon -period 10000 [get_ports clk_aon]

set_clock_uncertainty -setup 35 [get_clocks clk_ic]
set_clock_uncertainty -setup 150 [get_clocks {hclk clk_aon}]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated after CTS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# Scan shift is on in this mode, so every scan flop takes its chain input and scan_en forces each ICG open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The tag macros have a typical view alone, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set clk_ic_outside [at_mean_arrival clk_ic]
set hclk_outside [at_mean_arrival hclk]
set clk_aon_outside [at_mean_arrival clk_aon]

# Every clocked port, functional or scan, gets a fifth of the shift period on
# each side.
set shift_budget 2000

# clk_ic ports
set clk_ic_inputs [get_ports {snp_in_flit* rsp_out_lcrdv upd_valid upd_data* snp_out_lcrdv rsp_in_flit*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_ic_outputs [get_ports {snp_in_lcrdv rsp_out_flit* upd_ready snp_out_flit* rsp_in_lcrdv
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$clk_ic_outside -max $shift_budget $clk_ic_inputs
set_input_delay {*}$clk_ic_outside -min 0 $clk_ic_inputs
set_output_delay {*}$clk_ic_outside -max $shift_budget $clk_ic_outputs
set_output_delay {*}$clk_ic_outside -min 0 $clk_ic_outputs

# hclk ports
set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[8]}]
set hclk_outputs [get_ports {hreadyout hrdata* hresp scan_out[8]}]

set_input_delay {*}$hclk_outside -max $shift_budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $shift_budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# clk_aon ports
set_input_delay {*}$clk_aon_outside -max $shift_budget [get_ports {scan_in[9]}]
set_input_delay {*}$clk_aon_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$clk_aon_outside -max $shift_budget [get_ports {scan_out[9]}]
set_output_delay {*}$clk_aon_outside -min 0 [get_ports {scan_out[9]}]

# CROSSINGS AND ASYNCHRONOUS PINS
# The clocks stay asynchronous while shifting, and every chain stays inside
# one clock. The crossings keep their functional bound of one clk_ic period
# (CLK_IC_PERIOD_PS), and there are no clock groups, which would remove these bounds.

# wake_ack and cluster_live
set async_inputs [get_ports {wake_ack cluster_live}]
set async_capture [get_cells {u_wake_aon.u_ack_sync.meta_q* u_wake_ic.u_ack_sync.meta_q* u_wake_ic.u_live_sync.meta_q* u_regs.u_status_sync.meta_q*}]

# These pins have no clock and are sampled only by synchronizer first stages.
set_max_delay $clk_ic_period -ignore_clock_latency -from $async_inputs -to $async_capture
# A pin without a clock has no hold relation to the sampling flop.
set_false_path -hold -from $async_inputs -to $async_capture

# Resets
set reset_inputs [get_ports {rst_ic_n hresetn rst_aon_n}]
set reset_capture [get_cells {u_rst_ic.* u_rst_h.* u_rst_aon.* u_wake_aon.u_ic_rst_sync.*
    u_wake_aon.u_ic_sample.meta_q* u_wake_aon.u_h_sample.meta_q* u_wake_aon.u_aon_sample.meta_q*}]

# Each reset asserts asynchronously and reaches only the clear pins of its
# reset synchronizers and the first stage of its power-on sampler in clk_aon.
# rst_ic_n has a second reset synchronizer in clk_aon, which counts losses.
set_max_delay $clk_ic_period -ignore_clock_latency -from $reset_inputs -to $reset_capture
# Removal is not checked because the synchronizers retime the release, and
# a sampler has no hold relation to a pin without a clock.
set_false_path -hold -from $reset_inputs -to $reset_capture

# Into clk_ic
# Synchronizers for grant, idle session, shadow lost and loss (clk_aon) and for the
# filter enable, injection request and snapshot toggle (hclk), and the
# registers that load the held injection mask and log-clear flag.
set clk_ic_capture [get_cells {u_wake_ic.u_granted_sync.meta_q* u_wake_ic.u_idle_sync.meta_q* u_wake_ic.u_lost_sync.meta_q*
    u_wake_ic.u_loss_sync.meta_q*
    u_status.u_filter_sync.meta_q* u_status.u_inj_sync.meta_q* u_status.u_snap_sync.meta_q*
    u_status.inj_mask* u_status.log_* u_status.snap_data*}]

# Asynchronous crossing into clk_ic, sampled by a synchronizer or qualified by one.
set_max_delay $clk_ic_period -ignore_clock_latency -from [get_clocks {hclk clk_aon}] -to $clk_ic_capture
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {hclk clk_aon}] -to $clk_ic_capture

# Into hclk
# Synchronizers for the status mirror, shadow lost, loss sequence, clear
# acknowledge, injection acknowledge and done, snapshot acknowledge, and
# hrdata, which loads a held snapshot word.
set hclk_capture [get_cells {u_regs.u_status_sync.meta_q* u_regs.u_lost_sync.meta_q* u_regs.u_seq_sync.meta_q*
    u_regs.u_clear_ack_sync.meta_q* u_regs.u_inj_sync.meta_q* u_regs.u_snap_sync.meta_q* u_regs.hrdata*}]

# Asynchronous crossing into hclk, sampled by a synchronizer or qualified by one.
set_max_delay $clk_ic_period -ignore_clock_latency -from [get_clocks {clk_ic clk_aon}] -to $hclk_capture
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {clk_ic clk_aon}] -to $hclk_capture

# Into clk_aon
# Synchronizers for request and drained (clk_ic) and the shadow-lost clear
# request (hclk), and the SHADOW_LOST and wake_drained registers, which read
# the held clear value only on a synchronized request.
set clk_aon_capture [get_cells {u_wake_aon.u_req_sync.meta_q* u_wake_aon.u_drained_sync.meta_q* u_wake_aon.u_clear_sync.meta_q*
    u_wake_aon.shadow_lost* u_wake_aon.wake_drained*}]

# Asynchronous crossing into clk_aon, sampled by a synchronizer or qualified by one.
set_max_delay $clk_ic_period -ignore_clock_latency -from [get_clocks {clk_ic hclk}] -to $clk_aon_capture
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks {clk_ic hclk}] -to $clk_aon_capture

# Wake outputs
set wake_registers [get_cells {u_wake_aon.wake_req* u_wake_aon.wake_drained*}]
set wake_outputs [get_ports {wake_req wake_drained}]

# The power controller synchronizes these pins, so they are bounded instead of given an output delay.
set_max_delay $clk_ic_period -ignore_clock_latency -from $wake_registers -to $wake_outputs
# The receiver samples asynchronously, so there is no hold relation at the pin.
set_false_path -hold -from $wake_registers -to $wake_outputs
