source /opt/signoff/sdc.tcl

# SPEED GRADES
# The clk_core period and the functional port budgets of each grade, in ps: TAGE inputs and final outputs 35%
# of the period, fetch 40%, retire and the clk_core scan chain ends 50%, value feed, flush and reset 55%. VBP_GRADE,
# set by the flow and by the sign-off configuration, names the grade; 900 MHz (releases 1.0 and 1.1) if unset.
set vbp_grades {
  900  {period 1111 tage 390 fetch 445 retire 555 late 610}
  1000 {period 1000 tage 350 fetch 400 retire 500 late 550}
}
set vbp_grade [expr {[info exists ::env(VBP_GRADE)] ? $::env(VBP_GRADE) : 900}]
if {![dict exists $vbp_grades $vbp_grade]} {
  error "VBP_GRADE $vbp_grade: no such speed grade"
}
array set vbp_budget [dict get $vbp_grades $vbp_grade]

# CLOCKS
create_clock -name clk_core -period $vbp_budget(period) [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, so its cells get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Functional mode holds the scan enable and test mode low; shift mode holds them high.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# A drive-4 buffer stands for the neighbouring block's port driver, and 4 fF for a short wire into its gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# CLK_CORE: FETCH
set_input_delay {*}$core -max $vbp_budget(fetch) [get_ports fetch_*]
set_input_delay {*}$core -min 0 [get_ports fetch_*]

# CLK_CORE: TAGE AND FINAL DIRECTION
set_input_delay {*}$core -max $vbp_budget(tage) [get_ports tage_*]
set_input_delay {*}$core -min 0 [get_ports tage_*]
set_output_delay {*}$core -max $vbp_budget(tage) [get_ports final_*]
set_output_delay {*}$core -min 0 [get_ports final_*]

# CLK_CORE: RETIRE
set_input_delay {*}$core -max $vbp_budget(retire) [get_ports retire_*]
set_input_delay {*}$core -min 0 [get_ports retire_*]

# CLK_CORE: VALUE FEED, FLUSH AND RESET
# The core's reset controller sits across the core, as the flush source does.
set_input_delay {*}$core -max $vbp_budget(late) [get_ports {value_* flush_* core_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {value_* flush_* core_rst_n}]

# CLK_CORE: SCAN CHAINS 0 TO 10
# With the scan enable low the chain ends only carry the last flop's functional output.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max $vbp_budget(retire) $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $vbp_budget(retire) $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# HCLK: SCAN CHAIN 11
set_input_delay {*}$fabric -max 555 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 555 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# HCLK: AHB-LITE AND RESET
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# CROSSINGS
# Every crossing goes through a two-stage synchronizer or is a held register qualified by one. The bound of
# 1000 ps, at most the clk_core period of either grade, lets the held data settle before the synchronized
# qualifier can use it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them has no meaning; the setup bound stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
