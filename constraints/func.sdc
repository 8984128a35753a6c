# penwortham_pid functional mode

# Clocks
# Speed grade of release 1.2: clk at 125 MHz, and lite_clk, clk divided by two
# outside the block and in phase with it, at 62.5 MHz. Release 1.1 ran them at
# 8.69565 and 17.3913 ns; the specification's limits allow up to 8.6957 ns.
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name lite_clk -period 16.0 [get_ports lite_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Functional operation never bypasses the reset synchronisers, so test_mode is held at 0.
set_case_analysis 0 [get_ports test_mode]

# Functional operation never shifts, so sign-off's func mode holds scan_en at 0 too.
# The flow leaves it free, so that placement, the tree and the repairs also time and
# repair the shift paths through the scan inputs, which shift mode judges.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit of the flow's repairs
# The kit's Liberty allows 2.5 ns, and repair left the gain broadcast's
# a21oi_1 driving 138 fF at 1.76 ns of slew, 1.46 ns of run 10's worst path.
# Placement, the tree and global route repair every net to FLOW_MAX_SLEW; the ECO
# stage, the views and sign-off keep the Liberty's limits.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(FLOW_MAX_SLEW)]} {
  set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]
set clk_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set lite_quarter [expr {0.25 * [get_property [get_clocks lite_clk] period]}]

# Contribution input, west
set contribution_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_outside -max 3.5 $contribution_in
set_input_delay {*}$clk_outside -min 0.0 $contribution_in
set_output_delay {*}$clk_outside -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# Hit bus, west to east
set hit_in [get_ports {hit_in_data[*] hit_in_valid}]
set hit_out [get_ports {hit_out_data[*] hit_out_valid}]
set_input_delay {*}$clk_outside -max 3.9 $hit_in
set_input_delay {*}$clk_outside -min 0.0 $hit_in
set_output_delay {*}$clk_outside -max 3.9 $hit_out
set_output_delay {*}$clk_outside -min 0.0 $hit_out

# Result stream, north
set result_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_outside -max 4.35 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 4.35 $result_out
set_output_delay {*}$clk_outside -min 0.0 $result_out

# Register access, south, on lite_clk
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 8.7 $register_in
set_input_delay {*}$lite_outside -min 0.0 $register_in
set_output_delay {*}$lite_outside -max 8.7 $register_out
set_output_delay {*}$lite_outside -min 0.0 $register_out

# Scan ports
# Chain 7 holds the lite_clk registers, so its ports count from lite_clk. The
# enables reach both domains and count from clk, whose edges include every
# lite_clk edge.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_enables [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $clk_quarter $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_quarter $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$lite_outside -max $lite_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max $lite_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$clk_outside -max $clk_quarter $scan_enables
set_input_delay {*}$clk_outside -min 0.0 $scan_enables

# Resets
# rst_n and lite_rst_n are asynchronous and enter their own two-stage synchronisers.
# Bound them to one clk period so that the first stage sits near the south pins, and
# drop their hold checks, which have no meaning for an asynchronous input.
set reset_in [get_ports {rst_n lite_rst_n}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
