#!/bin/sh
# Recovery sequencer proof, its cover and its planted failure
set -eu

out=build/link/formal
mkdir -p "$out"
cd formal/recovery

status=0
for task in prove cover broken; do
  echo "formal: $task"
  if sby -f -d "../../$out/$task" recovery.sby "$task" > "../../$out/$task.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E "summary: (successful|engine_0.*returned)|Assert failed|DONE" "../../$out/$task.log" | sed 's/^/  /' | head -4
  expected=pass
  [ "$task" = broken ] && expected=fail
  if [ "$result" != "$expected" ]; then
    echo "formal: $task ended $result, expected $expected"
    status=1
  fi
done

[ $status -eq 0 ] && echo "formal: all tasks as expected"
exit $status
