# MODE
# Scan shift holds test_mode and scan_en high, so every chain shifts and the functional inputs of the scan
# registers are timed in the other modes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set ::evr_sdc_mode shift
source [file join [file dirname [info script]] func.sdc]
