# SCAN CHAINS
# Eight chains are stitched by location after global placement: chains 0 to 6 take the core_clk
# flops in seven horizontal stripes of equal count, chain 7 the cam_clk flops. Each chain runs west
# along the lower half of its stripe and back east along the upper half, between its east pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc evr_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops by clock
set domain [dict create]
foreach clock_name {core_clk cam_clk} {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $domain [$inst getName]] } {
      utl::error FLW 930 "[$inst getName] is clocked by both clocks"
    }
    dict set domain [$inst getName] $clock_name
  }
}
set orphans [list]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]] } {
    lappend orphans [$inst getName]
  }
}
if { [llength $orphans] > 0 } {
  utl::error FLW 931 "scan flops on no clock: [join [lrange $orphans 0 9] {, }]"
}

# A synchronizer's first stage samples another clock's register or a reset pin.
proc evr_first_stage { name clock_name domain } {
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      if { [string match *rst_n [get_full_name $pin]] } {
        return 1
      }
      continue
    }
    set source [[$iterm getInst] getName]
    if { [dict exists $domain $source] && [dict get $domain $source] != $clock_name } {
      return 1
    }
  }
  return 0
}

proc evr_u_order { flops } {
  set placed [lmap name $flops { list $name {*}[evr_location [[ord::get_db_block] findInst $name]] }]
  set by_y [lsort -integer -index 2 $placed]
  set half [expr { [llength $by_y] / 2 }]
  set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr { $half - 1 }]]]
  set upper [lsort -integer -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $lower $upper] { lindex $entry 0 }]
}

# Input side: the output of the buffer that the flow put behind the port, or of one placed here at the pin.
# The scan_in ports have no load before stitching, so the flow buffers none of them, and a chain's first flop
# must not meet the port directly.
proc evr_port_source { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm X] getNet]
    }
  }
  if { [llength $loads] != 0 } {
    utl::error FLW 934 "$port_name already has [llength $loads] loads before stitching"
  }

  set name [regsub -all {\W} $port_name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$name"]
  set output [odb::dbNet_create $block "scan_in_buffered_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Output side: the scan_out port is tied low in the RTL, so its driver becomes a buffer of the
# chain's last Q.
proc evr_port_sink { port_name source_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [string match sg13g2_buf* [[$driver getMaster] getName]] } {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      if { $old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
      $input connect $source_net
      return
    }
    $iterm disconnect
    if { [llength [lmap other [$driver getITerms] { if { [$other getNet] != "NULL" && [[$other getMTerm] getSigType] == "SIGNAL" } { set other } else { continue } }]] == 0 } {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[regsub -all {\W} $port_name _]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Chain membership
set core_flops [lsort -integer -index 1 [lmap name [dict keys $domain] {
  if { [dict get $domain $name] != "core_clk" } { continue }
  list $name [lindex [evr_location [$block findInst $name]] 1]
}]]
set chains [list]
set count [llength $core_flops]
for { set k 0 } { $k < 7 } { incr k } {
  set first [expr { $k * $count / 7 }]
  set last [expr { ($k + 1) * $count / 7 - 1 }]
  lappend chains [list core_clk [evr_u_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]]
}
set cam_flops [lmap name [dict keys $domain] { if { [dict get $domain $name] == "cam_clk" } { set name } else { continue } }]
lappend chains [list cam_clk [evr_u_order $cam_flops]]

# Stitching
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set k 0 } { $k < 8 } { incr k } {
  lassign [lindex $chains $k] clock_name flops
  if { [llength $flops] == 0 } {
    utl::error FLW 932 "chain $k has no flop"
  }
  for { set end [expr { [llength $flops] - 1 }] } { $end >= 0 } { incr end -1 } {
    if { ![evr_first_stage [lindex $flops $end] $clock_name $domain] } {
      break
    }
  }
  if { $end < 0 } {
    utl::error FLW 933 "chain $k holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

  set previous [evr_port_source "scan_in\[$k\]"]
  foreach name $flops {
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    set previous [$q getNet]
  }
  evr_port_sink "scan_out\[$k\]" $previous
  puts $listing "chain $k $clock_name scan_in\[$k\] scan_out\[$k\] [llength $flops]"
  foreach name $flops {
    puts $listing "  $name"
  }
  puts "scan: chain $k on $clock_name, [llength $flops] flops, ends on $name"
}
close $listing
