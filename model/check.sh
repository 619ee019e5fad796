#!/bin/sh
# usage: check.sh BUILD NAME MODEL EXPECT [SED-EXPRESSION...]
# EXPECT is "pass" or a message the run must report
set -u
build=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"
# a substitution that matched nothing would leave the rule in place
for expression in "$@"; do
  cp "$source" "$source.before"
  sed -i "$expression" "$source"
  if cmp -s "$source" "$source.before"; then
    echo "$name: FAIL (no line matched $expression)"
    exit 1
  fi
done
rm -f "$source.before"

deadlock=stuck
case $model in
  *pipeline.m) deadlock=stuttering ;;
esac

rumur --quiet --threads "${THREADS:-4}" --deadlock-detection $deadlock --pack-state off \
  --output "$build/$name.c" "$source" || { echo "$name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL (compile)"; exit 1; }

start=$(date +%s)
timeout "${LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after $seconds s)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $summary, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
  echo "$name: counterexample as expected ($expect), $summary, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $build/$name.log"
exit 1
