# Memory BIST mode

# Select the functional clocks at both root muxes
set_case_analysis 0 [get_ports test_mode]

# Keep every register and clock gate out of shift
set_case_analysis 0 [get_ports scan_en]

# Give all 13 macros to the BIST controller
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] functional.sdc]
