#!/usr/bin/env bash
# Synthesis with the root clock muxes joined afterwards

set -euo pipefail
: "${CORE_PERIOD_PS:?the constraints need the core period in ps}"

build=$1
sdc=$2
shift 2
work=$build/synth
mkdir -p "$work"
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Map the design with the clock muxes bypassed
gatesyn tools/synth.tcl "$work" "$sdc" "$@"

# Map the mux itself
mux_rtl=$(printf '%s\n' "$@" | grep '/dsra_clock_mux.sv$')
gatesyn tools/synth_clock_mux.tcl "$work" "$mux_rtl"

# Put the muxes back in front of the clock trees
python3 tools/clock_muxes.py join "$work/synth_bypass.v" "$work/clock_mux.v" "$build/synth.v"

# Count the cells
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=(--lib "$(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=(--lib "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macros="$platform/fakeram_256x128.lib $platform/fakeram_256x64.lib $platform/fakeregfile_128x64.lib $platform/fakeram7_128x64.lib"
gatesyn counts "${libs[@]}" --macro-lib "$macros" --top jacamar_dsra -o "$build/synth_cells.txt" "$build/synth.v"
grep -m1 ' cells$' "$build/synth_cells.txt" | awk '{print "synth: " $1 " cells, area " $2 " um2"}'
