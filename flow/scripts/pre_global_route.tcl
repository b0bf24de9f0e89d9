# CLOCK LAYERS
# Routed on Metal2 and Metal3, long tree nets came out about 0.4 ns slower at slow than the tree
# was built for. The global router keeps clock nets that clock no register to the clock layers,
# and the long ones among them get double width and spacing on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(EVR_CLOCK_LAYERS)
create_ndr -name clock_double \
  -width {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.40 Metal5 0.40 TopMetal1 1.64 TopMetal2 2.00} \
  -spacing {Metal1 0.18 Metal2 0.21 Metal3 0.21 Metal4 0.42 Metal5 0.42 TopMetal1 1.64 TopMetal2 2.00}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule [$block findNonDefaultRule clock_double]
set wide 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL" && ![$inst isBlock] \
        && [[$inst getMaster] getName] ne $::env(EVR_CLOCK_GATE_CELL) } {
      set leaf 1
    }
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
  if { !$leaf && $span > $::env(EVR_CLOCK_NDR_SPAN) } {
    $net setNonDefaultRule $rule
    incr wide
  }
}
puts "clock: $wide tree nets wider than $::env(EVR_CLOCK_NDR_SPAN) um on clock_double"
