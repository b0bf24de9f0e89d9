# CLOCK TRUNK AND BRANCHES
# core_clk runs from its north pin to the centre gap in the north edge strip and down the gap to
# the middle of the lane channel. From there branches run only through free channels: up and down
# the centre gap with a node in each channel, along each channel to the taps of its two halves,
# and west to the three taps of the west strip. Buffer positions
# are centres of free stretches between macros, found by query.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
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

# Repeaters along a straight run through a channel, evenly spaced and at most one span apart. The
# end point always gets a buffer, since it drives the next level.
proc evr_clock_run { name master input_net x0 y0 x1 y1 span } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set segments [expr { max(1, int(ceil($length / $span))) }]
  set net $input_net
  for { set index 0 } { $index < $segments - 1 } { incr index } {
    set along [expr { ($index + 1) / double($segments) }]
    set net [evr_clock_buffer "${name}_$index" $master [expr { $x0 + ($x1 - $x0) * $along }] \
      [expr { $y0 + ($y1 - $y0) * $along }] $net]
  }
  return [evr_clock_buffer $name $master $x1 $y1 $net]
}

source $::env(EVR_SCRIPTS)/clock_regions.tcl
evr_clock_floorplan
set lane_y [evr_channel_middle $::evr_lane_channel]
set top_y [evr_channel_middle [expr { [llength $::evr_channels] - 1 }]]
set gap_x $::evr_gap_x

set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set net [evr_clock_buffer clock_trunk_top $trunk_master $gap_x $top_y $clock_net]
set centre_net [evr_clock_run clock_trunk $trunk_master $net $gap_x $top_y $gap_x $lane_y $span]

# Channel nodes in the centre gap, north and south of the lane channel, each one fed by the next
# one towards the centre.
set places [evr_clock_tap_places]
set taps [dict create]
set nodes [dict create]
foreach direction {north south} step {1 -1} {
  set net $centre_net
  set y $lane_y
  for { set index [expr { $::evr_lane_channel + $step }] } { $index >= 0 && $index < [llength $::evr_channels] } \
      { incr index $step } {
    set node_y [evr_channel_middle $index]
    set net [evr_clock_run clock_branch_$index $trunk_master $net $gap_x $y $gap_x $node_y $span]
    dict set nodes $index $net
    set y $node_y
    foreach half {west east} {
      lassign [dict get $places channel_${index}_$half] tap_x tap_y
      dict set taps channel_${index}_$half [evr_clock_run clock_tap_channel_${index}_$half $trunk_master $net \
        $gap_x $node_y $tap_x $tap_y $span]
    }
  }
}
foreach half {west east} {
  lassign [dict get $places channel_${::evr_lane_channel}_$half] tap_x tap_y
  dict set taps channel_${::evr_lane_channel}_$half [evr_clock_run clock_tap_channel_${::evr_lane_channel}_$half \
    $trunk_master $centre_net $gap_x $lane_y $tap_x $tap_y $span]
}

# West strip: its middle tap lies in the spine channel, which opens into the lane channel. The
# taps above and below its macros are fed along the queue channels next to the lane channel, which
# open into the west strip at their west ends.
set west_x $::evr_west_centre_x
dict set taps west_middle [evr_clock_run clock_tap_west_middle $trunk_master $centre_net $gap_x $lane_y \
  $west_x $lane_y $span]
foreach area {west_north west_south} node [list [expr { $::evr_lane_channel + 1 }] [expr { $::evr_lane_channel - 1 }]] {
  lassign [dict get $places $area] tap_x tap_y
  set node_y [evr_channel_middle $node]
  set corner [evr_clock_run clock_branch_$area $trunk_master [dict get $nodes $node] $gap_x $node_y \
    $west_x $node_y $span]
  dict set taps $area [evr_clock_run clock_tap_$area $trunk_master $corner $west_x $node_y $tap_x $tap_y $span]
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

# AREA TAPS
# Every other sink of core_clk moves to the tap of the area that it sits in, clock gates included.
set counts [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_trunk* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set area [evr_clock_area $x $y]
  $iterm disconnect
  $iterm connect [dict get $taps $area]
  dict incr counts $area
}
dict for {area net} $taps {
  puts "clock: [expr { [dict exists $counts $area] ? [dict get $counts $area] : 0 }] sinks on the $area tap"
}
set ::evr_tap_names [dict keys $taps]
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
dict for {area net} $taps {
  lappend tap_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(EVR_CLOCK_ROOT_BUFFER) \
  -clk_nets [join [concat $tap_nets $gated_nets cam_clk] " "]]
puts "clock: [llength $tap_nets] taps, [llength $gated_nets] gated nets and cam_clk go to the tree builder"
