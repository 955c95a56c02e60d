#!/bin/bash
# Known-miss wrapper for CI checks
#
# Runs a check. A check that fails passes CI only while its name is listed
# in tests/known_misses.txt with a reason; a listed check that now passes
# fails CI, so the list is kept true.
# Usage: known_miss.sh NAME COMMAND...

name=$1
shift
list=tests/known_misses.txt

listed=no
if grep -q "^$name[[:space:]]" "$list"; then
  listed=yes
fi

results=${CHECK_RESULTS:-/dev/null}

echo "check: $name: $*"
if "$@"; then
  if [ "$listed" = yes ]; then
    echo "check: FAIL: $name passes but is listed in $list; remove it from the list"
    exit 1
  fi
  echo "check: $name passed"
  echo "pass $name" >> "$results"
  exit 0
fi

if [ "$listed" = yes ]; then
  echo "check: $name failed, a listed miss: $(grep "^$name[[:space:]]" "$list" | cut -f2-)"
  echo "miss $name" >> "$results"
  exit 0
fi
echo "check: FAIL: $name failed and is not a listed miss"
exit 1
