# DESIGN
set corner $::env(STUDY_CORNER)
set mode $::env(STUDY_MODE)
foreach lib [concat $::env(STUDY_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(STUDY_DATABASE)
set ::clock_tree_built 1
# With STUDY_LATE_CONSTRAINTS, the port budgets count from the mean clock arrival with the wires, as in
# sign-off and in the flow of the compact outlines.
if {[info exists ::env(STUDY_LATE_CONSTRAINTS)] && $::env(STUDY_LATE_CONSTRAINTS)} {
  read_spef $::env(STUDY_SPEF)
  read_sdc $::env([string toupper $mode]_SDC)
} else {
  read_sdc $::env([string toupper $mode]_SDC)
  read_spef $::env(STUDY_SPEF)
}

# PATHS
# The worst paths from distinct starts to every setup endpoint below the margin, so that a class whose path
# is not the worst at an endpoint still shows.
set listing [open $::env(STUDY_ENDPOINTS) w]
set margin $::env(STUDY_MARGIN_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -slack_max $margin]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [$end pin]]
  set start_clock [get_property [get_property $end startpoint_clock] name]
  set end_clock [get_property [get_property $end endpoint_clock] name]
  puts $listing [format "%.2f %s %s %s %s" [sta::time_sta_ui [$end slack]] $start_clock $end_clock $start $endpoint]
}
close $listing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "STUDY %s %s: %d setup paths below %s ps, WNS %.1f ps, TNS %.1f ps" $mode $corner [llength $ends] \
  $margin $worst $total]

# WORST PATHS
# The worst path of each class, one line a point, for the stage breakdown.
if {[info exists ::env(STUDY_PATHS)] && [file exists $::env(STUDY_PATHS)]} {
  set requests [open $::env(STUDY_PATHS)]
  while {[gets $requests line] >= 0} {
    lassign $line class start endpoint
    puts "STUDY PATH $class"
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay max -from $from -to $to -format full -fields {input_pins} -digits 1
    puts "STUDY END $class"
  }
  close $requests
}
