#!/usr/bin/env bash
# the checks that run on every landing; each step counts as one test
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
}

step function signoff run signoff/rxm.toml --only lock,design,bench --out build/ci/function
step place make stitch
step early make early
step floorplan make check-floorplan
step xcheck scripts/xcheck.sh

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
