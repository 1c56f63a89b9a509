#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset
#
# Usage: xcheck.sh [CORE_FILE]   CORE_FILE replaces rtl/pwe_core.sv

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work="$root/${SIM_BUILD:-build/sim}/xcheck"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

core=${1:-}
files=""
for file in $(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))'); do
  case "$file" in
    */pwe_core*.sv) [ -n "$core" ] && file=$core ;;
  esac
  files="$files $root/$file"
done
bench=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))')
for file in $bench; do
  files="$files $root/$file"
done

# the simulator refuses paths through the build link, so run in its real folder
cd "$(readlink -f "$work")"
echo "four-state run of +test=xcheck${core:+ with $core} in $work"
poppy sim --top pwe_tb --seed 1 +define+FUNCTIONAL -I"$root/tb" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $files +test=xcheck +period_ns=8.695 > xcheck.log 2>&1
status=$?

unknown=$(grep -c 'control output unknown' xcheck.log)
grep -m 5 -E 'ERROR' xcheck.log
if [ $status -eq 0 ] && [ "$unknown" -eq 0 ] && grep -qx 'BENCH PASS' xcheck.log; then
  echo "XCHECK PASS"
  exit 0
fi
echo "XCHECK FAIL: $unknown unknown-output reports, simulator exit $status, log $work/xcheck.log"
exit 1
