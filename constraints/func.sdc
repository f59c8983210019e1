# Functional mode

# Select the functional clocks at both root muxes
set_case_analysis 0 [get_ports test_mode]

# Keep every register and clock gate out of shift
set_case_analysis 0 [get_ports scan_en]

# Give the macros to their functional ports
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] functional.sdc]
