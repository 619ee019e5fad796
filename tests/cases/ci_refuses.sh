#!/usr/bin/env bash
# The lanes of tests/ci.sh, run in a scratch copy with stand-ins for make, signoff and python3, must end
# failed in two cases: a step fails (the steps that need it then fail without running), and a lane dies
# before its steps give a verdict.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/tests" "$work/bin"
cp "$root/tests/ci.sh" "$work/tests/ci.sh"
printf '#!/bin/bash\nexit 0\n' > "$work/bin/python3"
status=0

# case 1: placement fails
printf '#!/bin/bash\nfor a in "$@"; do [ "$a" = place ] && exit 1; done\nexit 0\n' > "$work/bin/make"
printf '#!/bin/bash\nexit 0\n' > "$work/bin/signoff"
chmod +x "$work"/bin/*
PATH="$work/bin:$PATH" timeout 300 bash "$work/tests/ci.sh" > "$work/case1.txt" 2>&1
code=$?
if [ "$code" -ne 1 ] || ! grep -q "^FAIL flow " "$work/case1.txt" \
    || ! grep -q "^not run: flow did not pass" "$work/build/ci/route.log" \
    || ! grep -q "^not run: route did not pass" "$work/build/ci/final.log"; then
  cat "$work/case1.txt"
  echo "MISS: a failed placement did not fail CI with the steps after it unrun (exit $code)"
  status=1
else
  echo "case 1: a failed placement failed CI (exit 1), and routing and the final stage were not run"
fi

# case 2: the function lane dies while its run is on
printf '#!/bin/bash\nexit 0\n' > "$work/bin/make"
printf '#!/bin/bash\ncase "$*" in *ci_function*) kill -9 "$(ps -o ppid= -p "$PPID" | tr -d " ")";; esac\nexit 0\n' > "$work/bin/signoff"
PATH="$work/bin:$PATH" timeout 300 bash "$work/tests/ci.sh" > "$work/case2.txt" 2>&1
code=$?
if [ "$code" -ne 1 ] || ! grep -q "steps gave a verdict, where" "$work/case2.txt"; then
  cat "$work/case2.txt"
  echo "MISS: a lane that died without a verdict did not fail CI (exit $code)"
  status=1
else
  echo "case 2: a lane that died without a verdict failed CI (exit 1): $(grep 'steps gave a verdict' "$work/case2.txt")"
fi
exit $status
