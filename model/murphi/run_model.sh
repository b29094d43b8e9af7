#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 MODEL BUILD_DIR NAME pass|EXPECTED_ERROR [CONSTANT=VALUE ...]" >&2
  exit 2
fi

model=$1
build=$2
name=$3
expected=$4
shift 4

time_limit=${MODEL_TIME_LIMIT:-300}
source_file=$build/$name.m
log=$build/$name.log
mkdir -p "$build"

# constant changes
cp "$model" "$source_file"
for change in "$@"; do
  constant=${change%%=*}
  value=${change#*=}
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
  if ! grep -q "^  $constant: $value;" "$source_file"; then
    echo "$name: constant $constant not found in $model" >&2
    exit 1
  fi
done

rumur --threads 1 --deadlock-detection stuck --output "$build/$name.c" "$source_file"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$time_limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: no result within $time_limit s" >&2
  exit 1
fi
if ! grep -q "State Space Explored" "$log"; then
  echo "$name: verifier ended without a summary, see $log" >&2
  exit 1
fi
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log" | tail -n 1)

if [ "$expected" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "$name: error found, see $log" >&2
    exit 1
  fi
  result="no error"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expected" "$log"; then
    echo "$name: expected error \"$expected\" not reported, see $log" >&2
    exit 1
  fi
  result="fails as expected: $expected"
fi

printf '%-34s %10s states %5s s  %s\n' "$name" "$states" "$seconds" "$result" | tee "$build/$name.result"
