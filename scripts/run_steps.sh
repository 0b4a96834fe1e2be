#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_steps.sh : run make targets in turn and count the results
# ---------------------------------------------------------------------------
# A step whose name is a row of signoff/pending is an open item: its failure
# is printed and counted as a listed miss, and does not fail the run.
set -u

pending=signoff/pending
passed=0
failed=0
listed=0
failures=()
misses=()

for target in "$@"; do
  start=$(date +%s)
  echo "=== ${target}"
  if make --no-print-directory "${target}"; then
    passed=$((passed + 1))
    echo "=== ${target}: pass ($(( $(date +%s) - start )) s)"
  elif [ -f "${pending}" ] && grep -q "^${target}[[:space:]]" "${pending}"; then
    listed=$((listed + 1))
    misses+=("${target}")
    echo "=== ${target}: FAIL, listed in ${pending} ($(( $(date +%s) - start )) s)"
    grep "^${target}[[:space:]]" "${pending}"
  else
    failed=$((failed + 1))
    failures+=("${target}")
    echo "=== ${target}: FAIL ($(( $(date +%s) - start )) s)"
  fi
done

if [ "${listed}" -gt 0 ]; then
  echo "listed misses: ${misses[*]}"
fi
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed, ${listed} listed misses"
[ "${failed}" -eq 0 ]
