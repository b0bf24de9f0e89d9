source $::env(EVR_SCRIPTS)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PROPAGATED CLOCK
# Port budgets follow the mean register arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
source $::env(EVR_SDC)
estimate_parasitics -placement

# AREA TAPS
# Clock gates, leaf groups and macros are hung only on nets below the tap of their own area, so that
# no late fix brings back a clock net across a macro row.
source $::env(EVR_SCRIPTS)/clock_regions.tcl
evr_clock_floorplan
set ::evr_areas [dict keys [evr_clock_tap_places]]

proc evr_tap_area { inst_name } {
  foreach area $::evr_areas {
    if { $inst_name eq "clock_tap_$area" || [string match "clock_delay_${area}_*" $inst_name] } {
      return $area
    }
  }
  return ""
}

# Loads of one clock net behind a new buffer at their centre.
proc evr_clock_group { name master net iterms } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
    set sum_y [expr { $sum_y + $y / double($dbu) }]
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu) }] \
    [expr { round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

proc evr_register_clock { iterm } {
  set inst [$iterm getInst]
  return [expr { [$iterm isInputSignal] && ![$inst isBlock] && [$inst findITerm CLK] ne "NULL" \
    && [[$inst getMaster] getName] ne $::env(EVR_CLOCK_GATE_CELL) }]
}

proc evr_clocks_registers { net } {
  foreach iterm [$net getITerms] {
    if { [evr_register_clock $iterm] } {
      return 1
    }
  }
  return 0
}

# LEAF NETS
# The global router keeps a clock net to the clock layers only where it clocks no register, and
# the tree builder leaves some registers on upper nets that span hundreds of microns. On the lower
# metals such a net went round the macros (2.5 mm of wire for seven pins). The registers of any
# clock net wider than EVR_CLOCK_LEAF_SPAN are grouped by distance, each group behind a buffer of
# its own, so that the nets above them route as tree nets.
set split_master [[ord::get_db] findMaster $::env(EVR_CLOCK_SPLIT_BUFFER)]
set diameter $::env(CTS_CLUSTER_DIAMETER)
set wide {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![evr_clocks_registers $net] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs [expr { $x / double($dbu) }]
    lappend ys [expr { $y / double($dbu) }]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  if { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $::env(EVR_CLOCK_LEAF_SPAN) } {
    lappend wide $net
  }
}

# The new buffer adds a stage, so each group hangs on the net above it, up to EVR_CLOCK_LEAF_LIFT
# levels, whose estimated arrival through the buffer comes nearest to what the group had.
proc evr_clock_ancestors { net depth } {
  set found [list $net]
  for { set i 0 } { $i < $depth } { incr i } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] \
        || [evr_tap_area [[$driver getInst] getName]] ne "" } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      break
    }
    lappend found $net
  }
  return $found
}

set arrivals [dict create]
foreach net $wide {
  foreach iterm [$net getITerms] {
    if { [evr_register_clock $iterm] } {
      dict set arrivals $iterm [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
}
set leaf_index 0
set moved 0
set lifted 0
foreach net $wide {
  set points {}
  foreach iterm [$net getITerms] {
    if { [evr_register_clock $iterm] } {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  set points [lsort -real -index 1 $points]
  while { [llength $points] } {
    lassign [lindex $points 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach point $points {
      lassign $point iterm x y
      if { [llength $group] < $::env(EVR_CLOCK_MAX_FANOUT) && abs($x - $seed_x) + abs($y - $seed_y) <= $diameter } {
        lappend group $iterm
      } else {
        lappend rest $point
      }
    }
    set group_x [expr { [tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] / double($dbu) / [llength $group] }]
    set group_y [expr { [tcl::mathop::+ {*}[lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] / double($dbu) / [llength $group] }]
    set had [tcl::mathfunc::max {*}[lmap iterm $group { dict get $arrivals $iterm }]]
    set parent $net
    set best inf
    foreach candidate [evr_clock_ancestors $net $::env(EVR_CLOCK_LEAF_LIFT)] {
      set driver [$candidate getFirstOutput]
      if { $candidate ne $net && [llength [$candidate getITerms]] > $::env(EVR_CLOCK_MAX_FANOUT) } {
        continue
      }
      lassign [$driver getAvgXY] ok driver_x driver_y
      set distance [expr { abs($driver_x / double($dbu) - $group_x) + abs($driver_y / double($dbu) - $group_y) }]
      set arrive [expr { [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] \
        + $distance * $::env(EVR_CLOCK_WIRE_DELAY) + $::env(EVR_MACRO_CLOCK_BUFFER_DELAY) }]
      if { abs($arrive - $had) < $best } {
        set best [expr { abs($arrive - $had) }]
        set parent $candidate
      }
    }
    if { $parent ne $net } {
      incr lifted
    }
    evr_clock_group "clock_leaf_[incr leaf_index]" $split_master $parent $group
    incr moved [llength $group]
    set points $rest
  }
}
set emptied 0
set gone {}
foreach net $wide {
  while { $net ne "NULL" && $net ni $gone && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set buffer [[$net getFirstOutput] getInst]
    if { ![string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      break
    }
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend gone $net
    incr emptied
    set net $input
  }
}
puts "clock: $moved registers on [llength $wide] wide clock nets moved behind $leaf_index buffers, $lifted of them a level or more up, $emptied emptied buffers removed"
estimate_parasitics -placement

# CLOCK PIN SLEW
# A leaf buffer with a spread-out cluster gives its clock pins a slow edge. It takes the next size up.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $::env(EVR_CLOCK_PIN_SLEW) } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  set size [lsearch $sizes [[$buffer getMaster] getName]]
  if { $size >= 0 && $size < [llength $sizes] - 1 } {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $size + 1 }]]]
    incr resized
  }
}
puts "clock: $resized leaf buffers sized up for clock pin slew"
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder can leave a net with more loads than the fanout limit (the root of one gated
# tree drove 16 leaf buffers). Its loads are cut along the longer side of their box into groups
# within the limit, each behind a buffer of its own.
set crowded {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" } {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] \
      { expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
    if { [llength $loads] > $::env(EVR_CLOCK_MAX_FANOUT) } {
      lappend crowded [list $net $loads]
    }
  }
}
set fanout_index 0
foreach item $crowded {
  lassign $item net loads
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set xs [lsort -real [lmap point $points { lindex $point 1 }]]
  set ys [lsort -real [lmap point $points { lindex $point 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set points [lsort -real -index $axis $points]
  set groups [expr { int(ceil([llength $points] / double($::env(EVR_CLOCK_MAX_FANOUT)))) }]
  set size [expr { int(ceil([llength $points] / double($groups))) }]
  set master [[ord::get_db] findMaster $::env(EVR_CLOCK_ROOT_BUFFER)]
  for { set start 0 } { $start < [llength $points] } { incr start $size } {
    set group [lmap point [lrange $points $start [expr { $start + $size - 1 }]] { lindex $point 0 }]
    evr_clock_group "clock_fanout_[incr fanout_index]" $master $net $group
  }
  puts [format "clock: %s had %d loads, now %d buffers" [$net getName] [llength $loads] $groups]
}
estimate_parasitics -placement

# FREE TREE
# Candidates for the clock gates and macros are the nets of the ungated tree, reached from the clock
# pin through buffers alone. A net takes one more load only below the fanout limit.
# Each net carries the area of the tap above it, or "trunk" above every tap.
proc evr_free_nets { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set nets [list [list [[$block findBTerm core_clk] getNet] trunk]]
  while { [llength $nets] } {
    lassign [lindex $nets 0] net area
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [$driver getAvgXY] ok x y
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend found [list $net [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [get_property $pin arrival_max_rise] $area]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] } {
        set below [evr_tap_area [$inst getName]]
        lappend nets [list [[$inst findITerm X] getNet] [expr { $below eq "" ? $area : $below }]]
      }
    }
  }
  return $found
}

proc evr_net_area { candidates net } {
  set index [lsearch -index 0 $candidates $net]
  return [expr { $index < 0 ? "" : [lindex $candidates $index 4] }]
}

# The latest net within reach of (x, y) that still arrives, over the wire, by the wanted time. A
# long branch would slow every other load of the net, so farther nets are left out, and whatever
# delay is missing is made up by a chain of buffers beside the load. Where no net in reach is early
# enough, the callers look three times as far, where the trunk and H-tree nets lie. Nets that clock
# registers stay short, and the nets of a gate's chain are driven too weakly for a long branch.
proc evr_pick_net { candidates x y wanted reach area } {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival net_area
    if { $net_area ne $area || [llength [$net getITerms]] > $::env(EVR_CLOCK_MAX_FANOUT) || [evr_clocks_registers $net] \
        || [string match clock_gate_* [[[$net getFirstOutput] getInst] getName]] } {
      continue
    }
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    set arrive [expr { $arrival + $distance * $::env(EVR_CLOCK_WIRE_DELAY) }]
    if { $distance > $reach || $arrive > $wanted + $::env(EVR_CLOCK_TOLERANCE) } {
      continue
    }
    if { $best eq "" || $arrive > [lindex $best 1] } {
      set best [list $net $arrive $distance]
    }
  }
  return $best
}

proc evr_clock_chain { name count net x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(EVR_CLOCK_CHAIN_BUFFER)]
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    $buffer setLocation [expr { round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu) }] \
      [expr { round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu) }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_${i}_clock"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
  }
  return $net
}

# CLOCK GATES
# The tree builder hangs every gate at about the same depth, so a gate with a deep tree below it
# (the crossbar's 203 registers) comes late and one with 16 registers early. Each gate moves to a
# free tree net of its own area, with a buffer chain where needed, so that its registers meet the
# median of the area's ungated registers. The areas are balanced against each other afterwards.
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(EVR_CLOCK_GATE_CELL) } {
    lappend gates $inst
  }
}
set gated [evr_gated_register_pins]
set free {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  if { ![[[sta::sta_to_db_pin $pin] getInst] isBlock] && $name ni $gated } {
    lappend free $name
  }
}
set free_median [evr_median $free]
puts [format "clock: %d ungated registers, median %.3f ns" [llength $free] $free_median]

set candidates [evr_free_nets]
set area_free [dict create]
foreach name $free {
  set area [evr_net_area $candidates [[sta::sta_to_db_pin [get_pins $name]] getNet]]
  dict lappend area_free $area $name
}
set gate_index 0
set chains {}
foreach gate $gates {
  set clock_iterm [$gate findITerm CLK]
  set sinks [evr_clock_sinks [[$gate findITerm GCLK] getNet]]
  if { ![llength $sinks] || [$clock_iterm getNet] eq "NULL" } {
    continue
  }
  set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set below [expr { [evr_median $sinks] - $arrival }]
  set area [evr_net_area $candidates [$clock_iterm getNet]]
  set wanted [expr { ([dict exists $area_free $area] ? [evr_median [dict get $area_free $area]] : $free_median) - $below }]
  if { abs($arrival - $wanted) < $::env(EVR_CLOCK_TOLERANCE) } {
    continue
  }
  lassign [$clock_iterm getAvgXY] ok x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set best [evr_pick_net $candidates $x $y $wanted $::env(EVR_CLOCK_REACH) $area]
  if { $best eq "" } {
    set best [evr_pick_net $candidates $x $y $wanted [expr { 3 * $::env(EVR_CLOCK_REACH) }] $area]
  }
  if { $best eq "" } {
    continue
  }
  lassign $best net arrive distance
  set count [expr { max(0, round(($wanted - $arrive) / $::env(EVR_CLOCK_STAGE_DELAY))) }]
  if { abs($arrive + $count * $::env(EVR_CLOCK_STAGE_DELAY) - $wanted) >= abs($arrival - $wanted) } {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [evr_clock_chain "clock_gate_[incr gate_index]" $count $net $x $y]
  lappend chains [list gate $gate "clock_gate_$gate_index"]
  puts [format "clock: gate %s (%d registers, %.3f ns below) from %.3f ns to %s, %.0f um away, and %d buffers" \
    [$gate getName] [llength $sinks] $below $arrival [$net getName] $distance $count]
}
foreach gate $gates {
  if { [lsearch -index 1 $chains $gate] < 0 && [llength [evr_clock_sinks [[$gate findITerm GCLK] getNet]]] } {
    lappend chains [list gate $gate "clock_gate_[incr gate_index]"]
  }
}
estimate_parasitics -placement

# TAP RANGES
# The taps sit one to four buffers from the centre of the lane channel, and the trees below them
# differ with their sink counts. They are balanced by the padding below, not here, because a tap
# that holds both the earliest and the latest groups cannot be moved as a whole.
proc evr_tap_range { area } {
  set tap [[ord::get_db_block] findInst clock_tap_$area]
  set times [lsort -real [lmap pin [evr_clock_sinks [[$tap findITerm X] getNet]] \
    { get_property [get_pins $pin] arrival_max_rise }]]
  if { ![llength $times] } {
    return {}
  }
  return [list [lindex $times 0] [lindex $times end] [llength $times]]
}

set ::evr_tap_target -inf
foreach area $::evr_areas {
  set range [evr_tap_range $area]
  if { [llength $range] } {
    lassign $range early late count
    set ::evr_tap_target [expr { max($::evr_tap_target, ($early + $late) / 2.0) }]
    puts [format "clock: tap %s, %d registers from %.3f to %.3f ns" $area $count $early $late]
  }
}

proc evr_chain_remove { load prefix } {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match "${prefix}_*" [[$driver getInst] getName]] \
      || [llength [$net getITerms]] != 2 } {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# Gates that the chains above left late lose chain buffers first, since padding can only delay the
# others.
for { set round 1 } { $round <= $::env(EVR_CLOCK_TRIM_ROUNDS) } { incr round } {
  set removed 0
  foreach chain $chains {
    lassign $chain kind inst prefix
    if { $kind ne "gate" } {
      continue
    }
    set times [lsort -real [lmap pin [evr_clock_sinks [[$inst findITerm GCLK] getNet]] { get_property [get_pins $pin] arrival_max_rise }]]
    if { [llength $times] && ([lindex $times 0] + [lindex $times end]) / 2.0 - $::evr_tap_target > 0.6 * $::env(EVR_CLOCK_STAGE_DELAY) } {
      incr removed [evr_chain_remove [$inst findITerm CLK] $prefix]
    }
  }
  estimate_parasitics -placement
  puts "clock: late round $round, $removed chain buffers removed"
  if { !$removed } {
    break
  }
}


# PADDING
# The trees below the taps and gates are not balanced with each other, since the tree builder sees
# each one alone. Every register group, the registers on one clock net, is brought to within
# EVR_CLOCK_PAD_WINDOW of the latest group's middle by buffer chains. A chain goes in as high in the
# tree as every group below it allows, so that one chain serves many groups. The chains are counted
# at a nominal stage delay, and each later pass times them again and takes out what overshoots.
proc evr_clock_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match sg13g2_buf* $master] } {
      lappend children [list $iterm [[$inst findITerm X] getNet]]
    } elseif { $master eq $::env(EVR_CLOCK_GATE_CELL) } {
      lappend children [list $iterm [[$inst findITerm GCLK] getNet]]
    }
  }
  return $children
}

proc evr_own_middle { net } {
  set times {}
  foreach iterm [$net getITerms] {
    if { [evr_register_clock $iterm] } {
      lappend times [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  if { ![llength $times] } {
    return ""
  }
  set times [lsort -real $times]
  return [expr { ([lindex $times 0] + [lindex $times end]) / 2.0 }]
}

proc evr_pad_need { net } {
  set need inf
  set middle [evr_own_middle $net]
  if { $middle ne "" } {
    set need [expr { $::evr_clock_pad_target - $middle }]
  }
  foreach child [evr_clock_children $net] {
    if { [lindex $child 1] ne "NULL" } {
      set need [expr { min($need, [evr_pad_need [lindex $child 1]]) }]
    }
  }
  dict set ::evr_pad_needs $net $need
  return $need
}

proc evr_pad_apply { net load applied } {
  set need [expr { [dict get $::evr_pad_needs $net] - $applied }]
  while { $need != inf && $need <= -0.6 * $::env(EVR_CLOCK_STAGE_DELAY) } {
    set input [$load getNet]
    set driver [$input getFirstOutput]
    if { $driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]] \
        || [llength [$input getITerms]] != 2 } {
      break
    }
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    $load disconnect
    $load connect $above
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
    set need [expr { $need + $::env(EVR_CLOCK_STAGE_DELAY) }]
    set applied [expr { $applied - $::env(EVR_CLOCK_STAGE_DELAY) }]
    incr ::evr_pad_removed
  }
  if { $need != inf && $need >= 0.6 * $::env(EVR_CLOCK_STAGE_DELAY) } {
    set count [expr { round($need / $::env(EVR_CLOCK_STAGE_DELAY)) }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$load getAvgXY] ok x y
    set chain [evr_clock_chain "clock_pad_[incr ::evr_pad_index]" $count [$load getNet] \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    $load disconnect
    $load connect $chain
    set applied [expr { $applied + $count * $::env(EVR_CLOCK_STAGE_DELAY) }]
    incr ::evr_pad_buffers $count
  }
  foreach child [evr_clock_children $net] {
    lassign $child child_load child_net
    if { $child_net ne "NULL" } {
      evr_pad_apply $child_net $child_load $applied
    }
  }
}

set ::evr_clock_pad_target -inf
foreach area $::evr_areas {
  set tap [$block findInst clock_tap_$area]
  set nets [list [[$tap findITerm X] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set middle [evr_own_middle $net]
    if { $middle ne "" } {
      set ::evr_clock_pad_target [expr { max($::evr_clock_pad_target, $middle) }]
    }
    foreach child [evr_clock_children $net] {
      if { [lindex $child 1] ne "NULL" } {
        lappend nets [lindex $child 1]
      }
    }
  }
}
set groups {}
foreach area $::evr_areas {
  set tap [$block findInst clock_tap_$area]
  set nets [list [[$tap findITerm X] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set middle [evr_own_middle $net]
    if { $middle ne "" } {
      lappend groups [list $middle [$net getName] $area]
    }
    foreach child [evr_clock_children $net] {
      if { [lindex $child 1] ne "NULL" } {
        lappend nets [lindex $child 1]
      }
    }
  }
}
foreach group [lrange [lsort -real -decreasing -index 0 $groups] 0 7] {
  puts [format "clock: late group %.3f ns on %s (%s)" {*}$group]
}
set ::evr_clock_pad_target [expr { $::evr_clock_pad_target - $::env(EVR_CLOCK_PAD_WINDOW) }]
set ::evr_pad_index 0
for { set pass 1 } { $pass <= $::env(EVR_CLOCK_PAD_PASSES) } { incr pass } {
  set ::evr_pad_buffers 0
  set ::evr_pad_removed 0
  set ::evr_pad_needs [dict create]
  foreach area $::evr_areas {
    set tap [$block findInst clock_tap_$area]
    evr_pad_need [[$tap findITerm X] getNet]
    evr_pad_apply [[$tap findITerm X] getNet] [$tap findITerm A] 0.0
  }
  puts [format "clock: padding pass %d to %.3f ns, %d buffers added, %d removed" $pass $::evr_clock_pad_target \
    $::evr_pad_buffers $::evr_pad_removed]
  estimate_parasitics -placement
}

# MACRO CLOCK PINS
# Each macro gets one buffer beside its clock pins, hung on the free tree net of the tap of its pin
# channel whose arrival makes the pins lead the median register by EVR_MACRO_CLOCK_LEAD. An early macro clock widens the bank read
# into the row registers and eases the macro input hold, and the input setup has time to spare.
set target [expr { $::evr_clock_pad_target - $::env(EVR_MACRO_CLOCK_LEAD) }]
puts [format "clock: register middle %.3f ns, macro pin target %.3f ns" $::evr_clock_pad_target $target]
set candidates [evr_free_nets]

set buffer_master [[ord::get_db] findMaster $::env(EVR_MACRO_CLOCK_BUFFER)]
set buffer_delay $::env(EVR_MACRO_CLOCK_BUFFER_DELAY)
set pins_by_macro [dict create]
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    foreach iterm [$inst getITerms] {
      if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL" } {
        dict lappend pins_by_macro [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
}
dict for {name terms} $pins_by_macro {
  set inst [$block findInst $name]
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [[$inst findITerm $term] getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
    set sum_y [expr { $sum_y + $y / double($dbu) }]
  }
  set pin_x [expr { $sum_x / [llength $terms] }]
  set pin_y [expr { $sum_y / [llength $terms] }]

  # The pins lie on one long edge, so the buffer goes just outside the macro, on the pin side.
  set box [$inst getBBox]
  set bottom [expr { [$box yMin] / double($dbu) }]
  set top [expr { [$box yMax] / double($dbu) }]
  set outside [expr { $::env(EVR_MACRO_HALO) + 3.0 }]
  set buffer_y [expr { abs($pin_y - $bottom) < abs($pin_y - $top) ? $bottom - $outside : $top + $outside }]

  # A bank leads its own row registers, not only the median, because its read into them leaves
  # little time and a bank pin after them fails at the fast corner.
  set macro_target $target
  set rows {}
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    set rows [evr_row_register_pins $name]
  }
  if { [llength $rows] } {
    set row_early [lindex [lsort -real [lmap pin $rows { get_property $pin arrival_max_rise }]] 0]
    set macro_target [expr { min($target, $row_early - $::env(EVR_MACRO_CLOCK_LEAD)) }]
  }

  set wanted [expr { $macro_target - $buffer_delay }]
  set area [evr_clock_area $pin_x $buffer_y]
  set best [evr_pick_net $candidates $pin_x $buffer_y $wanted $::env(EVR_CLOCK_REACH) $area]
  if { $best eq "" } {
    set best [evr_pick_net $candidates $pin_x $buffer_y $wanted [expr { 3 * $::env(EVR_CLOCK_REACH) }] $area]
  }
  if { $best eq "" } {
    set best [evr_pick_net $candidates $pin_x $buffer_y $wanted inf $area]
  }
  lassign $best net arrive distance
  set count [expr { max(0, round(($wanted - $arrive) / $::env(EVR_CLOCK_STAGE_DELAY))) }]
  set buffer_name "clock_macro_[lindex [split $name .] 1]"
  set net [evr_clock_chain $buffer_name $count $net $pin_x $buffer_y]

  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation [expr { round(($pin_x - [$buffer_master getWidth] / 2.0 / $dbu) * $dbu) }] \
    [expr { round(($buffer_y - [$buffer_master getHeight] / 2.0 / $dbu) * $dbu) }]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "${buffer_name}_clock"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $macro_net
  foreach term $terms {
    [$inst findITerm $term] connect $macro_net
  }
  lappend chains [list macro $buffer $buffer_name $rows $inst $area $pin_x $buffer_y]
  puts [format "clock: %s (%d pins) on %s, %.0f um away, and %d buffers" $name [llength $terms] \
    [[lindex $best 0] getName] $distance $count]
}

# CHAIN TRIM
# The chains above are counted from a fixed stage delay and wire delay, and every hook-up loads a
# tree net that others were timed on. Each macro is timed again, and its chain loses or gains one
# buffer a round while it is off its target by more than half a stage. A register group's target is
# the latest tap's middle, and a macro's follows its row registers as they move.

set stage $::env(EVR_CLOCK_STAGE_DELAY)
for { set round 1 } { $round <= $::env(EVR_CLOCK_TRIM_ROUNDS) } { incr round } {
  estimate_parasitics -placement
  set removed 0
  set added 0
  foreach chain $chains {
    if { [lindex $chain 0] ne "macro" } {
      continue
    }
    lassign $chain kind buffer prefix rows macro area pin_x buffer_y
    set load [$buffer findITerm A]
    set target [expr { $::evr_clock_pad_target - $::env(EVR_MACRO_CLOCK_LEAD) }]
    if { [llength $rows] } {
      set row_early [lindex [lsort -real [lmap pin $rows { get_property $pin arrival_max_rise }]] 0]
      set target [expr { min($target, $row_early - $::env(EVR_MACRO_CLOCK_LEAD)) }]
    }
    set late 0.0
    foreach iterm [$macro getITerms] {
      if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        set late [expr { max($late, [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] arrival_max_rise]) }]
      }
    }
    set error [expr { $late - $target }]
    if { $error > 0.6 * $stage } {
      if { [evr_chain_remove $load $prefix] } {
        incr removed
        continue
      }

      # With no chain buffer left, a late macro moves to an earlier net of its area.
      set wanted [expr { [get_property [get_pins [$buffer getName]/A] arrival_max_rise] - $error }]
      set candidates [evr_free_nets]
      set best [evr_pick_net $candidates $pin_x $buffer_y $wanted [expr { 3 * $::env(EVR_CLOCK_REACH) }] $area]
      if { $best ne "" && [lindex $best 0] ne [$load getNet] } {
        lassign $best net arrive distance
        set count [expr { max(0, round(($wanted - $arrive) / $stage)) }]
        set net [evr_clock_chain "${prefix}_move_$round" $count $net $pin_x $buffer_y]
        $load disconnect
        $load connect $net
        incr removed
      }
    } elseif { $error < -0.6 * $stage } {
      lassign [$load getAvgXY] ok x y
      set net [evr_clock_chain "${prefix}_trim_$round" 1 [$load getNet] [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }]]
      $load disconnect
      $load connect $net
      incr added
    }
  }
  puts [format "clock: macro trim round %d, %d chain buffers removed, %d added" $round $removed $added]
  if { !$removed && !$added } {
    break
  }
}

# MACRO PINS
# Nets between a macro pin and a far cell detour around the macros on the way, up to 2.7 times
# their span, which the placement estimate does not see. The macro pins then get a slow edge and
# DOUT a load above its 64 fF. A buffer just outside the halo beside the pins drives them, or is
# driven by them, so the long wire hangs on a standard cell.
proc evr_macro_pin_buffer { name box pin_x pin_y net iterms } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(EVR_MACRO_PIN_BUFFER)]
  set outside [expr { round(($::env(EVR_MACRO_HALO) + 3.0) * $dbu) }]
  set y [expr { abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? \
    [$box yMin] - $outside - [$master getHeight] : [$box yMax] + $outside }]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { round($pin_x) - [$master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

set reach [expr { $::env(EVR_MACRO_PIN_REACH) * $dbu }]
set buffered 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if { [$iterm isOutputSignal] } {
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if { $load ne $iterm } {
          lappend loads $load
          lassign [$load getAvgXY] ok x y
          set far [expr { $far || abs($x - $pin_x) + abs($y - $pin_y) > $reach }]
        }
      }
      if { $far } {
        evr_macro_pin_buffer "macro_pin_[incr buffered]" $box $pin_x $pin_y $net $loads
      }
    } elseif { [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      lassign [$driver getAvgXY] ok x y
      if { abs($x - $pin_x) + abs($y - $pin_y) > $reach } {
        dict lappend inputs [$net getName] $iterm
      }
    }
  }
  # One buffer serves the pins of a net on one macro, such as the A and B port BIST inputs.
  dict for {net_name iterms} $inputs {
    set sum_x 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x pin_y
      set sum_x [expr { $sum_x + $x }]
    }
    evr_macro_pin_buffer "macro_pin_[incr buffered]" $box [expr { $sum_x / [llength $iterms] }] $pin_y \
      [$block findNet $net_name] $iterms
  }
}
puts "macro pins: $buffered buffers beside the pins"
estimate_parasitics -placement

# TEST PORTS LEFT FREE
# The SDC holds scan_en, test_mode and bist_start by case analysis, so the resizer would leave their
# nets unbuffered and repair none of the shift and BIST paths (the reset bypass, the BIST start
# synchronizer). The case is lifted for every repair from here on and stays lifted in the SDC that
# the later stages read, and sign-off's modes hold the ports again. test_mode is constant in every
# mode that sign-off times, so paths from it are cut, and only paths through the logic that it
# selects are timed. scan_en is timed for hold, and for setup only at sign-off in shift mode.
foreach port $::env(EVR_HELD_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_false_path -from [get_ports $::env(EVR_STATIC_PORTS)]
set_false_path -setup -from [get_ports $::env(EVR_SHIFT_PORTS)]
estimate_parasitics -placement
repair_design_helper

global_connect
detailed_placement
estimate_parasitics -placement

puts "clock tree before timing repair"
evr_clock_report
evr_timing_report

# TIMING REPAIR
# Hold buffers land in front of macro inputs on long nets, so repair_design runs again after them.
repair_timing_helper -setup
repair_timing_helper -hold
estimate_parasitics -placement
repair_design_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree after timing repair"
evr_clock_report
evr_timing_report
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_latency -clocks {core_clk cam_clk} -scenes slow
report_clock_latency -clocks {core_clk cam_clk} -scenes fast
