#!/bin/bash
# Top-level scenario runner
set -u

if [ $# -lt 4 ]; then
  echo "usage: run.sh <build directory> <jobs> <seed> <scenario>[:<plusargs>] ..."
  exit 1
fi

build=$1
jobs=$2
seed=$3
shift 3

binary=$build/Vtb_top
logs=$build/logs
mkdir -p "$logs"
if [ ! -x "$binary" ]; then
  echo "run.sh: $binary is missing"
  exit 1
fi

# run one scenario, its log in the build directory
run_one() {
  local entry=$1
  local name=${entry%%:*}
  local extra=""
  [ "$name" != "$entry" ] && extra=${entry#*:}
  extra=${extra//:/ }
  local log=$logs/$name.log
  local start=$SECONDS
  "$binary" +scenario="$name" +seed="$seed" $extra > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && grep -q ' 0 failed$' <<< "$summary"; then
    echo "PASS $name ($summary, $((SECONDS - start)) s)"
  else
    echo "FAIL $name (${summary:-no summary}, exit $status, $((SECONDS - start)) s), log $log"
    grep -m 5 '^FAIL' "$log" | sed 's/^/    /'
  fi
}
export -f run_one
export binary logs seed

echo "running $# scenarios on $jobs processes, seed $seed"
# Progress goes to stderr through its open descriptor, because reopening
# /dev/stderr would truncate a log file that holds both streams.
results=$(printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee >(cat >&2))
passed=$(grep -c '^PASS' <<< "$results")
failed=$(( $# - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
