set corner $::env(LATENCY_CORNER)
set mode $::env(LATENCY_MODE)
set views $::env(BUILD_DIR)/views
foreach lib [concat $::env(VIEW_LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $views/$::env(TOP)_$corner.spef

# CONSTRAINTS
# The SDC asks for arrivals while it is read, so the SPEF is read again to time the loads that it sets.
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
read_spef $views/$::env(TOP)_$corner.spef
set_propagated_clock [all_clocks]

# REGISTER CLOCK PINS
# A pin's latency is taken midway between its early and late arrival of the rising edge, as sign-off
# takes it. Macro clock pins do not count towards the mean.
set output [open $::env(LATENCY_FILE) w]
set pins 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $output [format "pin %s %s %s %.6f %.6f %.6f %s" $mode $corner [get_name $clocks] \
    [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
  incr pins
}

# SIGN-OFF MEAN
# The SDC writer checks its own mean of the pins above against this one.
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  puts $output [format "mean %s %s %s %.6f" $mode $corner [get_name $clock] $mean]
  puts [format "LATENCY %s %s %s: mean %.1f ps" $mode $corner [get_name $clock] $mean]
}
close $output
puts "LATENCY $mode $corner: $pins register clock pins"
