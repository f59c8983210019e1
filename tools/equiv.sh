#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

build=$1
netlist=$2
passed=$(realpath -m "$build/equiv.passed")
shift 2
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, with the inputs one folder below it
work=$(realpath -m "$build/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# List the slow-corner cells and the macros
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64; do
  libs+=("$platform/$macro.lib")
done
liberty=$(printf "'%s', " "${libs[@]}")
liberty="[${liberty%, }]"

# Take the root clock muxes out of the netlist, as synthesis mapped the
# design without them, and compare them on their own
mux_rtl=$(printf '%s\n' "$@" | grep '/dsra_clock_mux.sv$')
design_rtl=$(printf '%s\n' "$@" | grep -v '/dsra_clock_mux.sv$')
python3 tools/clock_muxes.py split "$netlist" "$work/in/split.v" "$work/in/mux_cells.v"
python3 tools/remove_output.py scan_out "$work/in/split.v" "$work/in/netlist.v"
rm "$work/in/split.v"

# Write the references, the design without its scan outputs
gatesyn ref --top jacamar_dsra $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/reference.found" -o "$work/in/reference.v" $design_rtl tools/clock_mux_bypass.sv
gatesyn ref --top dsra_clock_mux $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/mux_reference.v" "$mux_rtl"
cp -r "$build/synth/hints" "$work/in/hints"

# Compare each root mux with the RTL mux
for mux in u_core_clock_mux u_ring_clock_mux; do
  cat > "$work/$mux.yaml" <<JOB
input_paths:
  - ['in/mux_reference.v']
  - ['in/mux_cells.v']
verilog_design1_top: 'dsra_clock_mux'
verilog_design2_top: '${mux}_cells'
liberty_files: $liberty
coarse_cells: true
log_file: $mux.log
JOB
done

# Compare the rest with shift held off and every clock listed
cat > "$work/design.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'jacamar_dsra'
verilog_design2_top: 'jacamar_dsra'
liberty_files: $liberty
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk', 'ring_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: 4
budget_wall_s: 1200
report_json: design.json
log_file: design.log
JOB

cd "$work"
for job in u_core_clock_mux u_ring_clock_mux design; do
  echo "equiv: $job"
  if ! eqcheck --config $job.yaml > $job.out 2>&1; then
    grep -v 'search is at work' $job.out | tail -n 12
    echo "equiv: $job failed"
    exit 1
  fi
  grep -E 'Verdict' $job.out
done
touch "$passed"
echo "equiv: $netlist equals the RTL"
