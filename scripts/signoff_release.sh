#!/usr/bin/env bash
# Whole sign-off of both grades

set -u
design=jacamar_dsra
eco=${design}_eco1
grade=${design}_900
logs=build/signoff
flags=${SIGNOFF_FLAGS:-}
jobs=${SIGNOFF_JOBS:-8}
make="${MAKE:-make} --no-print-directory"

# Time the hold reports of the own checks at four threads
export HOLD_THREADS=4

# Record a step's exit code beside its log
record() {
  local name=$1
  shift
  echo "signoff: $name, log in $logs/$name.log"
  "$@" > $logs/$name.log 2>&1
  echo $? > $logs/$name.status
}

# Wait for a step that runs in another lane
await() {
  while [ ! -f $logs/$1.status ]; do sleep 20; done
}

# Start from empty builds
rm -rf build/$design build/$eco build/$grade $logs
mkdir -p $logs
$make eco-sources || exit 1

# Build the 800 MHz base, the 800 MHz hand-off and the 900 MHz grade side
# by side. Each layout stage runs at four threads, so the three keep twelve
# busy.
record build_base $make finish views &
base_build=$!
record build_800 $make eco eco-views &
handoff_build=$!
record build_900 $make GRADE=900 finish views build/$grade/design.json
wait $base_build $handoff_build

# Test lane: the fault simulation of each shipping netlist, then its STIL
# read-back and cross-check, side by side for the two netlists, and the
# pattern checks' own bad-input cases on the ECO's patterns. Each runs at a
# fixed number of processes.
(
  (
    record fault_sim_800 $make eco-fault-sim FAULT_SIM_JOBS=6
    record pattern_checks_800 $make -j 2 eco-pattern-checks CROSS_CHECK_JOBS=4
    record bad_patterns $make eco-bad-cases
  ) &
  record fault_sim_900 $make GRADE=900 fault-sim FAULT_SIM_JOBS=6
  record pattern_checks_900 $make -j 2 GRADE=900 pattern-checks CROSS_CHECK_JOBS=4
  wait
) &
test_lane=$!

# Own-check lane: the base at once, then the bad-input cases that need a
# whole build, then each shipping layout once its coverage is known. The IR
# drop check reads the sign-off run's maps, so it follows each sign-off run.
(
  record $design.own $make own-checks check-floorplan reset-gate-report OWN_SKIP=ir-drop FLOORPLAN_DEF=build/$design/6_final.def \
    FLOORPLAN_CHAINS=build/$design/scan_chains.txt FLOORPLAN_OPTIONS=--decap-plan=flow/decap_plan.json
  record bad_cases $make own-checks-bad views-check-bad prove-reset-outputs prove-reset-outputs-bad
  await fault_sim_800
  record $eco.own $make eco-own-checks eco-check-floorplan eco-reset-gate-report OWN_SKIP=ir-drop
  await fault_sim_900
  record $grade.own $make GRADE=900 own-checks check-floorplan check-abstract reset-gate-report OWN_SKIP=ir-drop \
    FLOORPLAN_DEF=build/$grade/6_final.def FLOORPLAN_CHAINS=build/$grade/scan_chains.txt \
    FLOORPLAN_OPTIONS=--decap-plan=flow/decap_plan_900.json
) &
own_lane=$!

# Sign off each configuration in turn, each followed by its IR drop check
# A whole sign-off run of the grade took the machine to 22 GB of its 47 GB,
# and two at once have run out of memory here, so they run one at a time.
for config in $design $eco $grade; do
  record $config signoff run signoff/$config.toml $flags -j $jobs
  case $config in
    $design) record $config.ir $make own-checks OWN_ONLY=ir-drop ;;
    $eco) record $config.ir $make eco-own-checks OWN_ONLY=ir-drop ;;
    $grade) record $config.ir $make GRADE=900 own-checks OWN_ONLY=ir-drop ;;
  esac
done
wait $test_lane $own_lane

# Show each step's end and fail if any failed
status=0
for run in build_base build_800 build_900 fault_sim_800 fault_sim_900 pattern_checks_800 pattern_checks_900 bad_patterns bad_cases \
    $design $design.own $design.ir $eco $eco.own $eco.ir $grade $grade.own $grade.ir; do
  echo "signoff: ==== $run, log in $logs/$run.log"
  tail -n 25 $logs/$run.log
  test "$(cat $logs/$run.status)" = 0 || status=1
done
exit $status
