#!/bin/sh
# Run one Murphi model with rumur
#
# usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...]

set -eu

model=$1
name=$2
shift 2

build=${MODEL_DIR:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
source=$build/$name.m
log=$build/$name.log

# Check the tools
for tool in rumur "${CC:-cc}" timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build"

# Set the run's constants in a copy of the model
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*/  $constant: $value;/" "$source"
done

# Replace the line FAULT_FROM with FAULT_TO, which must then fail with EXPECT
if [ -n "${FAULT_FROM:-}" ]; then
  awk -v from="$FAULT_FROM" -v to="$FAULT_TO" '
    $0 == from { print to; hits++; next }
    { print }
    END { exit hits == 1 ? 0 : 1 }
  ' "$source" > "$source.fault" || {
    echo "$name: FAIL, the line to replace is not in $model exactly once"
    exit 1
  }
  mv "$source.fault" "$source"
fi

# Generate and compile the verifier
echo "$name: generating verifier ($threads threads)"
rumur --threads "$threads" --colour off --deadlock-detection stuttering \
  --output "$build/$name.c" "$source"
"${CC:-cc}" -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it against the time limit
echo "$name: checking (limit ${limit} s, log in $log)"
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in .*/\1/p' "$log" | tail -n 1)
reason=$(awk '/error trace for the error:/ { getline; getline; sub(/^[[:space:]]*/, ""); print; exit }' "$log")
if [ -z "$reason" ]; then
  reason=$(sed -n 's/^[[:space:]]*\(cover .* not hit\)$/\1/p' "$log" | head -n 1)
fi

# Report the verdict
if [ -n "${EXPECT:-}" ]; then
  if [ "$status" -eq 1 ] && grep -qF -- "$EXPECT" "$log"; then
    echo "$name: PASS, the bad rule fails as expected ($reason), ${explored:-no count}, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, the bad rule was not caught (exit $status, ${reason:-no error})"
  exit 1
fi
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$explored" ]; then
  echo "$name: FAIL (exit $status, ${reason:-unparsed output}), ${explored:-no count}, $seconds s"
  exit 1
fi
echo "$name: PASS, $explored, $seconds s"
