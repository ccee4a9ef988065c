read_db $::env(BUILD_DIR)/3_3_detail_place.odb
source flow/timing_setup.tcl
# The clock wire RC is calibrated on routed layouts of this outline. The later stages keep the M5 figures.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK GATES
# The tree builder would put each macro's gates at the leaves, so that the macro clock came a gate delay
# after the flops. The gates leave the clock net here and are hung higher up on the built tree.
set clock_net [[$block findBTerm clk_core] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
      error "[$gate getName] is clocked from [[$clock_pin getNet] getName], not clk_core"
    }
    $clock_pin disconnect
    dict lappend macro_gates $inst $gate
  }
}
set gates [concat {*}[dict values $macro_gates]]
puts "CTS [llength $gates] clock gates of [dict size $macro_gates] macros taken off clk_core"

# SINK REGIONS
# The notch corner splits the sinks into the west arm, the south arm and the corner square. Each region
# gets its own tap, at the centre of the box around its flops and macro clock gates.
set file [open $::env(BUILD_DIR)/floorplan.json]
set outline [read $file]
close $file
if {![regexp {"corner_x": *([0-9.]+)} $outline -> corner_x] || ![regexp {"corner_y": *([0-9.]+)} $outline -> corner_y]} {
  error "no notch corner in $::env(BUILD_DIR)/floorplan.json"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The estimate and the router take a net for a clock net by its type, which insert_buffer leaves at
# signal. A trunk leg estimated as a signal came out 12 ps slower than routed.
proc mark_clock_nets {} {
  global block
  set nets [lmap port {clk_core hclk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$inst findITerm CLK] getNet] eq $net} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
}

proc estimate_clock_tree {} {
  mark_clock_nets
  estimate_parasitics -placement
}

# The compact outline has every table in the south arm, which splits into groups of macro columns at the
# given x, and where CLOCK_VALUE_TOP is set, the value strip under the tables.
set value_top [expr {[info exists ::env(CLOCK_VALUE_TOP)] ? $::env(CLOCK_VALUE_TOP) : ""}]
set column_splits [expr {[info exists ::env(CLOCK_COLUMN_SPLITS)] ? $::env(CLOCK_COLUMN_SPLITS) : ""}]

proc region {inst} {
  global corner_x corner_y value_top column_splits
  lassign [centre $inst] x y
  if {$column_splits ne ""} {
    if {$y > $corner_y} {
      return west
    } elseif {$value_top ne "" && $y < $value_top} {
      return value
    }
    set index 0
    foreach split $column_splits {
      if {$x >= $split} {
        incr index
      }
    }
    return columns$index
  }
  if {$y > $corner_y} {
    return west
  } elseif {$x > $corner_x} {
    return south
  }
  return corner
}

if {$column_splits ne ""} {
  set regions [expr {$value_top ne "" ? {west value} : {west}}]
  for {set index 0} {$index <= [llength $column_splits]} {incr index} {
    lappend regions columns$index
  }
} else {
  set regions {west south corner}
}
set region_sinks {}
set region_points {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  dict lappend region_sinks [region $inst] [$inst getName]/[[$iterm getMTerm] getName]
  dict lappend region_points [region $inst] [centre $inst]
}
foreach gate $gates {
  dict lappend region_points [region $gate] [centre $gate]
}
set taps {}
foreach name $regions {
  if {![dict exists $region_sinks $name]} {
    error "no clk_core flops in the $name region"
  }
  set xs [lmap point [dict get $region_points $name] {lindex $point 0}]
  set ys [lmap point [dict get $region_points $name] {lindex $point 1}]
  dict set taps $name [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# TRUNK
# The root is the point with the least Manhattan distance to the farthest tap, so the legs to the two
# arms come out equal and the leg to the corner square, whose tree is deeper, shorter. Each leg is one
# buffer at the root driving one wire to one buffer at its tap, so the routed wire has the length that
# the estimate assumes. The tree builder works below the taps only. The trunk buffer is not one of the
# tree builder's, because it skips a net whose driver is one of its own buffers (CTS-0105).
set us [lmap {name tap} $taps {expr {[lindex $tap 0] + [lindex $tap 1]}}]
set vs [lmap {name tap} $taps {expr {[lindex $tap 0] - [lindex $tap 1]}}]
set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
set root [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]

proc port_location {port} {
  global block dbu
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  return [list $x $y]
}

proc driver {pin} {
  global block
  set split [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]]
  return [[[$iterm getNet] getFirstOutput] getInst]
}

insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk_core -location [port_location clk_core] \
  -buffer_name clk_core_port_buffer -net_name clk_core_port
set port_net [[[[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set tap_buffers {}
foreach name $regions {
  set sink [lindex [dict get $region_sinks $name] 0]
  insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [$port_net getName] -load_pins [dict get $region_sinks $name] \
    -location [dict get $taps $name] -buffer_name clock_tap_$name -net_name clock_tap_$name
  set tap_buffer [driver $sink]
  insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [$port_net getName] -load_pins [list [$tap_buffer getName]/A] \
    -location $root -buffer_name clock_leg_$name -net_name clock_leg_$name
  dict set tap_buffers $name $tap_buffer
}
lassign [port_location clk_core] port_x port_y
puts [format "CTS trunk: port at (%.1f, %.1f), root at (%.1f, %.1f), %.1f um from the port" $port_x $port_y {*}$root \
  [expr {abs([lindex $root 0] - $port_x) + abs([lindex $root 1] - $port_y)}]]
foreach name $regions {
  lassign [dict get $taps $name] x y
  puts [format "CTS trunk: %s tap at (%.1f, %.1f), leg %.1f um, %d sinks" $name $x $y \
    [expr {abs([lindex $root 0] - $x) + abs([lindex $root 1] - $y)}] [llength [dict get $region_sinks $name]]]
}

# TREE
# The tree builder gets the tap nets, the nets behind the register clock gates, which get no tree unless
# listed, and hclk.
set tree_roots {}
dict for {name buffer} $tap_buffers {
  lappend tree_roots [[[$buffer findITerm Y] getNet] getName]
}
foreach name $regions {
  foreach pin [dict get $region_sinks $name] {
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
lappend tree_roots [[[$block findBTerm hclk] getNet] getName]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [join $tree_roots] \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# HCLK PORT BUFFER
# The port drives one buffer beside it, which drives the wire to the root of the hclk tree. Without it the
# port's modelled driver took 55 ps on that wire. The buffer goes in after the tree, since the tree builder
# rebuilt the whole tree behind a buffer at the port.
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net hclk -location [port_location hclk] \
  -buffer_name hclk_port_buffer -net_name hclk_port

# TREE NETS
# Each net of a tree maps to the buffers that it drives; a leaf net drives none.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set buffers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend next $output
        }
      }
      dict set found $net $buffers
    }
    set nets $next
  }
  return $found
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc macro_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc distance {net inst} {
  global block
  set box [[[$net getFirstOutput] getInst] getBBox]
  set other [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / [$block getDbUnitsPerMicron]}]
}

# MACRO BRANCHES
# The gates of one bank pair, or of the chooser pair, lie within a few um of each other and share a clock
# buffer placed among them. The buffer starts on its region's tap net, and may later hang from any net of
# that region's tree whose driver lies within reach, so that no branch rides a long wire.
set branches {}
foreach gate $gates {
  lassign [centre $gate] x y
  set joined 0
  for {set i 0} {$i < [llength $branches]} {incr i} {
    lassign [lindex $branches $i] name members
    lassign [centre [lindex $members 0]] first_x first_y
    if {$name eq [region $gate] && abs($x - $first_x) + abs($y - $first_y) <= $::env(MACRO_BRANCH_SPAN) \
        && [llength $members] < $::env(MACRO_BRANCH_GATES)} {
      lset branches $i [list $name [concat $members [list $gate]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend branches [list [region $gate] [list $gate]]
  }
}

set region_nets {}
dict for {name buffer} $tap_buffers {
  dict set region_nets $name [dict keys [tree_nets [[$buffer findITerm Y] getNet]]]
}
foreach entry $branches {
  lassign $entry name branch
  foreach gate $branch {
    [$gate findITerm CLK] connect [[[dict get $tap_buffers $name] findITerm Y] getNet]
  }
}
# The gates joined their nets outside the timer's own edits, so the estimate is made afresh before the
# buffers go in (EST-0104 otherwise).
estimate_clock_tree
set branch_buffers {}
set branch_nets {}
set branch_candidates {}
foreach entry $branches {
  lassign $entry name branch
  set net [[[dict get $tap_buffers $name] findITerm Y] getNet]
  set x 0
  set y 0
  foreach gate $branch {
    lassign [centre $gate] gate_x gate_y
    set x [expr {$x + $gate_x / [llength $branch]}]
    set y [expr {$y + $gate_y / [llength $branch]}]
  }
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [$net getName] \
    -load_pins [lmap gate $branch {string cat [$gate getName] /CLK}] -location [list $x $y] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  set buffer [[[[[lindex $branch 0] findITerm CLK] getNet] getFirstOutput] getInst]
  dict set branch_buffers $buffer $branch
  dict set branch_nets $buffer $net
  set reachable [list $net]
  foreach candidate [dict get $region_nets $name] {
    if {$candidate ne $net && [distance $candidate $buffer] <= $::env(MACRO_BRANCH_REACH)} {
      lappend reachable $candidate
    }
  }
  dict set branch_candidates $buffer $reachable
}
puts "CTS [dict size $branch_buffers] macro clock branches"

# GATE DELAYS
# A macro clock pin loads its gate with 25 fF, which cost the synthesized gate 195 ps at the slow corner, so
# the macro gates are sized from a list of stronger gates. Here each size's delay is taken, from a branch
# buffer's output to each of its macro clock pins.
set gate_delay {}
foreach size $::env(MACRO_CLOCK_GATES) {
  foreach gate $gates {
    replace_cell [$gate getName] $size
  }
  estimate_clock_tree
  dict for {buffer branch} $branch_buffers {
    set output [arrival [$buffer findITerm Y]]
    foreach gate $branch {
      dict set gate_delay $gate $size [expr {[arrival [macro_pin $gate]] - $output}]
    }
  }
}

# BRANCHES ON THE TREE
# Each branch buffer goes to the net of its candidates, and the gates to the sizes, that bring its macro
# clock pins nearest their lead on the mean flop arrival at the slow corner. Branches move one at a time on
# fresh arrivals, since each one slows the net that it joins, and all of them move twice.
proc best_size {gate base target} {
  global gate_delay
  set ranked {}
  dict for {size delay} [dict get $gate_delay $gate] {
    lappend ranked [list [expr {abs($base + $delay - $target)}] $size]
  }
  return [lindex [lsort -real -index 0 $ranked] 0]
}

proc hang_branches {} {
  global branch_buffers branch_candidates branch_wires
  dict for {buffer branch} $branch_buffers {
    set target [expr {[mean_clock_arrival clk_core] - $::env(MACRO_CLOCK_LEAD_PS)}]
    set ranked {}
    foreach net [dict get $branch_candidates $buffer] {
      set base [expr {[arrival [$net getFirstOutput]] + [dict get $branch_wires $buffer]}]
      set miss [tcl::mathfunc::max {*}[lmap gate $branch {lindex [best_size $gate $base $target] 0}]]
      lappend ranked [list $miss $net]
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [lsort -real -index 0 $ranked] 0 1]
    estimate_clock_tree
  }
}

set branch_wires {}
dict for {buffer net} $branch_nets {
  dict set branch_wires $buffer [expr {[arrival [$buffer findITerm Y]] - [arrival [$net getFirstOutput]]}]
}
hang_branches
hang_branches

# REGION BALANCE
# The trees below the taps differ in depth, and the branches load them. A region whose flops lead the
# latest region's mean by more than the tolerance gets delay buffers between its tap buffer and its tree,
# one at a time. The macro branches on the tap net stay ahead of them.
proc flop_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set output NULL
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      lappend found $iterm
    }
    if {$output ne "NULL"} {
      lappend found {*}[flop_pins $output]
    }
  }
  return $found
}

proc region_means {} {
  global tap_buffers
  set means {}
  dict for {name buffer} $tap_buffers {
    set pins [flop_pins [[$buffer findITerm Y] getNet]]
    dict set means $name [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / [llength $pins]}]
  }
  return $means
}

set inserted {}
for {set round 0} {$round < 4} {incr round} {
  set means [region_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {name mean} $means {
    if {$latest - $mean <= $::env(CLOCK_BALANCE_PS)} continue
    set net [[[dict get $tap_buffers $name] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $branch_buffers [$iterm getInst]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$net getName] -load_pins $loads \
      -location [dict get $taps $name] -buffer_name tap_delay_buffer -net_name tap_delay
    dict incr inserted $name
    set changed 1
  }
  if {!$changed} break
  estimate_clock_tree
}
dict for {name mean} [region_means] {
  puts [format "CTS region %s: flops at a mean of %.1f ps after %d delay buffers" $name $mean \
    [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : 0}]]
}

# REGISTER CLOCK GATES
# The tree builder hangs the register clock gates too early for the flops behind them. A gate whose flops
# lead the mean by more than the limit gets delay buffers in front of its clock pin, one at a time. The
# tree builder's dummy loads count as no sinks.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set register_gates {}
foreach iterm [sinks $clock_net] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && $gate ni $gates} {
    lappend register_gates $gate
  }
}
foreach gate $register_gates {
  set flops [sinks [[$gate findITerm GCLK] getNet]]
  set clock_pin [$gate findITerm CLK]
  set inserted 0

  # A gate whose flops lag the mean by more than the limit moves to its region's tap net, and the delay
  # buffers below then bring its flops back to just ahead of the mean.
  if {[info exists ::env(GATE_LAG_LIMIT_PS)] && $::env(GATE_LAG_LIMIT_PS) ne ""} {
    set lead [expr {[mean_clock_arrival clk_core] - [tcl::mathop::+ {*}[lmap pin $flops {arrival $pin}]] / [llength $flops]}]
    if {$lead < -$::env(GATE_LAG_LIMIT_PS)} {
      set tap_net [[[dict get $tap_buffers [region $gate]] findITerm Y] getNet]
      $clock_pin disconnect
      $clock_pin connect $tap_net
      estimate_clock_tree
      puts [format "CTS register gate %s: flops lag the mean by %.1f ps, gate moved to the %s tap" [$gate getName] \
        [expr {-$lead}] [region $gate]]
    }
  }
  while {$inserted < 4} {
    set lead [expr {[mean_clock_arrival clk_core] - [tcl::mathop::+ {*}[lmap pin $flops {arrival $pin}]] / [llength $flops]}]
    if {$lead < $::env(GATE_LEAD_LIMIT_PS)} break
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[$clock_pin getNet] getName] \
      -load_pins [list [$gate getName]/CLK] -buffer_name gate_delay_buffer -net_name gate_delay
    estimate_clock_tree
    incr inserted
  }
  puts [format "CTS register gate %s: %d flops lead the mean by %.1f ps after %d delay buffers" [$gate getName] \
    [llength $flops] $lead $inserted]
}

# GATE SIZES
# The delay buffers move the mean, so the branches are hung twice more. The macro gates are then sized on
# the final arrivals at the branch buffers' outputs, which also count the slower input edge that a buffer
# gets from a long wire higher up.
hang_branches
hang_branches

# BRANCH DELAYS
# The next later net in a region is a whole tree level later, so a branch whose macro clock pins still
# lead by more than the tolerance over their lead gets delay buffers in front of its buffer.
set branch_delays {}
dict for {buffer branch} $branch_buffers {
  dict set branch_delays $buffer 0
  while {[dict get $branch_delays $buffer] < 2} {
    set pins [lmap gate $branch {macro_pin $gate}]
    set lead [expr {[mean_clock_arrival clk_core] - [tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / [llength $pins]}]
    if {$lead <= $::env(MACRO_CLOCK_LEAD_PS) + $::env(CLOCK_BALANCE_PS)} break
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [list [$buffer getName]/A] -location [centre $buffer] -buffer_name branch_delay_buffer \
      -net_name branch_delay
    estimate_clock_tree
    dict incr branch_delays $buffer
  }
}

set mean [mean_clock_arrival clk_core]
set target [expr {$mean - $::env(MACRO_CLOCK_LEAD_PS)}]
dict for {buffer branch} $branch_buffers {
  set base [arrival [$buffer findITerm Y]]
  foreach gate $branch {
    replace_cell [$gate getName] [lindex [best_size $gate $base $target] 1]
  }
}
estimate_clock_tree
set mean [mean_clock_arrival clk_core]
dict for {buffer branch} $branch_buffers {
  set leads [lmap gate $branch {expr {$mean - [arrival [macro_pin $gate]]}}]
  set net [[$buffer findITerm A] getNet]
  for {set i 0} {$i < [dict get $branch_delays $buffer]} {incr i} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  puts [format "CTS branch %s on %s after %d delay buffers: %d gates, macro clock leads %.1f to %.1f ps" \
    [$buffer getName] [$net getName] [dict get $branch_delays $buffer] [llength $branch] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# LEGALIZATION
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
estimate_clock_tree

# TRUNK RULE
# Nets that drive clock buffers get double spacing. The kit's width tables allow no double width (M5 goes
# from 0.024 to 0.12 um), and 0.048 um wires broke the rectangle rule at every bend, so the width stays at
# the minimum. The tree builder's own rule is off, since timing repair after the tree can stop on it
# with ODB-0445.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $::env(CLOCK_TRUNK_LAYERS) {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name CLOCK_TRUNK -width $widths -spacing $spacings
set trunks 0
foreach clock_port {clk_core hclk} {
  dict for {net buffers} [tree_nets [[$block findBTerm $clock_port] getNet]] {
    if {[llength $buffers]} {
      assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
      incr trunks
    }
  }
}
puts "CTS $trunks trunk nets with double spacing on $::env(CLOCK_TRUNK_LAYERS)"

# REPORTS
report_cts
report_clock_skew
source flow/clock_report.tcl

# ROUTE MARGIN
# Against this estimate, routing moved sinks by up to 12 ps on this outline, and skew grew by 18.6 ps on
# the earlier one, so the stage holds skew and insertion at the slow corner below the specification's
# limits by about that much.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock == 1"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set insertion [tcl::mathfunc::max {*}$arrivals]
puts [format "CTS margin: clk_core skew %.1f ps (stage limit %s), insertion %.1f ps (stage limit %s) at %s" $skew \
  $::env(CTS_SKEW_LIMIT_PS) $insertion $::env(CTS_INSERTION_LIMIT_PS) $::env(CORNER)]
write_db $::env(BUILD_DIR)/4_1_cts.odb
if {$skew > $::env(CTS_SKEW_LIMIT_PS) || $insertion > $::env(CTS_INSERTION_LIMIT_PS)} {
  error "clk_core misses the stage limits that leave room for routing"
}
