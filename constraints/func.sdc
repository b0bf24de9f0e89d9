# MODE
# shift.sdc and bist.sdc set ::evr_sdc_mode and source this file after their own case analysis.
set sdc_mode func
if {[info exists ::evr_sdc_mode]} {
    set sdc_mode $::evr_sdc_mode
    unset ::evr_sdc_mode
}

# Every test pin is held inactive in functional mode because the chip ties them so in operation.
# Scan and BIST paths are timed in their own modes.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_start]
}

# CLOCKS
set core_period 8.695
set cam_period 10.0
if {$sdc_mode eq "shift"} {
    set core_period 50.0
    set cam_period 50.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cam_clk -period $cam_period [get_ports cam_clk]

# 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $cam_period) / 1000.0}] [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cam_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk cam_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cam_arrival [at_mean_arrival cam_clk]
set shifting [expr {$sdc_mode eq "shift"}]

# CAMERA LINK
set inputs [get_ports {cam_valid cam_data[*]}]
set outputs [get_ports cam_ready]
set budget [expr {$shifting ? 0.2 * $cam_period : 4.5}]
set_input_delay {*}$cam_arrival -max $budget $inputs
set_input_delay {*}$cam_arrival -min 0.0 $inputs
set_output_delay {*}$cam_arrival -max $budget $outputs
set_output_delay {*}$cam_arrival -min 0.0 $outputs

# STATUS STREAM
set inputs [get_ports st_ready]
set outputs [get_ports {st_valid st_data[*]}]
set budget [expr {$shifting ? 0.2 * $cam_period : 3.5}]
set_input_delay {*}$cam_arrival -max $budget $inputs
set_input_delay {*}$cam_arrival -min 0.0 $inputs
set_output_delay {*}$cam_arrival -max $budget $outputs
set_output_delay {*}$cam_arrival -min 0.0 $outputs

# CORE CHANNELS
set inputs [get_ports {ch*_ready ch*_ack}]
set outputs [get_ports {ch*_valid ch*_data[*]}]
set_input_delay {*}$core_arrival -max [expr {$shifting ? 0.2 * $core_period : 4.4}] $inputs
set_input_delay {*}$core_arrival -min 0.0 $inputs
set_output_delay {*}$core_arrival -max [expr {$shifting ? 0.2 * $core_period : 4.8}] $outputs
set_output_delay {*}$core_arrival -min 0.0 $outputs

# TEST PINS ON CORE_CLK
set inputs [get_ports {test_mode scan_en bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
if {$sdc_mode eq "shift"} {
    # scan_en is asynchronous in shift mode and bounded in shift.sdc, so it takes no input delay here.
    set inputs [get_ports {test_mode bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
}
set outputs [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_arrival -max $budget $inputs
set_input_delay {*}$core_arrival -min 0.0 $inputs
set_output_delay {*}$core_arrival -max $budget $outputs
set_output_delay {*}$core_arrival -min 0.0 $outputs

# TEST PINS ON CAM_CLK
set budget [expr {0.2 * $cam_period}]
set_input_delay {*}$cam_arrival -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$cam_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cam_arrival -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$cam_arrival -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# core_rst_n and cam_rst_n are asynchronous and feed only two-flop synchronizers: each its own domain's reset
# synchronizer, and core_rst_n also the camera domain's, which stops the camera link ahead of a core reset (every
# register of their domain in test mode, through the bypass). Bound the pin-to-register delay in place of recovery, and cut
# removal, which has no meaning for a pin that is not clocked.
set reset_ports [get_ports {core_rst_n cam_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# core_clk and cam_clk are asynchronous and meet only in two-flop synchronizers and in FIFO words: the Gray
# pointers and reset handshakes of the ingress and status FIFOs, the memory test's reset request and the camera
# link's stop acknowledge, and FIFO words that are read only after their pointer has been synchronized. Each crossing is bounded below the shorter source period, so that the bits of one pointer arrive
# within a cycle of each other, and hold is cut because the two clocks have no fixed phase.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
