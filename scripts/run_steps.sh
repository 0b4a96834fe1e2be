#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_steps.sh : run make targets in turn and count the results
# ---------------------------------------------------------------------------
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  start=$(date +%s)
  echo "=== ${target}"
  if make --no-print-directory "${target}"; then
    passed=$((passed + 1))
    echo "=== ${target}: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("${target}")
    echo "=== ${target}: FAIL ($(( $(date +%s) - start )) s)"
  fi
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
