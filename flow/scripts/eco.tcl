source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EVR_SCRIPTS)/clock_report.tcl

set eco $::env(RESULTS_DIR)

if { $::env(EVR_ECO_STEP) eq "extract" } {
  # PARASITICS
  # Extraction drops the router's patches, so it runs in a session of its own that writes no
  # database. The corners scale the nominal capacitance as the views do.
  read_db $::env(EVR_ECO_INPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco/eco_nominal.spef
  set handle [open $eco/eco_nominal.spef]
  set text [read $handle]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale $::env(EVR_SPEF_SCALE_[string toupper $corner])
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set handle [open $eco/eco_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
  file delete $eco/eco_nominal.spef
  exit
}

if { $::env(EVR_ECO_STEP) eq "scan_en" } {
  # SCAN ENABLE BUFFERS
  # Shift mode bounds scan_en from its pin to every register (constraints/shift.sdc), into the scan
  # enables and through the reset bypass into the reset pins. The back end cuts the pin's setup,
  # so its trees keep the small buffers of the flow's repair. This session times the bound with the
  # shift constraints at the corner that CORNERS holds and lists every buf_1 and buf_2 on a path
  # from the pin with less than EVR_SCAN_EN_MARGIN of slack; the repair step sizes them up.
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(EVR_ECO_INPUT)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $eco/eco_$::env(CORNERS).spef
  set ::clock_tree_built 1
  read_sdc $::env(EVR_ROOT)/constraints/shift.sdc
  set margin $::env(EVR_SCAN_EN_MARGIN)
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set worst [expr { [llength $ends] ? [format "%.3f ns" [expr { [[lindex $ends 0] slack] * 1e9 }]] : "none" }]
  set buffers [dict create]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2} } {
        dict set buffers [get_full_name $cell] 1
      }
    }
  }
  set names [lsort [dict keys $buffers]]
  set handle [open $eco/scan_en_buffers.txt w]
  puts $handle [join $names "\n"]
  close $handle
  puts "eco: scan_en bound at $::env(CORNERS): [llength $ends] registers below $margin ns of slack\
    (worst $worst), [llength $names] buffers to size up"
  exit
}

# ROUTED DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EVR_ECO_INPUT)
read_sdc $::env(EVR_ECO_SDC)
# The flow repairs every mode's paths, so the test ports stay free as in the back end.
foreach port $::env(EVR_HELD_PORTS) {
  unset_case_analysis [get_ports $port]
}
set_false_path -from [get_ports $::env(EVR_STATIC_PORTS)]
set_false_path -setup -from [get_ports $::env(EVR_SHIFT_PORTS)]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco/eco_$corner.spef
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

puts "routed design before the ECO"
evr_timing_report
report_check_types -max_slew -max_capacitance -max_fanout

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Buffers are only added or resized, never removed, so that every changed net can be found by its
# cells below.
# The clock nets get their own layers again, as in the route stage. Without them, the incremental
# route and the detailed router left 104 wide-rule clock nets open that the ECO never touched
# (sign-off routing check, with Min_Area stubs on Metal4 and Metal5).
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(EVR_CLOCK_LAYERS)
remove_fillers
global_route -start_incremental

# DRIVERS OVER THEIR LIMITS
# The resizer estimates new and changed nets from wire loads here (EST-0027). Every buffer that
# drives a pin over its slew or capacitance limit in the extracted timing is sized up to
# EVR_ECO_DRIVER first, since on the first routed layout two buf_1 cells of the reset tree drove
# 325 fF against their 300 fF at sign-off.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set sized {}
foreach line [split $violations "\n"] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_buf_* $master] && $master ne $::env(EVR_ECO_DRIVER) \
        && [get_full_name $cell] ni $sized } {
      replace_cell $cell $::env(EVR_ECO_DRIVER)
      lappend sized [get_full_name $cell]
    }
  }
}
puts "eco: [llength $sized] buffers sized up to $::env(EVR_ECO_DRIVER): $sized"

# SCAN ENABLE BUFFERS
# The small buffers on the paths from scan_en that the scan_en step listed.
set handle [open $eco/scan_en_buffers.txt]
set names [string trim [read $handle]]
close $handle
set resized 0
foreach name $names {
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 } {
    utl::error FLW 940 "scan_en buffer $name is not in the design"
  }
  replace_cell $cell $::env(EVR_SCAN_EN_DRIVER)
  incr resized
}
puts "eco: $resized scan_en buffers sized up to $::env(EVR_SCAN_EN_DRIVER)"
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold -skip_buffer_removal
repair_design_helper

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
# Every net on a new, moved or resized cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq \
      [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed [$net getName] $net
    }
  }
}
# Wide-rule clock nets are routed again as a whole, as in the route stage, since the detailed
# router left some of them open when it repaired them in place.
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    dict set changed [$net getName] $net
  }
}
puts "eco: [dict size $changed] nets to route again"
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if { [dict size $changed] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set round 0
  while { [check_antennas] && $round < $::env(EVR_ANTENNA_ITERATIONS) } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr round
  }
}

puts "routed design after the ECO, before extraction"
evr_timing_report

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc
