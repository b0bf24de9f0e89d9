# SIGN-OFF SESSION
# Libraries, layout, parasitics and constraints are those of one of sign-off's timing sessions
# (EVR_SIGNOFF_STA, its script of a mode and corner), read in the same order.
namespace eval ::so {}
set handle [open $::env(EVR_SIGNOFF_STA)]
set setup [read $handle]
close $handle
foreach name {libs odb spef sdc root} {
  if { ![regexp -line "^set ::so::$name .*\$" $setup line] } {
    error "$::env(EVR_SIGNOFF_STA) does not set ::so::$name"
  }
  eval $line
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $::so::root
foreach sdc $::so::sdc {
  read_sdc $sdc
}

# PORT SLACKS
source $::env(EVR_ROOT)/scripts/port_timing.tcl
foreach entry [evr_port_timing] {
  puts "port\t[join $entry \t]"
}
puts "ports done"
