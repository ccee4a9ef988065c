set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set limit $::env(HANDOFF_LIMIT_PS)
set views $::env(BUILD_DIR)/views
set top $::env(TOP)

# SIGN-OFF SLACKS
# Each slack row of the sign-off run is the worst path to one endpoint. A row is a port path when its
# endpoint or its startpoint is a port.
set facts $::env(SIGNOFF_DIR)/timing/$mode/$corner/sta.tsv
if {![file exists $facts]} {
  error "no sign-off timing at $facts"
}
set source [open $facts]
set rows [split [string trimright [read $source] \n] \n]
close $source
set ports {}
set signoff {}
set sections {}
foreach row $rows {
  set fields [split $row \t]
  switch [lindex $fields 0] {
    port {
      dict set ports [lindex $fields 1] [lindex $fields 2]
      dict incr sections port
    }
    slack {
      lassign $fields - side role - slack endpoint startpoint
      dict set signoff [list $side $endpoint] [list [expr {$slack * 1000}] $startpoint $role]
      dict incr sections "slack $side"
    }
    end {
      dict incr sections end
    }
  }
}
foreach section {port "slack max" "slack min" end} {
  if {![dict exists $sections $section]} {
    error "$facts has no $section rows"
  }
}

# DESIGN
# The session has the views and the delivered SDC alone, as at core assembly.
foreach lib [concat $::env(VIEW_LIBS_$corner) $::env(MACRO_LIB)] {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $views/$top.v
link_design $top
read_sdc $sdc
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "$sdc has loaded the sign-off command's sdc.tcl"
}
set_operating_conditions -analysis_type on_chip_variation

# The SPEF comes after the SDC, because a load set on parasitics already read is timed wrongly.
read_spef $views/${top}_$corner.spef

# PORT PATHS
set session {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    dict set session [list $side $endpoint] [list [sta::time_sta_ui [$end slack]] $startpoint [$end check_role]]
  }
}

proc port_of {endpoint startpoint} {
  foreach name [list $endpoint $startpoint] {
    if {[dict exists $::ports $name]} {
      return $name
    }
  }
  return ""
}

# COMPARISON
# Endpoints are matched, so that a tie between two ports at one register changes nothing. Each port's worst
# slack is the worst of the rows that name it in the run concerned.
set failures 0
set compared {max 0 min 0}
set largest {max {0.0 -} min {0.0 -}}
set worst {}
foreach key [lsort -unique [concat [dict keys $signoff] [dict keys $session]]] {
  lassign $key side endpoint
  set rows {}
  foreach run {signoff session} {
    if {[dict exists [set $run] $key]} {
      lassign [dict get [set $run] $key] slack startpoint role
      set port [port_of $endpoint $startpoint]
      if {$port ne ""} {
        set label [list $run $side $port]
        if {![dict exists $worst $label] || $slack < [dict get $worst $label]} {
          dict set worst $label $slack
        }
      }
      dict set rows $run [list $slack $port]
    }
  }
  if {[lindex [dict values $rows] 0 1] eq "" && [lindex [dict values $rows] end 1] eq ""} {
    continue
  }
  foreach run {signoff session} {
    if {![dict exists $rows $run]} {
      puts "HANDOFF FAIL: $side path to $endpoint is timed in one run only"
      incr failures
    }
  }
  if {[dict size $rows] != 2} {
    continue
  }
  dict incr compared $side
  set difference [expr {[lindex [dict get $rows session] 0] - [lindex [dict get $rows signoff] 0]}]
  if {abs($difference) > abs([lindex [dict get $largest $side] 0])} {
    dict set largest $side [list $difference $endpoint]
  }
  if {abs($difference) > $limit} {
    puts [format "HANDOFF FAIL: %s slack at %s differs from sign-off by %+.2f ps (%.2f against %.2f ps)" $side \
      $endpoint $difference [lindex [dict get $rows session] 0] [lindex [dict get $rows signoff] 0]]
    incr failures
  }
}

set port_largest {max 0.0 min 0.0}
dict for {label slack} $worst {
  lassign $label run side port
  if {$run ne "signoff"} {
    continue
  }
  set other [list session $side $port]
  if {![dict exists $worst $other]} {
    puts "HANDOFF FAIL: $port has a $side port path in sign-off only"
    incr failures
    continue
  }
  set difference [expr {[dict get $worst $other] - $slack}]
  if {abs($difference) > abs([dict get $port_largest $side])} {
    dict set port_largest $side $difference
  }
  if {abs($difference) > $limit} {
    puts [format "HANDOFF FAIL: worst %s slack of %s differs from sign-off by %+.2f ps" $side $port $difference]
    incr failures
  }
}
dict for {label slack} $worst {
  lassign $label run side port
  if {$run eq "session" && ![dict exists $worst [list signoff $side $port]]} {
    puts "HANDOFF FAIL: $port has a $side port path in this session only"
    incr failures
  }
}

foreach {side check} {max setup min hold} {
  lassign [dict get $largest $side] difference endpoint
  set port_count [llength [lsearch -all -index 1 [lsearch -all -inline -index 0 [dict keys $worst] session] $side]]
  puts [format "HANDOFF %s %s %s: %d port paths, %d ports, largest difference %+.3f ps (at %s), on a port's worst %+.3f ps" \
    $mode $corner $check [dict get $compared $side] $port_count $difference $endpoint [dict get $port_largest $side]]
}
if {$failures} {
  puts "HANDOFF $mode $corner: $failures failures"
  exit 1
}
puts "HANDOFF $mode $corner: PASS"
