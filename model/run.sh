#!/bin/sh
# Murphi model run

set -eu

# Arguments are the model, the build folder and NAME=VALUE constant overrides
model=$1
build=$2
shift 2
name=$(basename "$model" .m)
tag=$name
for setting in "$@"; do
  tag="$tag-$(echo "$setting" | tr '=' '_')"
done
mkdir -p "$build"
source_file="$build/$tag.m"
cp "$model" "$source_file"

# Apply constant overrides
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: .*;" "$source_file"; then
    echo "run.sh: constant $key not found in $model" >&2
    exit 2
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
done

# Generate and compile the verifier
echo "== $tag: generating verifier"
rumur --threads 2 --deadlock-detection stuck --output "$build/$tag.c" "$source_file"
cc -O2 -mcx16 -o "$build/$tag" "$build/$tag.c" -lpthread

# Check the model
echo "== $tag: checking"
log="$build/$tag.log"
start=$(date +%s)
status=0
timeout 300 "$build/$tag" >"$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "states, .* rules fired" "$log" || true
if [ "$status" -eq 124 ]; then
  echo "== $tag: FAIL, time-out after 300 s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
  grep -A2 "error trace for the error" "$log" || tail -5 "$log"
  echo "== $tag: FAIL after ${elapsed} s, trace in $log"
  exit 1
fi
echo "== $tag: PASS in ${elapsed} s"
