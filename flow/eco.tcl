set started [clock milliseconds]
source flow/corners.tcl
read_db $::env(BUILD_DIR)/5_2_detail_route.odb
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1

# CONSTRAINTS
# The port budgets of the model's constraints follow the register nearest the mean clock arrival when the SDC
# is read. Read before any parasitics, that is another register than the views' sessions take, 3 ps apart in
# latency at FF on the grade, so a base for later changes reads the SDC once its parasitics are in.
set late_constraints [expr {[info exists ::env(ECO_LATE_CONSTRAINTS)] && $::env(ECO_LATE_CONSTRAINTS) eq "1"}]
if {!$late_constraints} {
  read_sdc $::env(FUNC_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {!$late_constraints} {
  source flow/timing_check.tcl
}
define_process_corner -ext_model_index 0 X

# A slew target of the ECO's own tightens the library limit, in the figures and the repair alike.
if {$::env(ECO_SLEW_PS) ne ""} {
  set_max_transition $::env(ECO_SLEW_PS) [current_design]
}

set block [ord::get_db_block]

proc step_done {name} {
  global started
  set now [clock milliseconds]
  puts [format "ECO time %s: %.0f s" $name [expr {($now - $started) / 1000.0}]]
  set started $now
}

# Extraction rewrites the wires that it reads and drops the router's patches. It therefore runs only in a
# session that never writes the database, or after the database is written.
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

proc report_figures {label} {
  set slow $::env(CORNER)
  set fast $::env(FAST_CORNER)
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps at %s, worst hold %.1f ps at %s, %.1f ps at %s" $label \
    [sta::worst_slack -max -corner $slow] [sta::total_negative_slack -max -corner $slow] $slow \
    [sta::worst_slack -min -corner $slow] $slow [sta::worst_slack -min -corner $fast] $fast]
  puts [format "ECO %s: %d slew, %d capacitance and %d fanout violators" $label [violators max_slew] \
    [violators max_capacitance] [violators max_fanout]]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

step_done "reading the database"

# FIGURES BEFORE
if {$::env(ECO_STEP) eq "measure"} {
  extract $::env(BUILD_DIR)/5_3_eco_before.spef
  step_done extraction
  if {$late_constraints} {
    read_sdc $::env(FUNC_SDC)
    source flow/timing_check.tcl
  }
  report_figures before
  exit
}

# STATE BEFORE THE EDITS
# Fill and decap cells are left out. They come out and go back in only when a cell is legalized.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_place([$inst getName]) [list [$box xMin] [$box yMin] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_terms([$net getName]) [net_terms $net]
  }
}

# CLOCK FIXES
# The fixes go in before any parasitics are loaded. Once the estimator tracks changes, a replace_cell leaves
# parasitics pending that stop the next insert_buffer or repair with EST-0104. The port budgets keep the
# reference registers that the constraints chose before the fixes.
if {$::env(ECO_CLOCK_FIXES) ne ""} {
  source $::env(ECO_CLOCK_FIXES)
}

# PARASITICS
# New and changed nets get a placement estimate, and every other net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco_before.spef
}
if {$late_constraints} {
  read_sdc $::env(FUNC_SDC)
  source flow/timing_check.tcl
}
step_done parasitics

# REPAIR
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -verbose
# The delay cells are freed for hold repair only. With them free, repair_design took HB1xp67 as a repeater on a
# long wire.
# ECO_HOLD_CELLS, where set, narrows the delay cells of this repair.
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(ECO_HOLD_CELLS)
} else {
  unset_dont_use $::env(HOLD_CELLS)
}
# With ECO_HOLD_SETUP_MARGIN_PS, hold repair leaves that much setup slack on the paths it delays. Sign-off
# measures the port budgets from a register of its own choice, so a port path that this session's register
# leaves just met can miss there.
set hold_setup_margin {}
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN_PS)] && $::env(ECO_HOLD_SETUP_MARGIN_PS) ne ""} {
  set hold_setup_margin [list -setup_margin $::env(ECO_HOLD_SETUP_MARGIN_PS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$hold_setup_margin -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
step_done repair

# CHANGED CELLS
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![info exists old_master($name)]} {
    incr added
    set changed($name) 1
  } elseif {[[$inst getMaster] getName] ne $old_master($name)} {
    incr resized
    set changed($name) 1
  }
}
set removed 0
foreach name [array names old_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked for the legalizer.
if {$added || $resized || $removed} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done legalization
}

# TOUCHED NETS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_place($name)]} {
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$inst getOrient]] ne $old_place($name)} {
      incr moved
      set changed($name) 1
    }
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists old_terms($name)] || [net_terms $net] ne $old_terms($name)} {
    lappend touched $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      lappend touched $net
      break
    }
  }
}
puts [format "ECO edits: %d cells added, %d resized, %d removed, %d moved, %d nets touched" $added $resized \
  $removed $moved [llength $touched]]

# GLOBAL ROUTE
# The global router destroys the wires of the nets that it finds changed. Every other touched net loses its
# wires here and keeps its old guides.
global_route -end_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set open {}
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $terms > 1} {
    lappend open $net
    if {![llength [$net getGuides]]} {
      error "net [$net getName] has no route guides"
    }
  }
}
if {[llength $open] != [llength $touched]} {
  error "[llength $open] nets have no wires, but [llength $touched] were touched"
}
step_done "global route"

# DETAILED ROUTE
# A further round destroys the wires of every net that the router's report names and routes again. Nets that
# the ECO never touched can be among them.
set rerouted $open
set violations 0
set rounds 0
if {[llength $open]} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  set report $::env(BUILD_DIR)/5_3_eco_drc.rpt
  while {1} {
    incr rounds
    detailed_route -output_drc $report -verbose 1
    set violations [detailed_route_num_drvs]
    step_done "detailed route $rounds"
    if {$violations == 0 || $rounds >= $::env(ECO_ROUTE_ROUNDS)} break
    set source [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $source]]]
    close $source
    if {![llength $names]} {
      error "the router reports $violations violations on no net"
    }
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $net
      }
    }
  }
}
puts [format "ECO route: %d nets rerouted in %d detailed routes, %d router violations" \
  [llength [lsort -unique $rerouted]] $rounds $violations]
if {$violations} {
  error "the ECO route ends with $violations violations"
}
if {![design_is_routed]} {
  error "the ECO route left nets open"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb

# FIGURES AFTER
extract $::env(BUILD_DIR)/5_3_eco_after.spef
step_done extraction
report_figures after
