# MODE
# Scan shift holds test_mode high, so the chains and the reset bypass are selected.
set_case_analysis 1 [get_ports test_mode]

set ::evr_sdc_mode shift
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# The tester changes scan_en only while both clocks are stopped, at least one shift period before the next edge
# (integration notes, Test mode), so the pin has no fixed phase to either clock and takes no input delay. Its path
# to every register, into each scan enable and through the reset bypass into each reset pin, is bounded as the reset
# pins' are; removal and hold are cut because no clock edge falls while it changes.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
