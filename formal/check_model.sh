#!/usr/bin/env bash
# usage: check_model.sh MODEL NAME EXPECT [NAME=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) of the error that the run must report.
set -u
model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-../build/formal}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

# constants of this case
source_file=$build/$name.m
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$source_file" || { echo "$name: FAIL (no constant $constant)"; exit 1; }
  sed -i "s/^  $constant: [a-z]*;/  $constant: $value;/" "$source_file"
done

rumur --threads "$threads" --deadlock-detection stuttering --colour off \
  --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1 \
  || { echo "$name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "$name: FAIL (cc)"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | awk '{print $1" states"}')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL (time-out after ${limit} s)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass ($states, $seconds s)"
    exit 0
  fi
  echo "$name: FAIL ($(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//'))"
  exit 1
fi

# A replayed counterexample must fail with its own error.
if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$build/$name.log" | grep -qE "$expect"; then
  echo "$name: counterexample found as expected ($states, $seconds s)"
  exit 0
fi
echo "$name: FAIL (expected \"$expect\", got status $status)"
exit 1
