# MODE
# Scan shift holds test_mode high. scan_en is timed as a test port against the shift clock, so the
# scan enable tree to every scan flop and clock gate is checked in the mode that switches it.
set_case_analysis 1 [get_ports test_mode]

set ::evr_sdc_mode shift
source [file join [file dirname [info script]] func.sdc]
