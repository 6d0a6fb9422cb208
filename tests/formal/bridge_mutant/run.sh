#!/usr/bin/env bash
# Usage: tests/formal/bridge_mutant/run.sh [--build DIR] proof|loose
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/bridge_mutant
build=$root/build/mutant92
check=proof
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    proof | loose) check=$1; shift ;;
    *) echo "unknown argument $1"; exit 2 ;;
  esac
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
work=$build/$check
rm -rf "$work"
mkdir -p "$work/src" "$work/mutant/rtl"

# SOURCES
for module in rdc_reset_sync rdc_sync2 rdc_apb_slave rdc_bridge_core; do
  cp "$root/rtl/$module.v" "$work/src/"
done
cp "$here/bridge_subsystem.v" "$here/bridge_mutant_miter.sv" "$here/bridge_clock_ratio.v" "$work/src/"
cp "$here/bridge_mutant.sby" "$work/"

# MUTANT
# The patch goes onto a copy, whose module and subsystem are renamed so that both designs sit in one miter.
cp "$root/rtl/rdc_bridge_core.v" "$work/mutant/rtl/"
if ! patch -d "$work/mutant" -p1 --quiet --no-backup-if-mismatch < "$here/mutant92.patch"; then
  echo "FAIL $check: the mutant's patch does not apply to rtl/rdc_bridge_core.v"
  exit 1
fi
sed 's/^module rdc_bridge_core (/module rdc_bridge_core_mutant (/' "$work/mutant/rtl/rdc_bridge_core.v" \
  > "$work/src/rdc_bridge_core_mutant.v"
sed -e 's/^module bridge_subsystem (/module bridge_subsystem_mutant (/' \
    -e 's/^\( *\)rdc_bridge_core u_bridge (/\1rdc_bridge_core_mutant u_bridge (/' \
  "$here/bridge_subsystem.v" > "$work/src/bridge_subsystem_mutant.v"

changed=$(diff "$root/rtl/rdc_bridge_core.v" "$work/src/rdc_bridge_core_mutant.v" | grep -c '^[<>]')
if [ "$changed" != 4 ] || ! grep -q 'rdc_bridge_core_mutant u_bridge (' "$work/src/bridge_subsystem_mutant.v"; then
  echo "FAIL $check: the mutant copy is not the core with one line changed and its module renamed"
  exit 1
fi

# PROOF
# Each task runs in a folder of its own. sby's status file holds its verdict, and anything but the expected one fails.
run_task() {
  local task=$1
  (cd "$work" && timeout 290 sby -f -d "$task" bridge_mutant.sby "$task") > "$work/$task.log" 2>&1
  echo "$task: exit $?, $(cat "$work/$task/status" 2>/dev/null || echo 'no status')"
  grep -E 'summary: +(engine_0|reached|failed|counterexample|cover trace)' "$work/$task.log" | sed 's/^SBY .*summary: */  /'
}

case $check in
  proof)
    run_task proof
    run_task reach
    if grep -q '^PASS' "$work/proof/status" 2>/dev/null && grep -q '^PASS' "$work/reach/status" 2>/dev/null; then
      echo "PASS proof: the mutant's outputs equal the design's under the specified clocks"
      exit 0
    fi
    echo "FAIL proof"
    exit 1
    ;;
  loose)
    run_task loose
    if ! grep -q '^FAIL' "$work/loose/status" 2>/dev/null || [ ! -s "$work/loose/engine_0/trace.vcd" ]; then
      echo "FAIL loose: the proof with pclk as fast as clk did not end in a counterexample"
      exit 1
    fi

    # The counterexample has to break a comparison of outputs.
    outputs=$(grep -n 'assert (golden_' "$work/src/bridge_mutant_miter.sv" | cut -d: -f1 | sed 's/^/bridge_mutant_miter.sv:/; s/$/\./')
    failed=$(grep -o 'failed assertion .* at bridge_mutant_miter.sv:[0-9]*\.' "$work/loose.log" | grep -o 'bridge_mutant_miter.sv:[0-9]*\.')
    if [ -z "$failed" ] || ! grep -qxF -f <(echo "$outputs") <(echo "$failed"); then
      echo "FAIL loose: the counterexample breaks no comparison of outputs"
      exit 1
    fi
    echo "PASS loose: with pclk as fast as clk the outputs differ, trace in $work/loose/engine_0/trace.vcd"
    exit 0
    ;;
esac
