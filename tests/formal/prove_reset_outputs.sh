#!/usr/bin/env bash
# Proof that the handshake outputs stay 0 while a reset is asserted
#
# prove_reset_outputs.sh DIR RTL_DIR [FAILS_AT]
# Proves tests/formal/reset_outputs.sv on the units in RTL_DIR. With
# FAILS_AT, the proof must fail, at that assertion.
set -u
dir=$1
rtl=$2
expected=${3:-}
here=$(dirname "$0")

# Copy the units and the proof into a folder of their own
rm -rf "$dir"
mkdir -p "$dir"
for unit in dsra_sync2 dsra_reset_sync dsra_ring_node dsra_grant_queue; do
  cp "$rtl/$unit.sv" "$dir/" || exit 2
done
cp "$here/reset_outputs.sv" "$here/reset_outputs.sby" "$dir/"

# Run the proof
echo "prove_reset_outputs: units from $rtl, log in $dir/run.log"
(cd "$dir" && TMPDIR=/tmp timeout 900 sby -f reset_outputs.sby > run.log 2>&1)
status=$?
grep -E 'summary: (engine_0|  failed assertion)|DONE' "$dir/run.log" | sed 's/^SBY [0-9:]* \[reset_outputs\] /prove_reset_outputs: /'

# Judge the result
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$dir/run.log"; then
    echo "prove_reset_outputs: PASS, no handshake output is 1 while its reset is asserted"
    exit 0
  fi
  echo "prove_reset_outputs: FAIL (exit $status)"
  exit 1
fi
if grep -q 'DONE (FAIL' "$dir/run.log" && grep -q "failed assertion reset_outputs.$expected " "$dir/run.log"; then
  echo "prove_reset_outputs: refused at $expected, as it must"
  exit 0
fi
echo "prove_reset_outputs: did not fail at $expected (exit $status)"
exit 1
