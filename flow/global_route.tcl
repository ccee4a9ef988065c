source flow/corners.tcl
read_db $::env(BUILD_DIR)/4_2_cts_repair.odb
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set ::clock_tree_built 1
set late_constraints [expr {[info exists ::env(LATE_CONSTRAINTS)] && $::env(LATE_CONSTRAINTS) eq "1"}]
if {!$late_constraints} {
  read_sdc $::env(FUNC_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {!$late_constraints} {
  source flow/timing_check.tcl
}

# LAYERS
# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the supply alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ROUTE
# The router stops with an error on overflow that it cannot clear, so the stage fails rather than hand a
# congested design to the detailed router.
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
if {$late_constraints} {
  read_sdc $::env(FUNC_SDC)
  source flow/timing_check.tcl
}

# REPAIR ON ROUTED PARASITICS
# Shift paths get hold repair as well, with the test controls freed as before the route.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The routed wires of long nets come out slower than this estimate, so the repair aims below the
# library's 320 ps limit. The bound is the flow's own and is not in the constraints.
set_max_transition $::env(ROUTE_REPAIR_SLEW_PS) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_congestion_repaired.rpt
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(BUILD_DIR)/5_1_global_route.odb
