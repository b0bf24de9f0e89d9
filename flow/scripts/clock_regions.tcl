# CLOCK REGIONS
# The clock taps follow the floorplan's free areas: each horizontal channel of the centre band in a
# west and an east half, split at the centre gap, and the west strip above, beside and below its two
# macros. The east strip joins the east half of the nearest channel, and the centre gap the channel
# nearest in height, since both are open to those channels. Every sink goes to the tap of the area
# that it sits in, so no tree net below a tap has to cross a macro row.
proc evr_clock_floorplan { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::evr_core [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
  lassign $::evr_core core_x0 core_y0 core_x1 core_y1
  set ::evr_band_x0 [expr { $core_x0 + $::env(EVR_WEST_STRIP) }]
  set ::evr_band_x1 [expr { $core_x1 - $::env(EVR_EAST_STRIP) }]
  set halo $::env(EVR_MACRO_HALO)

  # Macro rows of the centre band, merged where their heights overlap, and the west strip's macros.
  set rows {}
  set west {}
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] / double($dbu) }]
    set y0 [expr { [$box yMin] / double($dbu) }]
    set x1 [expr { [$box xMax] / double($dbu) }]
    set y1 [expr { [$box yMax] / double($dbu) }]
    if { $x1 <= $::evr_band_x0 + 1.0 } {
      lappend west [list $x0 $y0 $x1 $y1]
    } else {
      lappend rows [list $y0 $y1 $x0 $x1]
    }
  }
  set merged {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row y0 y1 x0 x1
    if { [llength $merged] && $y0 < [lindex $merged end 1] } {
      lassign [lindex $merged end] low high boxes
      lset merged end [list $low [expr { max($high, $y1) }] [concat $boxes [list [list $x0 $x1]]]]
    } else {
      lappend merged [list $y0 $y1 [list [list $x0 $x1]]]
    }
  }

  # The centre gap is the narrowest opening between the two macro columns of any row.
  set gap_width inf
  foreach row $merged {
    set spans [lsort -real -index 0 [lindex $row 2]]
    for { set i 1 } { $i < [llength $spans] } { incr i } {
      set low [lindex $spans [expr { $i - 1 }] 1]
      set high [lindex $spans $i 0]
      if { $high - $low > 0 && $high - $low < $gap_width } {
        set gap_width [expr { $high - $low }]
        set ::evr_gap_x [expr { ($low + $high) / 2.0 }]
      }
    }
  }

  # Channels from south to north, as the free heights between rows.
  set ::evr_channels {}
  set bottom $core_y0
  foreach row $merged {
    lappend ::evr_channels [list $bottom [lindex $row 0]]
    set bottom [lindex $row 1]
  }
  lappend ::evr_channels [list $bottom $core_y1]
  set tallest 0
  set ::evr_lane_channel 0
  foreach channel $::evr_channels index [iota [llength $::evr_channels]] {
    if { [lindex $channel 1] - [lindex $channel 0] > $tallest } {
      set tallest [expr { [lindex $channel 1] - [lindex $channel 0] }]
      set ::evr_lane_channel $index
    }
  }

  # West strip: the column west of its macros, and the heights above and below them.
  set ::evr_west_x0 [tcl::mathfunc::min {*}[lmap box $west { lindex $box 0 }]]
  set ::evr_west_top [tcl::mathfunc::max {*}[lmap box $west { lindex $box 3 }]]
  set ::evr_west_bottom [tcl::mathfunc::min {*}[lmap box $west { lindex $box 1 }]]
  set ::evr_west_column_x [expr { ($core_x0 + $::evr_west_x0 - $halo) / 2.0 }]
  set ::evr_west_centre_x [expr { ($core_x0 + $::evr_band_x0) / 2.0 }]
}

proc iota { count } {
  set values {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend values $i
  }
  return $values
}

proc evr_channel_middle { index } {
  lassign [lindex $::evr_channels $index] low high
  return [expr { ($low + $high) / 2.0 }]
}

# Tap name and position for each area.
proc evr_clock_tap_places { } {
  lassign $::evr_core core_x0 core_y0 core_x1 core_y1
  set places [dict create]
  foreach index [iota [llength $::evr_channels]] {
    set y [evr_channel_middle $index]
    dict set places channel_${index}_west [list [expr { ($::evr_band_x0 + $::evr_gap_x) / 2.0 }] $y]
    dict set places channel_${index}_east [list [expr { ($::evr_gap_x + $::evr_band_x1) / 2.0 }] $y]
  }
  set halo $::env(EVR_MACRO_HALO)
  dict set places west_north [list $::evr_west_centre_x [expr { ($::evr_west_top + $halo + $core_y1) / 2.0 }]]
  dict set places west_middle [list $::evr_west_centre_x [evr_channel_middle $::evr_lane_channel]]
  dict set places west_south [list $::evr_west_centre_x [expr { ($core_y0 + $::evr_west_bottom - $halo) / 2.0 }]]
  return $places
}

proc evr_clock_area { x y } {
  if { $x < $::evr_band_x0 } {
    if { $y > $::evr_west_top } {
      return west_north
    } elseif { $y < $::evr_west_bottom } {
      return west_south
    }
    return west_middle
  }
  set best ""
  set nearest inf
  foreach channel $::evr_channels index [iota [llength $::evr_channels]] {
    lassign $channel low high
    set distance [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0) }]
    if { $distance < $nearest } {
      set nearest $distance
      set best $index
    }
  }
  return channel_${best}_[expr { $x < $::evr_gap_x ? "west" : "east" }]
}
