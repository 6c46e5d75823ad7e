#!/usr/bin/env bash
# ===========================================================================
# run.sh - build and check the Murphi protocol models
# ===========================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."
model_dir=model/murphi
out_dir=build/murphi
threads=2

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (apt-get install rumur)" >&2
  exit 2
fi
mkdir -p "$out_dir"
failed=0

# Write a configuration: the model with some constants changed
configure() {
  local name=$1
  local model=$2
  shift 2
  cp "$model_dir/$model.m" "$out_dir/$name.m"
  local setting
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    sed -i -E "s/^(  $constant +: ).*;/\1$value;/" "$out_dir/$name.m"
    grep -Eq "^  $constant +: $value;" "$out_dir/$name.m"
  done
}

# Build one configuration and run it under the five-minute limit
check() {
  local name=$1
  rumur --quiet --threads "$threads" --colour off --deadlock-detection stuck \
    --output "$out_dir/$name.c" "$out_dir/$name.m" || return 3
  gcc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread || return 3
  local start=$SECONDS
  local status=0
  timeout 300 "$out_dir/$name" >"$out_dir/$name.log" 2>&1 || status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out_dir/$name.log" | tail -1 || true)
  printf '%-28s exit %3d %4d s  %s\n' "$name" "$status" "$((SECONDS - start))" "$states"
  return "$status"
}

expect_pass() {
  configure "$@"
  check "$1" || failed=1
}

# A failing configuration must fail with its own message, which shows that
# the rule it drops is needed and that the check is not vacuous.
expect_failure() {
  local message=$1
  shift
  configure "$@"
  if check "$1"; then
    echo "run.sh: $1 passed, expected: $message" >&2
    failed=1
  elif ! grep -Eq "$message" "$out_dir/$1.log"; then
    echo "run.sh: $1 failed without: $message" >&2
    failed=1
  fi
}

# Configurations that must pass
expect_pass messages      tmu_messages
expect_pass pipeline      tmu_pipeline
expect_pass two_sets      tmu_pipeline SETS=2 TAGS=2 PASS_LINES=1
expect_pass respin        tmu_pipeline RESPIN_THRESHOLD=1
expect_pass literal_older tmu_pipeline OLDER_BEFORE_PASS=false

# Configurations that must fail
expect_failure "fill of another line written into an entry" \
  stale_fill tmu_messages STALE_FILL_AFTER_SWEEP=true
expect_failure "credit returned above the maximum" \
  stale_credit tmu_messages STALE_CREDIT=true
expect_failure "bank read returns another line" \
  no_exclusion tmu_pipeline SAME_PASS_EXCLUSION=false DRAIN_CHECK=false
expect_failure "one request per line in flight|bank read returns another line" \
  no_forwarding tmu_pipeline FORWARD_ALLOCATION=false DRAIN_CHECK=false
expect_failure "bank read returns another line" \
  no_read_forwarding tmu_pipeline FORWARD_READ=false DRAIN_CHECK=false
expect_failure "pending work did not finish" \
  no_head_literal tmu_pipeline HEAD_EXCEPTION=false OLDER_BEFORE_PASS=false
expect_failure "pending work did not finish" \
  two_sets_no_head tmu_pipeline SETS=2 TAGS=2 PASS_LINES=1 HEAD_EXCEPTION=false
expect_failure "pending work did not finish" \
  distance_no_head tmu_pipeline SETS=2 TAGS=2 PASS_LINES=1 HEAD_EXCEPTION=false \
  WINDOW_COMPLETION=false

exit "$failed"
