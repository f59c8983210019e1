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

# Start from empty builds
rm -rf build/$design build/$eco build/$grade $logs/$design $logs/$eco $logs/$grade
mkdir -p $logs
$make eco-sources || exit 1

# Build the 800 MHz base with its ECO, and the 900 MHz grade beside them
# Each layout stage runs at four threads, so the two chains keep eight busy.
record build_800 sh -c "$make finish views && $make eco eco-views" &
base_build=$!
record build_900 $make GRADE=900 finish views build/$grade/design.json
wait $base_build

# Simulate the faults of both shipping netlists beside the sign-off runs,
# at six processes so that the two stay within the machine, then read
# their patterns back and cross-check them. The own checks of a shipping
# layout read its coverage, so they wait for the fault simulations only.
record fault_sims sh -c "$make eco-fault-sim FAULT_SIM_JOBS=6 && $make GRADE=900 fault-sim FAULT_SIM_JOBS=6" &
fault_sims=$!
rm -f $logs/fault_sims.status
(
  while [ ! -f $logs/fault_sims.status ]; do sleep 20; done
  record pattern_checks sh -c "$make -j 2 eco-pattern-checks CROSS_CHECK_JOBS=6 &&
    $make -j 2 GRADE=900 pattern-checks CROSS_CHECK_JOBS=6"
) &
pattern_checks=$!

# Sign off each configuration, then run its own checks beside the next one
# A whole sign-off run of the grade took the machine to 22 GB of its 47 GB,
# and two at once have run out of memory here, so they run one at a time.
own_checks=()
for config in $design $eco $grade; do
  case $config in
    $design) checks="$make own-checks check-floorplan FLOORPLAN_DEF=build/$design/6_final.def
      FLOORPLAN_CHAINS=build/$design/scan_chains.txt FLOORPLAN_OPTIONS=--decap-plan=flow/decap_plan.json" ;;
    $eco) checks="$make eco-own-checks eco-check-floorplan eco-equiv" ;;
    $grade) checks="$make GRADE=900 own-checks check-floorplan check-abstract
      FLOORPLAN_DEF=build/$grade/6_final.def FLOORPLAN_CHAINS=build/$grade/scan_chains.txt
      FLOORPLAN_OPTIONS=--decap-plan=flow/decap_plan_900.json" ;;
  esac
  record $config signoff run signoff/$config.toml $flags -j $jobs
  if [ $config = $eco ]; then
    wait $fault_sims
  fi
  record $config.own $checks &
  own_checks+=($!)
done
wait "${own_checks[@]}" $pattern_checks

# Show each run's end and fail if any failed
status=0
for run in build_800 build_900 fault_sims pattern_checks $design $design.own $eco $eco.own $grade $grade.own; do
  echo "signoff: ==== $run, log in $logs/$run.log"
  tail -n 25 $logs/$run.log
  test "$(cat $logs/$run.status)" = 0 || status=1
done
exit $status
