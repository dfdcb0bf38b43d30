#!/usr/bin/env bash
set -u -o pipefail

# OPTIONS
variant=normal
if [ "${1:-}" = "--broken" ]; then
  variant=broken
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--broken]" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-3}
limit_seconds=300

# TOOLS
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (Debian package rumur for the model checker)" >&2
    exit 2
  fi
done

mkdir -p "$build"

# RUN ONE MODEL
# Returns 0 when the model is proved, 1 when the checker found an error and
# 2 when the model could not be checked at all.
check_model() {
  local name=$1
  local source="$here/$name.m"
  local work="$build/$name-$variant"

  if [ ! -f "$source" ]; then
    echo "model: $source missing" >&2
    return 2
  fi

  # The broken variant is the same model with its BROKEN constant set.
  if [ "$variant" = broken ]; then
    sed 's/^\(  BROKEN: \)false;/\1true;/' "$source" > "$work.m"
    if ! grep -q '^  BROKEN: true;' "$work.m"; then
      echo "model: $name has no BROKEN constant" >&2
      return 2
    fi
  else
    cp "$source" "$work.m"
  fi

  if ! rumur --threads "$threads" --pack-state off --output "$work.c" "$work.m" > "$work.generate.log" 2>&1; then
    echo "model: $name does not translate, see $work.generate.log" >&2
    return 2
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$work" "$work.c" -lpthread > "$work.compile.log" 2>&1; then
    echo "model: $name does not compile, see $work.compile.log" >&2
    return 2
  fi

  local start=$SECONDS
  timeout "$limit_seconds" "$work" > "$work.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work.log" | tail -n 1)

  if [ $status -eq 124 ]; then
    echo "model: $name ran past $limit_seconds s" >&2
    return 2
  fi
  if [ $status -eq 0 ] && grep -q 'No error found' "$work.log"; then
    echo "$name ($variant): no error, $states, ${seconds} s"
    return 0
  fi
  if grep -q 'error(s) found' "$work.log"; then
    echo "$name ($variant): error found, ${seconds} s, trace in $work.log"
    grep -E 'Assertion failed|Invariant .* failed|liveness|Deadlock' "$work.log" | head -n 3
    return 1
  fi
  echo "model: $name ended with status $status and no verdict, see $work.log" >&2
  return 2
}

# BOTH MODELS
worst=0
errors=0
for name in tracker_messages tracker_pipeline; do
  check_model "$name"
  result=$?
  if [ $result -eq 2 ]; then
    worst=2
  elif [ $result -eq 1 ]; then
    errors=$((errors + 1))
  fi
done

if [ $worst -eq 2 ]; then
  exit 2
fi

# A broken variant that passes means the model cannot see the fault it was
# built to catch, which is a failure of its own.
if [ "$variant" = broken ]; then
  if [ $errors -ne 2 ]; then
    echo "model: a broken variant passed" >&2
    exit 3
  fi
  echo "both broken variants failed, as they must"
  exit 1
fi

if [ $errors -ne 0 ]; then
  exit 1
fi
echo "both models passed"
