# Synthesis of the root clock mux

lassign $argv out mux_rtl

source [file join [file dirname [info script]] synth_setup.tcl]

# Map the mux alone
read_rtl -top dsra_clock_mux $mux_rtl
synthesize
write_netlist $out/clock_mux.v
puts "synth: clock mux mapped"
