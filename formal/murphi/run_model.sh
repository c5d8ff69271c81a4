#!/bin/sh
# Check one Murphi model and compare the outcome with the expected one
set -eu
model="$1"
expect="$2"
build="$3"
mutation="${4:-}"
name=$(basename "$model" .m)
mkdir -p "$build"

# Apply a planted fault when a mutation is given
if [ -n "$mutation" ]; then
  name="${name}_mutant"
  sed "$mutation" "$model" > "$build/$name.m"
  if cmp -s "$model" "$build/$name.m"; then
    echo "FAIL $name: mutation did not change the model"
    exit 1
  fi
  model="$build/$name.m"
fi

echo "model $name: generating verifier"
rumur --deadlock-detection stuck "$model" --output "$build/$name.c"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

echo "model $name: checking"
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
grep -E "states, .* rules fired" "$build/$name.log" || true

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after 300 s"
  exit 1
fi
if grep -q "No error found" "$build/$name.log"; then
  result=pass
elif grep -q "error(s) found" "$build/$name.log"; then
  result=error
  grep -A2 "error trace for" "$build/$name.log" | sed -n 3p
else
  echo "FAIL $name: no verdict in $build/$name.log"
  exit 1
fi

if [ "$result" = "$expect" ]; then
  echo "ok   $name: $result as expected"
else
  echo "FAIL $name: $result, expected $expect"
  exit 1
fi
