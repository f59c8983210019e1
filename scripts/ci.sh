#!/usr/bin/env bash
# Landing checks in parallel lanes

# The first argument is the log folder. Each further argument is a lane: its
# name, a colon, and its make targets separated by commas. A lane stops at
# its first failed step, and the others run on.
set -u
make="${MAKE:-make} --no-print-directory"
logs=$1
shift
mkdir -p $logs
started=$(date +%s)

# Run one lane's steps in order, timing each
run_lane() {
  local name=$1 steps=$2 step begin
  for step in ${steps//,/ }; do
    begin=$(date +%s)
    echo "ci: step $step"
    if $make $step; then
      echo "ci: $step passed in $(( $(date +%s) - begin )) s"
      echo "passed $step" >> $logs/$name.steps
    else
      echo "ci: $step failed after $(( $(date +%s) - begin )) s"
      echo "failed $step" >> $logs/$name.steps
      return 1
    fi
  done
}

# Start every lane
names=()
total=0
for lane in "$@"; do
  name=${lane%%:*}
  steps=${lane#*:}
  names+=($name)
  total=$(( total + $(echo ${steps//,/ } | wc -w) ))
  rm -f $logs/$name.steps
  touch $logs/$name.steps
  echo "ci: lane $name: ${steps//,/ }"
  run_lane $name $steps > $logs/$name.log 2>&1 &
done
wait

# Show each lane's log and count the steps
for name in "${names[@]}"; do
  echo "ci: ==== lane $name"
  cat $logs/$name.log
done
passed=$(cat $logs/*.steps | grep -c "^passed")
failed=$(cat $logs/*.steps | grep "^failed" | cut -d' ' -f2 | tr '\n' ' ')
echo "ci: $passed of $total steps passed in $(( $(date +%s) - started )) s; failed: ${failed:-none}"
test "$passed" -eq "$total"
