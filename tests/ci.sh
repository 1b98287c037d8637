#!/bin/bash
# checks of every landing; each step is counted, and the last line gives the totals
set -uo pipefail

cd "$(dirname "$0")/.."
jobs="${CI_JOBS:-12}"
threads="${CI_THREADS:-4}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# a sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL, and its exit code says so
signoff_step() {
  local block="$1"
  local checks="$2"
  local out="build/signoff/$block.ci.${checks//,/_}"
  signoff run "signoff/$block.toml" --only "$checks" -j "$jobs" --out "$out"
}

step kit make kit THREADS="$threads"
step lock signoff lock
step copy-mte_top make copy-mte_top
for config in mte_channel mte_top mte_top_base; do
  step "function-$config" signoff_step "$config" design,bench,coverage,mutants
done
step place-mte_channel make place-mte_channel THREADS="$threads"
step check-mte_channel make check-mte_channel THREADS="$threads"
step equiv-mte_channel make equiv-mte_channel THREADS="$threads" EQUIV_NETLIST=build/mte_channel/place/place.v
step early-mte_channel make early-mte_channel THREADS="$threads"
step early-mte_top make early-mte_top THREADS="$threads"

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
