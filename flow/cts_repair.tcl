# The slow and fast corners are repaired together. The register file has a typical view only, which
# serves at both.
source flow/corners.tcl
read_db $::env(BUILD_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read once the tree is built.
# With LATE_CONSTRAINTS it is read after the parasitics, so that the budgets take the register nearest the
# mean arrival with its wires, as the views do.
set ::clock_tree_built 1
set late_constraints [expr {[info exists ::env(LATE_CONSTRAINTS)] && $::env(LATE_CONSTRAINTS) eq "1"}]
if {!$late_constraints} {
  read_sdc $::env(FUNC_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {!$late_constraints} {
  source flow/timing_check.tcl
}
estimate_parasitics -placement
if {$late_constraints} {
  read_sdc $::env(FUNC_SDC)
  source flow/timing_check.tcl
}

# TEST CONTROLS
# Shift paths need hold repair too, so the scan enable and test mode are freed here.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap -verbose

# LEGALIZATION
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_db $::env(BUILD_DIR)/4_2_cts_repair.odb
