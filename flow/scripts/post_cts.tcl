source $::env(EVR_SCRIPTS)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PROPAGATED CLOCK
# Port budgets follow the mean register arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
source $::env(EVR_SDC)
estimate_parasitics -placement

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
    if { $driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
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
set ::evr_leaf_buffers {}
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
    lappend ::evr_leaf_buffers "clock_leaf_$leaf_index"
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
proc evr_free_nets { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set nets [list [[$block findBTerm core_clk] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      lassign [$driver getAvgXY] ok x y
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend found [list $net [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [get_property $pin arrival_max_rise]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The latest net within reach of (x, y) that still arrives, over the wire, by the wanted time. A
# long branch would slow every other load of the net, so farther nets are left out, and whatever
# delay is missing is made up by a chain of buffers beside the load. Where no net in reach is early
# enough, the callers look three times as far, where the trunk and H-tree nets lie. Nets that clock
# registers stay short, and the nets of a gate's chain are driven too weakly for a long branch.
proc evr_pick_net { candidates x y wanted reach } {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival
    if { [llength [$net getITerms]] > $::env(EVR_CLOCK_MAX_FANOUT) || [evr_clocks_registers $net] \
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
# free tree net, with a buffer chain where needed, so that its registers meet the median of the
# ungated registers.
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
  set wanted [expr { $free_median - $below }]
  if { abs($arrival - $wanted) < $::env(EVR_CLOCK_TOLERANCE) } {
    continue
  }
  lassign [$clock_iterm getAvgXY] ok x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set best [evr_pick_net $candidates $x $y $wanted $::env(EVR_CLOCK_REACH)]
  if { $best eq "" } {
    set best [evr_pick_net $candidates $x $y $wanted [expr { 3 * $::env(EVR_CLOCK_REACH) }]]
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
foreach name $::evr_leaf_buffers {
  lappend chains [list leaf [$block findInst $name] $name]
}
estimate_parasitics -placement

# MACRO CLOCK PINS
# Each macro gets one buffer beside its clock pins, hung on the free tree net whose arrival makes the
# pins lead the median register by EVR_MACRO_CLOCK_LEAD. An early macro clock widens the bank read
# into the row registers and eases the macro input hold, and the input setup has time to spare.
set median [evr_median [concat $free $gated]]
set target [expr { $median - $::env(EVR_MACRO_CLOCK_LEAD) }]
puts [format "clock: register median %.3f ns, macro pin target %.3f ns" $median $target]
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
  set best [evr_pick_net $candidates $pin_x $buffer_y $wanted $::env(EVR_CLOCK_REACH)]
  if { $best eq "" } {
    set best [evr_pick_net $candidates $pin_x $buffer_y $wanted [expr { 3 * $::env(EVR_CLOCK_REACH) }]]
  }
  if { $best eq "" } {
    set best [evr_pick_net $candidates $pin_x $buffer_y $wanted inf]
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
  lappend chains [list macro $buffer $buffer_name $rows $inst]
  puts [format "clock: %s (%d pins) on %s, %.0f um away, and %d buffers" $name [llength $terms] \
    [[lindex $best 0] getName] $distance $count]
}

# CHAIN TRIM
# The chains above are counted from a fixed stage delay and wire delay, and every hook-up loads a
# tree net that others were timed on. Each gate and macro is timed again, and its chain loses or
# gains one buffer a round while it is off its target by more than half a stage. A gate's target
# is the middle of its registers' range, not their median, because its latest registers set the
# insertion and skew. The leaf buffers of wide nets are trimmed as gates are. A macro's target
# follows the registers as they move.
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

set stage $::env(EVR_CLOCK_STAGE_DELAY)
for { set round 1 } { $round <= $::env(EVR_CLOCK_TRIM_ROUNDS) } { incr round } {
  estimate_parasitics -placement
  set free_median [evr_median $free]
  set removed 0
  set added 0
  foreach chain $chains {
    if { [lindex $chain 0] in {gate leaf} } {
      lassign $chain kind gate prefix
      set load [$gate findITerm [expr { $kind eq "gate" ? "CLK" : "A" }]]
      set output [$gate findITerm [expr { $kind eq "gate" ? "GCLK" : "X" }]]
      set times [lsort -real [lmap pin [evr_clock_sinks [$output getNet]] \
        { get_property [get_pins $pin] arrival_max_rise }]]
      set error [expr { ([lindex $times 0] + [lindex $times end]) / 2.0 - $free_median }]
    } else {
      lassign $chain kind buffer prefix rows macro
      set load [$buffer findITerm A]
      set target [expr { $free_median - $::env(EVR_MACRO_CLOCK_LEAD) }]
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
    }
    if { $error > 0.6 * $stage } {
      incr removed [evr_chain_remove $load $prefix]
    } elseif { $error < -0.6 * $stage } {
      lassign [$load getAvgXY] ok x y
      set net [evr_clock_chain "${prefix}_trim_$round" 1 [$load getNet] [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }]]
      $load disconnect
      $load connect $net
      incr added
    }
  }
  puts [format "clock: trim round %d, free median %.3f ns, %d chain buffers removed, %d added" \
    $round $free_median $removed $added]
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
# the later stages read, and sign-off's modes hold the ports again. scan_en and test_mode are
# constant in every mode that sign-off times, so paths from them are cut, and only paths through
# the logic that they select are timed.
foreach port $::env(EVR_HELD_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_false_path -from [get_ports $::env(EVR_STATIC_PORTS)]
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
