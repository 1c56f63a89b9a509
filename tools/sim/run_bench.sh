#!/usr/bin/env bash
# Chip testbench runs in Verilator

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SIM_BUILD:-build/sim}/verilator
period=${SIM_PERIOD_NS:-8.695}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# pick the design files, the bench files and the runs from design.json
read_json() {
  python3 - "$1" <<'PY'
import json, os, sys
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
bench = design.get("bench") or {}
key = sys.argv[1]
if key == "files":
    print(" ".join(design["files"]))
elif key == "bench_files":
    print(" ".join(bench["files"]))
elif key == "inc":
    print(" ".join(bench.get("inc") or []))
elif key == "runs":
    for entry in bench["plusargs"]:
        print(entry)
PY
}

if [ -n "${SIM_RUNS:-}" ]; then
  mapfile -t runs <<< "$SIM_RUNS"
else
  mapfile -t runs < <(read_json runs) || { echo "design.json gives no bench runs"; echo "0 passed, 1 failed"; exit 1; }
fi
rtl_files=${SIM_RTL:-$(read_json files)} || { echo "design.json gives no design files"; exit 1; }
bench_files=${SIM_BENCH:-$(read_json bench_files)} || { echo "design.json gives no bench files"; exit 1; }
# include folders of the bench: those that design.json names, else the
# folder of its first file, so that a patched copy includes its own files
bench_inc=${SIM_INC:-$(read_json inc)} || { echo "design.json gives no include list"; exit 1; }
if [ -z "$bench_inc" ]; then
  bench_inc=$(dirname "${bench_files%% *}")
fi
include_flags=""
for folder in $bench_inc; do
  include_flags="$include_flags -I$folder"
done

# kit models for the cells inside the wrappers
models="$kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# build once, as the sign-off bench does
mkdir -p "$build"
echo "building the bench in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     --x-initial unique --x-assign unique --timescale 1ns/1ps \
     -DFUNCTIONAL --top-module pwe_tb $include_flags ${SIM_VFLAGS:-} --Mdir "$build" \
     $models $rtl_files $bench_files > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# one run per plusargs entry, from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  [ -z "$entry" ] && continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,+' '_._').log"
  start=$(date +%s.%N)
  timeout "${SIM_TIMEOUT:-300}" "$build/Vpwe_tb" +verilator+seed+1 $entry +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-44s %s  %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -E '^FIGURE' "$log" | sed 's/^/    /'
  [ $verdict = FAIL ] && grep -m 5 -E 'ERROR' "$log" | sed 's/^/    /'
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
