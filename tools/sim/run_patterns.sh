#!/usr/bin/env bash
# Stuck-at pattern bench on a gate-level netlist

set -u -o pipefail

[ $# -ge 4 ] || { echo "usage: run_patterns.sh NETLIST OUT_DIR NAME INCLUDE_DIR PLUSARGS..."; exit 2; }
netlist=$1
out=$2
name=$3
include=$(readlink -f "$4")
shift 4
[ -f "$include/pattern_sizes.svh" ] || { echo "no generated bench files in $include"; exit 2; }

# Cap the code-building threads too. Beside its simulating threads, poppy
# builds code on up to 14 more while the run goes on, which took 2.5 cores
# for --threads 1; with --build-threads 1 a run takes two cores and is as fast.
threads=${SIM_THREADS:-2}
[ "$threads" -gt 2 ] && threads=2

BENCH_TOP=pattern_tb BENCH_FILES=atpg/pattern_tb.sv SIM_THREADS=$threads \
  "$(dirname "$0")/run_netlist.sh" "$netlist" "$out" "$name" -I"$include" --build-threads "$threads" "$@"
status=$?

# After an internal fault (seen on SIGSEGV) poppy starts the run anew and only
# notes it in the log, then ends normally. Such a run counts as a crash.
if grep -q '^poppy: note: starting anew' "$out/$name.log" 2>/dev/null; then
  echo "poppy restarted the run after an internal fault, see $out/$name.log"
  exit 3
fi
exit $status
