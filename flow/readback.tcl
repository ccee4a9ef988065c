set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(BUILD_DIR)/views
set top $::env(TOP)
set lef $::env(READBACK_LEF)
set failures 0

proc failure {message} {
  puts "READBACK FAIL: $message"
  incr ::failures
}

# LAYOUT SUMMARY
# The outline, the mean clock arrivals and the ports without timing paths come from the final database by
# way of the summary, since the abstract and the model are what is under test.
set source [open $views/summary.txt]
set summary [split [read $source] \n]
close $source
set outline {}
set unconstrained {}
foreach line $summary {
  regexp {^OUTLINE corners ([-0-9. ]+)$} $line -> outline
  if {[regexp "^CLOCK (\\S+) $corner: \\d+ flops, mean (\[-0-9.\]+) ps" $line -> clock mean]} {
    set mean_arrival($clock) $mean
  }
  regexp "^PORTS $mode unconstrained $corner: (.*)\$" $line -> unconstrained
}
if {[llength $outline] < 8 || [llength $outline] % 2} {
  error "summary.txt gives no outline"
}
set points [lmap {x y} $outline {list $x $y}]
set sides {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend sides [list {*}$a {*}$b]
}
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]

proc inside {x y} {
  set crossings 0
  foreach side $::sides {
    lassign $side x0 y0 x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# Area of the union of rectangles inside the outline and outside it, on the grid of all their edges.
proc areas {rectangles} {
  set grid_x $::xs
  set grid_y $::ys
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend grid_x $x0 $x1
    lappend grid_y $y0 $y1
  }
  set grid_x [lsort -real -unique $grid_x]
  set grid_y [lsort -real -unique $grid_y]
  set within 0.0
  set beyond 0.0
  foreach x0 [lrange $grid_x 0 end-1] x1 [lrange $grid_x 1 end] {
    foreach y0 [lrange $grid_y 0 end-1] y1 [lrange $grid_y 1 end] {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set covered 0
      foreach rectangle $rectangles {
        lassign $rectangle a0 b0 a1 b1
        if {$a0 < $x && $x < $a1 && $b0 < $y && $y < $b1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        continue
      }
      if {[inside $x $y]} {
        set within [expr {$within + ($x1 - $x0) * ($y1 - $y0)}]
      } else {
        set beyond [expr {$beyond + ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  return [list $within $beyond]
}
lassign [areas [list $box]] outline_area notch_area

# An edge on the bounding box is named by its compass side, an inner edge by the notch and its axis.
set edges {}
foreach side $sides {
  lassign $side x0 y0 x1 y1
  if {$x0 == $x1} {
    set west [expr {![inside [expr {$x0 - 0.01}] [expr {($y0 + $y1) / 2}]]}]
    if {$west} {
      set name [expr {$x0 == [lindex $box 0] ? "west" : "notch_vertical"}]
    } else {
      set name [expr {$x0 == [lindex $box 2] ? "east" : "notch_vertical"}]
    }
    lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } else {
    set south [expr {![inside [expr {($x0 + $x1) / 2}] [expr {$y0 - 0.01}]]}]
    if {$south} {
      set name [expr {$y0 == [lindex $box 1] ? "south" : "notch_horizontal"}]
    } else {
      set name [expr {$y0 == [lindex $box 3] ? "north" : "notch_horizontal"}]
    }
    lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}

proc edge_of {x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach edge $::edges {
    lassign $edge name axis at low high
    lassign [expr {$axis eq "x" ? [list $x $y] : [list $y $x]}] across along
    if {abs($across - $at) <= 0.5 && $low <= $along && $along <= $high} {
      return $name
    }
  }
  return ""
}

# ABSTRACT
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$lef holds no macro $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc corners_of {shape} {
  lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / double($::dbu)}}
}

set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "READBACK %s: %s %s, %.3f x %.3f um" $lef [$master getType] $top $width $height]
if {[$master getType] ne "BLOCK"} {
  failure "$top is of class [$master getType], not BLOCK"
}
lassign $box left bottom right upper
if {abs($width - $right + $left) > 0.001 || abs($height - $upper + $bottom) > 0.001} {
  failure "SIZE $width x $height differs from the outline's box $box"
}

# PINS
# Every port belongs to one interface, which fixes its edge; vertical edges carry the horizontal pin layer.
set interfaces {
  {^(ahb_|retire_)} west
  {^(clk_core|hclk|core_rst_n|hresetn)$} west
  {^fetch_} north
  {^tage_} notch_vertical
  {^final_} notch_horizontal
  {^(value_|flush_)} south
  {^(scan_in|scan_out|scan_en$|test_mode$)} east
}
set counts {}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [[$shape getTechLayer] getName] {*}[corners_of $shape]]
    }
  }
  if {![llength $shapes]} {
    failure "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list $name [$mterm getSigType] $shapes]
    continue
  }
  lappend signal_pins $name
  set expected ""
  foreach {pattern edge} $interfaces {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    failure "pin $name belongs to no interface"
    continue
  }
  set vertical [expr {$expected in {west east notch_vertical}}]
  set layer [expr {$vertical ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
  foreach shape $shapes {
    set found [edge_of {*}[lrange $shape 1 end]]
    if {$found ne $expected || [lindex $shape 0] ne $layer} {
      set place [expr {$found eq "" ? "inside" : "$found edge"}]
      failure "pin $name is on [lindex $shape 0] at the $place, not on $layer at the $expected edge"
    }
  }
  dict incr counts $expected
}
set listing [lmap {edge count} [lsort -stride 2 $counts] {string cat $edge " " $count}]
puts "READBACK [llength $signal_pins] signal pins: [join $listing {, }]"

# SUPPLY PINS
# The core's mesh lands on the two top supply layers.
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing [$layer getName]
  }
}
set top_index [lsearch $routing $::env(TOP_SUPPLY_LAYER)]
if {$top_index < 1} {
  error "no routing layer $::env(TOP_SUPPLY_LAYER) below which to look for the mesh"
}
set mesh [lrange $routing [expr {$top_index - 1}] $top_index]
foreach type {POWER GROUND} {
  if {![llength [lsearch -all -index 1 $supply_pins $type]]} {
    failure "the abstract has no $type pin"
  }
}
foreach pin $supply_pins {
  lassign $pin name type shapes
  set listing {}
  foreach layer $mesh {
    set count [llength [lsearch -all -index 0 $shapes $layer]]
    if {!$count} {
      failure "supply pin $name has no shape on $layer"
    }
    lappend listing "$count on $layer"
  }
  puts "READBACK supply pin $name ($type): [join $listing {, }]"
}

# OBSTRUCTIONS
# Every routing layer up to the top supply layer covers the L, and no layer reaches into the notch.
set obstructions {}
foreach shape [$master getObstructions] {
  dict lappend obstructions [[$shape getTechLayer] getName] [corners_of $shape]
}
set covered {}
foreach layer [lrange $routing 0 $top_index] {
  if {![dict exists $obstructions $layer]} {
    failure "no obstruction on $layer"
    continue
  }
  lassign [areas [dict get $obstructions $layer]] within beyond
  if {abs($within - $outline_area) > 0.01} {
    failure [format "obstructions on %s cover %.1f of the L's %.1f um2" $layer $within $outline_area]
  } else {
    lappend covered $layer
  }
}
set clear 1
dict for {layer rectangles} $obstructions {
  lassign [areas $rectangles] within beyond
  if {$beyond > 0.0} {
    failure [format "obstructions on %s reach %.1f um2 into the notch or past the outline" $layer $beyond]
    set clear 0
  }
}
set layers [expr {[llength $covered] ? "[lindex $covered 0] to [lindex $covered end]" : "no layer"}]
set only [expr {[llength $covered] == $top_index + 1 ? "" : " only"}]
set notch [expr {$clear ? "is free on every layer" : "is not free"}]
puts [format "READBACK obstructions on %s cover the L (%.1f um2)%s, the notch (%.1f um2) %s" $layers $outline_area \
  $only $notch_area $notch]

# TIMING MODEL
set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
read_liberty $views/$library.lib
set model_pins {}
foreach port [get_lib_pins $library/$top/*] {
  if {![$port has_members] && ![$port is_pwr_gnd]} {
    lappend model_pins [get_name $port]
  }
}
foreach name $signal_pins {
  if {$name ni $model_pins} {
    failure "pin $name of the abstract is not in $library.lib"
  }
}
foreach name $model_pins {
  if {$name ni $signal_pins} {
    failure "pin $name of $library.lib is not in the abstract"
  }
}
puts "READBACK $library.lib: [llength $model_pins] signal pins"

# The block is placed in a shell whose ports carry its pins' names, as at core assembly.
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base $name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  dict set directions $base [string tolower [$mterm getIoType]]
  dict lappend buses $base $index
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
file mkdir $::env(BUILD_DIR)/readback
set shell $::env(BUILD_DIR)/readback/${top}_shell_${mode}_$corner.v
set output [open $shell w]
puts $output "module ${top}_shell ([join [dict keys $buses] {, }]);"
puts $output [join $declarations \n]
puts $output "  $top u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $shell
link_design ${top}_shell

# CLOCKS AND BUDGETS
# Budgets count from the mean clock arrival at the block's registers, where the core's own registers are
# balanced. The block's pin sees the clock edge at time 0 and the model adds its own insertion.
set budgets {}
foreach word $::env(VIEW_LIMITS_$mode) {
  set fields [split $word :]
  if {[lindex $fields 0] eq "clock"} {
    lassign $fields - clock period hold_uncertainty setup_uncertainty
    if {![info exists mean_arrival($clock)]} {
      error "summary.txt gives no mean arrival of $clock at $corner"
    }
    create_clock -name $clock -period [expr {$period * 1000}] [get_ports $clock]
    set_clock_uncertainty -setup [expr {$setup_uncertainty * 1000}] [get_clocks $clock]
    set_clock_uncertainty -hold [expr {$hold_uncertainty * 1000}] [get_clocks $clock]
  } else {
    lappend budgets $fields
  }
}
if {![llength $budgets] || ![llength [all_clocks]]} {
  error "no clock or port budget was read from the limits"
}
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]

# The clock of a port is the one at the model pin of its setup check or its clock-to-output arc.
proc model_arcs {name} {
  set found {}
  set pin [get_pins u_block/$name]
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {setup hold "Reg Clk to Q"}} {
      continue
    }
    set clock [lindex [split [get_full_name [[$edge from] pin]] /] end]
    foreach arc [$edge timing_arcs] {
      set value [lindex [$edge arc_delay_strings $arc 0 3] 0]
      if {![dict exists $found $role] || $value > [lindex [dict get $found $role] 1]} {
        dict set found $role [list $clock $value]
      }
    }
  }
  $edges finish
  return $found
}

set checked {}
foreach budget $budgets {
  lassign $budget pattern kind low high
  set ports [get_ports -quiet $pattern -filter "direction == $kind"]
  if {![llength $ports]} {
    failure "no $kind port matches $pattern"
    continue
  }
  foreach port $ports {
    set name [get_name $port]
    if {$name in $unconstrained} {
      continue
    }
    set arcs [model_arcs $name]
    set roles [expr {$kind eq "input" ? {setup hold} : {"Reg Clk to Q"}}]
    foreach role $roles {
      if {![dict exists $arcs $role]} {
        failure "$name has no $role arc in the model"
      }
    }
    if {![dict exists $arcs [lindex $roles 0]]} {
      continue
    }
    set clock [lindex [dict get $arcs [lindex $roles 0]] 0]
    set mean $mean_arrival($clock)
    if {$kind eq "input"} {
      set_input_delay -clock $clock -max [expr {$mean + $high * 1000}] $port
      set_input_delay -clock $clock -min [expr {$mean + $low * 1000}] $port
    } else {
      set_output_delay -clock $clock -max [expr {$high * 1000 - $mean}] $port
      set_output_delay -clock $clock -min [expr {$low * 1000 - $mean}] $port
    }
    lappend checked [list $pattern $kind $clock $port $arcs]
  }
}

# Slacks are read once every delay is set.
set groups {}
foreach entry $checked {
  lassign $entry pattern kind clock port arcs
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  set key [list $pattern $kind $clock]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 -1e9 -1e9 1e9 1e9]
  }
  lassign [dict get $groups $key] count first second worst_setup worst_hold
  if {$kind eq "input"} {
    set first [expr {max($first, [lindex [dict get $arcs setup] 1])}]
    set second [expr {max($second, [lindex [dict get $arcs hold] 1])}]
  } else {
    set first [expr {max($first, [lindex [dict get $arcs "Reg Clk to Q"] 1])}]
  }
  dict set groups $key [list [incr count] $first $second [expr {min($worst_setup, $setup_slack)}] \
    [expr {min($worst_hold, $hold_slack)}]]
}
foreach budget $budgets {
  lassign $budget pattern kind low high
  set timed 0
  dict for {key group} $groups {
    lassign $key group_pattern group_kind clock
    if {$group_pattern ne $pattern || $group_kind ne $kind} {
      continue
    }
    set timed 1
    lassign $group count first second setup_slack hold_slack
    set arcs [expr {$kind eq "input" ? [format "setup arc up to %.1f ps, hold arc up to %.1f ps" $first $second] \
      : [format "clock to output up to %.1f ps" $first]}]
    set delay [format "%s delay %.0f ps after the mean arrival of %.1f ps" $kind [expr {$high * 1000}] \
      $mean_arrival($clock)]
    puts [format "READBACK %s %s %s %s: %d timed, %s, %s, slack %.1f ps setup, %.1f ps hold" $mode $pattern $kind \
      $corner $count $delay $arcs $setup_slack $hold_slack]
    if {$setup_slack < 0 || $hold_slack < 0} {
      failure "$pattern misses its budget in $mode at $corner"
    }
  }
  if {!$timed} {
    failure "no $kind port of $pattern is timed through the model"
  }
}

if {$failures} {
  puts "READBACK $mode $corner: $failures failures"
  exit 1
}
puts "READBACK $mode $corner: PASS"
