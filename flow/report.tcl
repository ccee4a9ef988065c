set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$::env(REPORT_DATABASE)
set ::clock_tree_built 1
set late_constraints [expr {[info exists ::env(LATE_CONSTRAINTS)] && $::env(LATE_CONSTRAINTS) eq "1"}]
if {!$late_constraints} {
  read_sdc $::env(FUNC_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# PARASITICS
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(BUILD_DIR)/views/$::env(TOP)_$corner.spef
  }
}
if {$late_constraints} {
  read_sdc $::env(FUNC_SDC)
}

# TIMING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $stage $corner $setup $total $hold]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
# Hold buffers are the repair's own cells and the delay cells; fill, taps and decaps are not counted.
set area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "CELLS %s: %d cells, %.1f um2, hold buffers %.1f um2 (%.1f%%), SLVT %d cells (%.1f%%)" $stage $cells \
  $area $hold_area [expr {100 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]

set clock_corner $corner
source flow/clock_report.tcl
