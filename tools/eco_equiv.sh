#!/usr/bin/env bash
# Equivalence of an ECO netlist with its start netlist, but for the changed registers
#
# Passes only when the two netlists differ at exactly the named registers'
# data inputs and agree everywhere else once those inputs are cut.

set -uo pipefail

work=$(realpath -m "$1")
start=$2
eco=$3
record=$4
shift 4

# Name the registers as the netlists do
registers=()
for register in "$@"; do
  instance=$(awk -F'\t' -v name="$register" '$1 == name && $2 == "kept" {print $3}' "$record")
  if [ -z "$instance" ]; then
    echo "eco_equiv: no register $register in $record"
    exit 2
  fi
  registers+=("$instance")
done
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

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

# Drop fill and taps, which have no function
grep -v -E '^\s*(FILLER|TAPCELL)\S* \S+ \(\);' "$start" > "$work/in/start.v"
grep -v -E '^\s*(FILLER|TAPCELL)\S* \S+ \(\);' "$eco" > "$work/in/eco.v"

# Cut the changed registers' data inputs in copies of both
python3 tools/cut_data.py "$work/in/start.v" "$work/in/start_cut.v" "${registers[@]}" || exit 2
python3 tools/cut_data.py "$work/in/eco.v" "$work/in/eco_cut.v" "${registers[@]}" || exit 2

# Write one job for the whole netlists and one for the cut copies
for job in whole cut; do
  suffix=$([ $job = cut ] && echo _cut)
  cat > "$work/$job.yaml" <<JOB
input_paths: ['in/start$suffix.v', 'in/eco$suffix.v']
verilog_design1_top: 'jacamar_dsra'
verilog_design2_top: 'jacamar_dsra'
liberty_files: $liberty
registers: paired
clock_gates: as_enables
clock: ['clk', 'ring_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
report_json: $job.json
log_file: $job.log
JOB
done

cd "$work"
echo "eco_equiv: whole netlists, register by register"
eqcheck --config whole.yaml > whole.out 2>&1
whole=$?
grep -E 'Verdict' whole.out
echo "eco_equiv: with the data inputs of ${registers[*]} cut"
eqcheck --config cut.yaml > cut.out 2>&1
cut=$?
grep -E 'Verdict' cut.out

# Compare the differing points with the named registers
python3 - "${registers[@]}" <<'CHECK'
import json
import sys

expected = sorted(f"{name}:data" for name in sys.argv[1:])
report = json.load(open("whole.json"))
comparison = report.get("comparison", {})
found = sorted({d["golden"] for d in comparison.get("differences", [])})
with open("changed.txt", "w") as out:
    out.write("\n".join(found) + "\n")
print(f"eco_equiv: {len(found)} points differ: {' '.join(found) or 'none'}")
if report.get("exit_code") != 1 or comparison.get("differences_truncated"):
    print("eco_equiv: FAIL, the whole netlists did not end in a complete list of differences")
    sys.exit(1)
if found != expected:
    print(f"eco_equiv: FAIL, expected exactly {' '.join(expected)}")
    sys.exit(1)
CHECK
listed=$?
if [ $listed -ne 0 ]; then
  exit 1
fi
if [ $cut -ne 0 ]; then
  echo "eco_equiv: FAIL, the netlists differ elsewhere too (exit $cut with the inputs cut)"
  exit 1
fi
echo "eco_equiv: PASS, the netlists differ at exactly ${registers[*]}"
