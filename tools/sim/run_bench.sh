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

# Build once, as the sign-off bench does. Verilator writes the C++, and the
# files that hold a function of more than 10,000 lines, the bench's long
# initial blocks that run once, are compiled at -O0 and without the
# precompiled header (which is made at -Os): at the default -Os each takes
# about ten minutes, at -O0 under a minute. The rest stays at -Os.
build_failed() {
  grep -E '^%Error|error:' "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}
mkdir -p "$build"
echo "building the bench in $build"
verilator --cc --exe --main --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module pwe_tb $include_flags ${SIM_VFLAGS:-} --Mdir "$build" \
  $models $rtl_files $bench_files > "$build/build.log" 2>&1 || build_failed
long_objects=$(awk 'FNR == 1 || /^[A-Za-z].*\) \{$/ { lines = 0 }
                    ++lines > 10000 { print FILENAME; nextfile }' "$build"/*.cpp |
               sed 's|.*/||; s|\.cpp$|.o|' | tr '\n' ' ')
make_args=(-C "$build" -f Vpwe_tb.mk -j 4)
if [ -n "$long_objects" ]; then
  echo "compiled at -O0: $long_objects"
  make_args+=("--eval=${long_objects% }: OPT_FAST = -O0"
              "--eval=${long_objects% }: VK_PCH_I_FAST =")
fi
make "${make_args[@]}" >> "$build/build.log" 2>&1 || build_failed
[ -x "$build/Vpwe_tb" ] || build_failed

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
