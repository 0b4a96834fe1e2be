#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_steps.sh : run make targets side by side and count the results
# ---------------------------------------------------------------------------
# Usage: run_steps.sh [--jobs N] [--logs DIR] STEP...
#
# A step is a make target, or TARGET:FIRST for a target that starts only
# after the step FIRST has ended, so that both do not build a shared
# prerequisite at once. FIRST may name several steps joined by '+'. A step whose name is a row of signoff/pending is an
# open item: its failure is printed and counted as a listed miss, and does
# not fail the run.
set -u

jobs=1
logs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs) jobs="$2"; shift 2 ;;
    --logs) logs="$2"; shift 2 ;;
    *) break ;;
  esac
done

pending=signoff/pending
passed=0
failed=0
listed=0
failures=()
misses=()

# Step table
targets=()
firsts=()
for step in "$@"; do
  targets+=("${step%%:*}")
  if [[ "${step}" == *:* ]]; then
    firsts+=("${step#*:}")
  else
    firsts+=("")
  fi
done

for first in "${firsts[@]}"; do
  for name in ${first//+/ }; do
    if [[ ! " ${targets[*]} " == *" ${name} "* ]]; then
      echo "run_steps.sh: ${name} is not a step of this run"
      exit 2
    fi
  done
done

if [ -z "${logs}" ]; then
  logs=$(mktemp -d)
fi
mkdir -p "${logs}"

# Scheduling
declare -A state
declare -A pid_of
declare -A start_of
for target in "${targets[@]}"; do
  state[${target}]=waiting
done

report() {
  local target="$1"
  local status="$2"
  local seconds=$(( $(date +%s) - ${start_of[${target}]} ))
  echo "=== ${target}"
  cat "${logs}/${target}.log"
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${target}: pass (${seconds} s)"
  elif [ -f "${pending}" ] && grep -q "^${target}[[:space:]]" "${pending}"; then
    listed=$((listed + 1))
    misses+=("${target}")
    echo "=== ${target}: FAIL, listed in ${pending} (${seconds} s)"
    grep "^${target}[[:space:]]" "${pending}"
  else
    failed=$((failed + 1))
    failures+=("${target}")
    echo "=== ${target}: FAIL (${seconds} s)"
  fi
}

while :; do
  running=0
  remaining=0
  for target in "${targets[@]}"; do
    case "${state[${target}]}" in
      running) running=$((running + 1)) ;;
      waiting) remaining=$((remaining + 1)) ;;
    esac
  done
  [ "${running}" -eq 0 ] && [ "${remaining}" -eq 0 ] && break

  # Start what is free to start
  for index in "${!targets[@]}"; do
    target="${targets[${index}]}"
    first="${firsts[${index}]}"
    [ "${state[${target}]}" = waiting ] || continue
    [ "${running}" -lt "${jobs}" ] || break
    ready=1
    for name in ${first//+/ }; do
      [ "${state[${name}]}" = ended ] || ready=0
    done
    [ "${ready}" -eq 1 ] || continue
    start_of[${target}]=$(date +%s)
    make --no-print-directory "${target}" > "${logs}/${target}.log" 2>&1 &
    pid_of[${target}]=$!
    state[${target}]=running
    running=$((running + 1))
    echo "--- ${target}: started"
  done

  # Collect what has ended
  sleep 2
  for target in "${targets[@]}"; do
    [ "${state[${target}]}" = running ] || continue
    if ! kill -0 "${pid_of[${target}]}" 2>/dev/null; then
      wait "${pid_of[${target}]}"
      status=$?
      state[${target}]=ended
      report "${target}" "${status}"
    fi
  done
done

if [ "${listed}" -gt 0 ]; then
  echo "listed misses: ${misses[*]}"
fi
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed, ${listed} listed misses"
[ "${failed}" -eq 0 ]
