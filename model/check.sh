#!/bin/sh
# Model check run
#
# check.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the error that the run must find.

set -eu

name=$1
source=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"

# Set the run's constants in a copy of the model
cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "$name: FAIL, no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the verifier
echo "$name: generating the verifier from $source $*"
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it within the time limit
echo "$name: checking, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -n 1 \
  | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, the verifier printed no summary (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $(grep -A 2 'error trace for the error' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
  echo "$name: trace in $build/$name.log"
  exit 1
fi

found=$(grep -A 2 "error trace for the error" "$build/$name.log" || true
  grep "liveness property .* violated" "$build/$name.log" || true)
if [ "$status" -ne 0 ] && echo "$found" | grep -qF "$expect"; then
  echo "$name: PASS, found \"$expect\", $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" (exit $status)"
echo "$name: log in $build/$name.log"
exit 1
