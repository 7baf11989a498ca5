#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
}

step model make --no-print-directory model-check
step function make --no-print-directory signoff-function THREADS=$threads
step lanes make --no-print-directory lanes
step flow make --no-print-directory ci-flow THREADS=$threads
step early make --no-print-directory signoff-early THREADS=$threads
step fourstate make --no-print-directory fourstate

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
