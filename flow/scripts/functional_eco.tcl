# Functional ECO on the released routed layout.
#   EVR_FECO_STEP = patch: the odb edits that eco/functional_patch.py wrote, with the new cells legalised
#     and every other cell fixed, and only the nets that the edits touched routed again.
#   EVR_FECO_STEP = repair: timing repair with the extracted parasitics of the patched layout, with the
#     same rule (only new or resized cells move, only their nets are routed again). Where the patched
#     layout already meets timing and the slew and capacitance limits, it is written unchanged.
# Both read EVR_FECO_INPUT and EVR_FECO_SDC and write 6_1_fill.odb and 6_1_fill.sdc into RESULTS_DIR,
# which the flow's report and stream steps turn into 6_final.odb and 6_final.gds.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EVR_SCRIPTS)/clock_report.tcl

set eco $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EVR_FECO_INPUT)
read_sdc $::env(EVR_FECO_SDC)
# The flow repairs every mode's paths, so the test ports stay free as in the back end.
foreach port $::env(EVR_HELD_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_false_path -from [get_ports $::env(EVR_STATIC_PORTS)]
set_false_path -setup -from [get_ports $::env(EVR_SHIFT_PORTS)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

if { $::env(EVR_FECO_STEP) eq "repair" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco/eco_$corner.spef
  }
  puts "patched layout before repair"
  evr_timing_report
  report_check_types -max_slew -max_capacitance -max_fanout
  # The round runs only where the patch left something to repair: negative setup or hold slack at a
  # corner, or a slew or capacitance limit broken. Otherwise the patched layout is written unchanged.
  set needed {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      if { [sta::worst_slack_scene $scene $side] < 0 } {
        lappend needed "$side slack at $name"
      }
    }
  }
  if { [sta::max_slew_violation_count] > 0 } {
    lappend needed "[sta::max_slew_violation_count] slew limits"
  }
  if { [sta::max_capacitance_violation_count] > 0 } {
    lappend needed "[sta::max_capacitance_violation_count] capacitance limits"
  }
  if { ![llength $needed] } {
    puts "eco: repair: the patched layout meets setup, hold, slew and capacitance limits; no change"
    close [open $eco/feco_repair_cells.txt w]
    close [open $eco/feco_repair_nets.txt w]
    write_db $eco/6_1_fill.odb
    write_sdc -no_timestamp $eco/6_1_fill.sdc
    exit 0
  }
  puts "eco: repair: needed for [join $needed {, }]"
}

# The clock nets keep their own layers, as in the route stage.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(EVR_CLOCK_LAYERS)
remove_fillers
global_route -start_incremental

set touched [dict create]
if { $::env(EVR_FECO_STEP) eq "patch" } {
  source $::env(EVR_FECO_PATCH)
  # Nets left with no pin by the swept cells go, wires and all.
  set emptied 0
  foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      incr emptied
      continue
    }
    dict set touched $name $net
  }
  puts "eco: patch: $emptied nets left without pins removed"
} else {
  # A timing round like the release's own ECO rounds: the resizer may size released cells too (holding
  # them stops its buffering, RSZ-3006, since every net has released loads), and those that no longer fit
  # are legalised with the new cells. Both steps list what they changed (feco_STEP_cells.txt).
  repair_design_helper
  repair_timing_helper -setup -skip_buffer_removal
  repair_timing_helper -hold -skip_buffer_removal
  repair_design_helper
}

# Unchanged cells are locked while the new and resized ones are legalized, so routed cells stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, moved or resized cell, and every net that the patch touched, loses its wires
# and is routed again.
set added 0
set resized 0
set moved 0
set cells [open $eco/feco_$::env(EVR_FECO_STEP)_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] location master
    if { $location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] } {
      continue
    }
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
      puts $cells "resized $name"
    } else {
      incr moved
      puts $cells "moved $name"
    }
  } else {
    incr added
    puts $cells "added $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
# Filler cells are taken out for the legalisation and put back afterwards, so they are not counted.
set removed 0
dict for {name value} $before {
  if { [$block findInst $name] eq "NULL" && [lindex $value 1] ni $::env(FILL_CELLS) } {
    incr removed
    puts $cells "removed $name"
  }
}
close $cells
puts "eco: $::env(EVR_FECO_STEP): $added cells added, $removed removed, $resized resized, $moved moved,\
  [dict size $touched] nets to route again"
# The wide-rule clock nets are routed again as a whole whenever the detailed router runs, as in the
# release's own ECO rounds. Without them the router leaves some of them broken on this layout: pins not
# visited (DRT-0206) in a trial of the repair step, and 93 clock nets in pieces (sign-off's LVS opens)
# after a patch step that routed only its own 32 nets, none of them a clock net.
if { [dict size $touched] } {
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
  puts "eco: $::env(EVR_FECO_STEP): [dict size $touched] nets with the wide-rule clock nets"
}
set handle [open $eco/feco_$::env(EVR_FECO_STEP)_nets.txt w]
dict for {name net} $touched {
  puts $handle $name
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $handle
global_route -end_incremental
if { [dict size $touched] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/feco_route_drc.rpt -verbose 1
  set round 0
  while { [check_antennas] && $round < $::env(EVR_ANTENNA_ITERATIONS) } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/feco_route_drc.rpt -verbose 1
    incr round
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc
