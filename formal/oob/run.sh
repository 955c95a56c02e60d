#!/bin/sh
# Out-of-band request proof, the COMWAKE length and the planted failure
set -eu

out=build/link/formal-oob
mkdir -p "$out"
cd formal/oob

# the planted failure must break the low-time assertion and no other
low_line=$(grep -n 'assert (cominit_low >=' oob_props.sv | cut -d: -f1)

status=0
for task in prove comwake broken; do
  echo "formal: $task"
  start=$(date +%s)
  if sby -f -d "../../$out/$task" oob.sby "$task" > "../../$out/$task.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep -E "summary: (successful|engine_0.*returned)|failed assertion|DONE" "../../$out/$task.log" |
    sed 's/^.*summary: */  /; s/^SBY.*DONE/  DONE/' | head -4
  echo "  $(($(date +%s) - start)) s"

  expected=pass
  [ "$task" = broken ] && expected=fail
  if [ "$result" != "$expected" ]; then
    echo "formal: $task ended $result, expected $expected"
    status=1
  elif [ "$task" = broken ] && ! grep -q "failed assertion .* at oob_props.sv:$low_line\." "../../$out/$task.log"; then
    echo "formal: broken failed, but not on the low-time assertion at line $low_line"
    status=1
  fi
done

[ $status -eq 0 ] && echo "formal: all tasks as expected"
exit $status
