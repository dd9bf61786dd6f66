#!/usr/bin/env bash
# Landing steps of edec, counted

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# run one step, log it, count it
step() {
  name=$1
  shift
  echo "ci: step $name: $*"
  start=$(date +%s)
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
}

# model and generated files
step tables python3 model/gen_tables.py --check
step cases python3 model/make_cases.py --check
step model python3 model/check.py

# the release's sources: the frozen RTL and bench with the status count and error clear patches
step eco_source make error-clear-source

# sign-off of the function: lock, design, bench
step signoff_function signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the same bench in four states
step bench_four_state make bench-four-state

# formal checks of the surviving mutants, and the ring-full proof beside them
step formal make -j4 formal-mutants formal-ring

# flow through global placement, with its checks, equivalence and early sign-off
step flow make ci-flow

# the same for the compact derivative, from release 1.3's RTL
step compact_flow make compact-ci-flow

# the speed grade: its patched sources, the mutant proofs on them, their bench, the port trace against
# release 1.3 and its flow
step speed_grade_source make speed-grade-source
step formal_fast make -j2 formal-mutants-fast
step speed_grade_function signoff run signoff/edec_fast.toml --only design,bench,coverage --out build/signoff/ci_fast
step port_trace make port-trace-fast
step fast_flow make fast-ci-flow

# the single-port derivative: its patched sources, their bench with its mutants, the checks' failing
# demonstrations and its flow
step single_port_source make single-port-source
step single_port_function signoff run signoff/edec_sp.toml --only design,bench,coverage,mutants --out build/signoff/ci_sp
step single_port_demos make single-port-demos
step sp_flow make sp-ci-flow

if [ -n "$failures" ]; then
  echo "ci: failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
