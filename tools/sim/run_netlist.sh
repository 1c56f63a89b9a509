#!/usr/bin/env bash
# One testbench run on a gate-level netlist
#
# Usage: run_netlist.sh NETLIST OUT_DIR NAME PLUSARGS...
#   BENCH_TOP, BENCH_FILES  another bench in place of the chip testbench
#   ACTIVITY_FROM_NS, ACTIVITY_TO_NS  write OUT_DIR/NAME.saif over that window,
#                           and end the run at its close
# Prints the simulator's exit, how the run ended and the log's path.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=$(readlink -f "$1")
out=$2
name=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -f "$netlist" ] || { echo "no netlist $1"; exit 2; }
mkdir -p "$out"
out=$(readlink -f "$out")

# bench files, from design.json unless given
top=${BENCH_TOP:-pwe_tb}
if [ -n "${BENCH_FILES:-}" ]; then
  bench=$BENCH_FILES
else
  bench=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))') \
    || { echo "design.json gives no bench files"; exit 2; }
fi

{
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$netlist"
  for file in $bench; do
    echo "$root/$file"
  done
} > "$out/$name.f"

# activity over the window, in the bench's picoseconds
window=()
if [ -n "${ACTIVITY_FROM_NS:-}" ]; then
  window=(--activity "$out/$name.saif" --activity-scope "$top.dut"
          --activity-from "$((ACTIVITY_FROM_NS * 1000))" -timeout "$((ACTIVITY_TO_NS * 1000))")
fi

# the simulator refuses paths through the build link, so run in the real folder
cd "$out"
echo "simulating $name on $(basename "$netlist")"
timeout "${SIM_TIMEOUT:-1800}" poppy sim --top "$top" --seed 1 +define+FUNCTIONAL -nospecify \
  --threads "${SIM_THREADS:-4}" -I"$root/tb" -f "$name.f" "${window[@]}" \
  --status "$name.status" --status-ended "$@" > "$name.log" 2>&1
status=$?
ended=$(sed -n 2p "$name.status" 2>/dev/null | cut -d' ' -f1)
echo "simulator exit $status, ended by ${ended:-nothing}, log $out/$name.log"

# A window run is cut at its close on purpose.
if [ -n "${ACTIVITY_FROM_NS:-}" ] && [ "$ended" = timeout ] && [ -s "$name.saif" ]; then
  exit 0
fi
[ $status -eq 0 ] && [ "$ended" = finish ]
