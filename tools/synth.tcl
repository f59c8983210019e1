# Synthesis of jacamar_dsra

lassign $argv out sdc
set rtl_files [lrange $argv 2 end]

puts "synth: writing into $out"
file mkdir $out
source [file join [file dirname [info script]] synth_setup.tcl]

# Build the per-queue tables from registers as the RTL writes them
set_memory_limit 131072

# Keep registers as written, ahead of the outline freeze
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer leaf clock gates
# Registers with one enable share gates of at most 64 bits, and enables of
# fewer than 4 bits keep their multiplexer.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 64

# Swap the root clock mux for its bypass
set rtl_files [lsearch -all -inline -not -glob $rtl_files */dsra_clock_mux.sv]
lappend rtl_files [file join [file dirname [info script]] clock_mux_bypass.sv]

puts "synth: reading [llength $rtl_files] RTL files"
read_rtl -top jacamar_dsra {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates as written
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth: keeping [llength $clock_gates] instantiated clock gates"
set_dont_touch $clock_gates

puts "synth: mapping"
synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/synth_bypass.v
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
puts "synth: done"
