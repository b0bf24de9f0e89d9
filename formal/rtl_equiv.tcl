# RTL equivalence of two versions of the block, run by 'yosys -c'.
# Environment: EQUIV_GOLD and EQUIV_GATE, folders of RTL (every *.sv is read); PDK_ROOT for the SRAM macros'
# models, which stay cells (both sides instantiate the same macros, matched by name).
# Both sides are flattened with memories mapped to registers; equiv_make pairs their signals by name and
# equiv_simple proves each pair with two cycles of sequential context. The run fails unless every pair is
# proven (equiv_status -assert). Used by mk/formal.mk for release 1.0.1's RTL with cancel1 held at 0 against
# release 1.1's RTL.
set here [file dirname [file normalize [info script]]]
set macros "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
set libs {}
foreach name {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
              RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist
              RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
  lappend libs -v "$macros/$name.v"
}

proc read_side {dir name} {
  global libs here
  set files [lsort [glob -directory $dir *.sv]]
  if {[llength $files] == 0} { error "no RTL in $dir" }
  yosys design -reset
  yosys read_slang --top evr {*}$libs "$here/sg13g2_slgcp_1_bb.sv" {*}$files
  yosys hierarchy -top evr
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys memory_map
  yosys opt_clean
  yosys rename -top $name
  yosys design -stash $name
}

read_side $::env(EQUIV_GOLD) gold
read_side $::env(EQUIV_GATE) gate
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 2
yosys equiv_status -assert
