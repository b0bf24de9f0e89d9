# CLOCK TRUNK AND H-TREE
# core_clk runs from its north pin down the die's centre line to the core centre, and an H-tree
# carries it to the centre of each quadrant. The tree builder then buffers each quadrant from its
# tap on its own. Buffer positions are centres of free stretches between macros, found by query.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set centre_x [expr { ($core_x0 + $core_x1) / 2.0 }]
set centre_y [expr { ($core_y0 + $core_y1) / 2.0 }]
set quarter_x [expr { ($core_x1 - $core_x0) / 4.0 }]
set quarter_y [expr { ($core_y1 - $core_y0) / 4.0 }]
set keep_out [expr { $::env(EVR_MACRO_HALO) + 2.0 }]
set span $::env(EVR_CLOCK_SPAN)
set trunk_master [[ord::get_db] findMaster $::env(EVR_CLOCK_TRUNK_BUFFER)]

set ::evr_macro_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    lappend ::evr_macro_boxes [list \
      [expr { [$box xMin] / double($dbu) - $keep_out }] [expr { [$box yMin] / double($dbu) - $keep_out }] \
      [expr { [$box xMax] / double($dbu) + $keep_out }] [expr { [$box yMax] / double($dbu) + $keep_out }]]
  }
}

# Moves a point off any macro and its keep-out, by the shortest way out.
proc evr_free_point { x y } {
  foreach box $::evr_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Free stretches along a straight line, as the centres of the gaps between macros on it.
proc evr_free_centres { x0 y0 x1 y1 } {
  set vertical [expr { $x0 == $x1 }]
  set from [expr { $vertical ? min($y0, $y1) : min($x0, $x1) }]
  set to [expr { $vertical ? max($y0, $y1) : max($x0, $x1) }]
  set blocked {}
  foreach box $::evr_macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $vertical && $x0 > $bx0 && $x0 < $bx1 } {
      lappend blocked [list $by0 $by1]
    } elseif { !$vertical && $y0 > $by0 && $y0 < $by1 } {
      lappend blocked [list $bx0 $bx1]
    }
  }
  set centres {}
  set start $from
  foreach range [lsort -real -index 0 $blocked] {
    lassign $range low high
    if { $low > $start && $low <= $to } {
      lappend centres [expr { ($start + $low) / 2.0 }]
    }
    set start [expr { max($start, $high) }]
  }
  if { $start < $to } {
    lappend centres [expr { ($start + $to) / 2.0 }]
  }
  return $centres
}

proc evr_clock_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [evr_free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu) }] \
    [expr { round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_clock"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  puts [format "clock buffer %-22s %s at (%.1f, %.1f)" $name [$master getName] $x $y]
  return $output_net
}

# Repeaters along a straight run, at most one span apart, each in a free stretch. The end point
# always gets a buffer, since it drives the next level.
proc evr_clock_run { name master input_net x0 y0 x1 y1 span } {
  set vertical [expr { abs($x1 - $x0) < 1e-6 }]
  set start [expr { $vertical ? $y0 : $x0 }]
  set end [expr { $vertical ? $y1 : $x1 }]
  set direction [expr { $end >= $start ? 1 : -1 }]
  set stops {}
  foreach centre [evr_free_centres $x0 $y0 $x1 $y1] {
    set along [expr { ($centre - $start) * $direction }]
    if { $along > 1.0 && $along < abs($end - $start) - 1.0 } {
      lappend stops $along
    }
  }
  set stops [lsort -real $stops]
  set length [expr { abs($end - $start) }]
  set net $input_net
  set position 0.0
  set index 0
  while { $length - $position > $span } {
    set next ""
    foreach stop $stops {
      if { $stop > $position && $stop - $position <= $span } {
        set next $stop
      }
    }
    if { $next eq "" } {
      set next [expr { $position + $span }]
    }
    set coordinate [expr { $start + $direction * $next }]
    if { $vertical } {
      set net [evr_clock_buffer "${name}_$index" $master $x0 $coordinate $net]
    } else {
      set net [evr_clock_buffer "${name}_$index" $master $coordinate $y0 $net]
    }
    set position $next
    incr index
  }
  return [evr_clock_buffer $name $master $x1 $y1 $net]
}

set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set trunk_top [lindex [evr_free_centres $centre_x $centre_y $centre_x $core_y1] end]
set trunk_net [evr_clock_buffer clock_trunk_top $trunk_master $pin_x $trunk_top $clock_net]
set trunk_net [evr_clock_run clock_trunk $trunk_master $trunk_net $centre_x $trunk_top \
  $centre_x $centre_y $span]

set west_net [evr_clock_run clock_htree_west $trunk_master $trunk_net $centre_x $centre_y \
  [expr { $centre_x - $quarter_x }] $centre_y $span]
set east_net [evr_clock_run clock_htree_east $trunk_master $trunk_net $centre_x $centre_y \
  [expr { $centre_x + $quarter_x }] $centre_y $span]
set taps [dict create]
foreach side {west east} sign {-1 1} {
  set net [set ${side}_net]
  set x [expr { $centre_x + $sign * $quarter_x }]
  dict set taps ${side}_north [evr_clock_run clock_tap_north_$side $trunk_master $net \
    $x $centre_y $x [expr { $centre_y + $quarter_y }] $span]
  dict set taps ${side}_south [evr_clock_run clock_tap_south_$side $trunk_master $net \
    $x $centre_y $x [expr { $centre_y - $quarter_y }] $span]
}

# MACRO CLOCK PINS
# The tree builder gives macro pins a tree of their own, balanced apart from the registers. They are
# taken off the clock here and hung on the register tree after it is built (post_cts.tcl).
set held 0
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getInst] isBlock] } {
    $iterm disconnect
    incr held
  }
}
puts "clock: $held macro clock pins held back"

# QUADRANT TAPS
# Every other sink of core_clk moves to the tap of its quadrant, clock gates included.
set counts [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_trunk* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set quadrant [expr { $x < $centre_x ? "west" : "east" }]_[expr { $y < $centre_y ? "south" : "north" }]
  $iterm disconnect
  $iterm connect [dict get $taps $quadrant]
  dict incr counts $quadrant
}
dict for {quadrant count} $counts {
  puts "clock: $count sinks on the $quadrant tap"
}
global_connect

# TREE BUILDER
set_wire_rc -clock -layers $::env(EVR_CLOCK_WIRE_LAYERS)

# CTS_ARGS replaces the flow's own arguments, so every setting is given here as a flag. Each gated
# clock is listed, or it gets no tree. The tree builder splits -clk_nets at blanks, and the escaped
# names must reach it as they stand in the database.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(EVR_CLOCK_GATE_CELL) } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_nets {}
dict for {quadrant net} $taps {
  lappend tap_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(EVR_CLOCK_ROOT_BUFFER) \
  -clk_nets [join [concat $tap_nets $gated_nets cam_clk] " "]]
puts "clock: [llength $tap_nets] taps, [llength $gated_nets] gated nets and cam_clk go to the tree builder"
