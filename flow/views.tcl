set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(BUILD_DIR)/views
set top $::env(TOP)
foreach lib [concat $::env(VIEW_LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# NETLISTS
# The LVS netlist keeps the taps, decaps and fill with every supply connection. The other one leaves them
# out, as the sign-off netlist does, for simulation and timing.
if {$mode eq "func" && $corner eq $::env(CORNER)} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_lvs.v
}

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from the same rules. The timer sees
# the extracted parasitics only once the SPEF is read back. The shift session reads the func session's.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${top}_$corner.spef
}
read_spef $views/${top}_$corner.spef

# CONSTRAINTS FOR THE TIMING MODEL
# write_timing_model counts a data port's driving cell into its arcs, which hides hold at the level above,
# so the model comes from a copy of the mode's SDC whose drivers stand on the clock ports alone. The clock
# ports keep theirs, so that the tree sees the clock slew of sign-off.
set sdc $::env([string toupper $mode]_SDC)
set model_sdc $::env(VIEW_WORK)/${top}_model_$mode.sdc
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -inline -glob $lines set_driving_cell*]
if {[llength $drivers] != 1 || ![regexp {\-lib_cell (\S+) -pin (\S+)} [lindex $drivers 0] -> driver driver_pin]} {
  error "$sdc has no single set_driving_cell to move onto the clock ports"
}
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set_driving_cell -lib_cell $driver -pin $driver_pin [get_ports $clock_ports]
set copy [open $model_sdc a]
puts $copy "set_driving_cell -lib_cell $driver -pin $driver_pin \[get_ports {$clock_ports}\]"
close $copy

# TIMING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "TIMING views %s %s: setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $mode $corner $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]

# PORT BUDGETS
# write_timing_model leaves set_timing_derate out of every arc (a model written with the derates unset is
# the same file), so the slack of each budget group under the model's constraints with 5% OCV is listed
# beside it. A port that reaches no register has no slack of its own, though the timer
# reports one.
set budgets [lsearch -all -inline -not -glob $::env(VIEW_LIMITS_$mode) clock:*]
if {![llength $budgets]} {
  error "no port budget was read from the limits"
}
# The clocks have no common period, as the crossings are bounded by set_max_delay alone.
suppress_message STA 1010
set unconstrained {}
foreach budget $budgets {
  lassign [split $budget :] pattern kind
  set ports [get_ports -quiet $pattern -filter "direction == $kind"]
  if {![llength $ports]} {
    error "no $kind port matches $pattern"
  }
  set setup_slacks {}
  set hold_slacks {}
  foreach port $ports {
    set paths [expr {$kind eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}]
    if {![llength $paths]} {
      lappend unconstrained [get_name $port]
      continue
    }
    lappend setup_slacks [get_property $port slack_max]
    lappend hold_slacks [get_property $port slack_min]
  }
  if {![llength $setup_slacks]} {
    error "no $kind port of $pattern has a timed path"
  }
  puts [format "PORTS %s %s %s %s: %d timed, setup slack %.1f ps, hold slack %.1f ps with 5%% OCV" $mode $pattern \
    $kind $corner [llength $setup_slacks] [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks]]
}
puts "PORTS $mode unconstrained $corner: [lsort -dictionary $unconstrained]"

# TIMING MODEL
set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set model $views/$library.lib
write_timing_model -library_name $library -cell_name $top $model

# The writer takes VDD and VSS for signal inputs, so they are turned into supply pins.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model states no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append maps "  voltage_map ($name, $level);\n"
  set pg "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    \}"
  set plain "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {[regsub $plain $text $pg text] != 1} {
    error "$model has no plain input pin $name to turn into a supply pin"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
if {$mode ne "func"} {
  puts "VIEWS $mode $corner: Liberty written"
  exit
}

# MACRO CLOCK ARRIVALS
set clock_corner $corner
source flow/clock_report.tcl
set listing [open $views/macro_clock_arrivals_$corner.txt w]
puts $listing [format "%-50s %12s %12s" "macro clock pin ($corner)" "arrival ps" "lead ps"]
foreach row [lsort -index 0 $macro_arrivals] {
  puts $listing [format "%-50s %12.1f %12.1f" {*}$row]
}
close $listing
set listed [lmap row $macro_arrivals {lindex $row 0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set name [string map {\\ ""} [$inst getName]]/$pin
    if {$name ni $listed} {
      error "$name has no clock arrival"
    }
  }
}
puts "VIEWS $mode $corner: SPEF, Liberty and [llength $macro_arrivals] macro clock arrivals written"
