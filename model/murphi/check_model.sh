#!/bin/bash
# Murphi model run and verdict

set -u -o pipefail

BUILD=${MURPHI_BUILD:-build/model}
THREADS=${MURPHI_THREADS:-2}
LIMIT=${MURPHI_LIMIT:-300}
HERE=$(dirname "$0")

fail() {
  echo "model $NAME: FAIL, $*"
  exit 1
}

# arguments
NAME=${1:-}
MODEL=${2:-}
[ -n "$NAME" ] && [ -n "$MODEL" ] || { echo "check_model.sh NAME MODEL [--set C=V] [--expect TEXT] [--max-errors N] [--cycle GHOST]"; exit 1; }
shift 2
SETS=()
EXPECTS=()
MAX_ERRORS=1
CYCLE=""
while [ $# -gt 0 ]; do
  case $1 in
    --set) SETS+=("$2"); shift 2 ;;
    --expect) EXPECTS+=("$2"); shift 2 ;;
    --max-errors) MAX_ERRORS=$2; shift 2 ;;
    --cycle) CYCLE=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done

# check the tools
for tool in rumur cc timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found (apt package rumur, gcc, coreutils, python3)"
done
[ -f "$MODEL" ] || fail "no model $MODEL"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# apply the constants
SOURCE=$BUILD/$NAME.m
cp "$MODEL" "$SOURCE" || fail "cannot write $SOURCE"
for set in "${SETS[@]}"; do
  const=${set%%=*}
  value=${set#*=}
  count=$(grep -c "^  $const : [A-Z0-9_]*;" "$SOURCE")
  [ "$count" = 1 ] || fail "constant $const found $count times in $MODEL"
  sed -i -E "s/^(  $const :) [A-Z0-9_]*;/\1 $value;/" "$SOURCE"
done
echo "model $NAME: generating from $MODEL ${SETS[*]:-}"

# generate and compile the verifier
TRACE=diff
[ -n "$CYCLE" ] && TRACE=full
rumur --quiet --deadlock-detection off --threads "$THREADS" \
      --max-errors "$MAX_ERRORS" --counterexample-trace "$TRACE" \
      --output "$BUILD/$NAME.c" "$SOURCE" || fail "rumur rejected $SOURCE"
cc -O2 -mcx16 -o "$BUILD/$NAME" "$BUILD/$NAME.c" -lpthread || fail "cc failed on $BUILD/$NAME.c"

# run it
LOG=$BUILD/$NAME.log
echo "model $NAME: running, at most $LIMIT s"
timeout "$LIMIT" "$BUILD/$NAME" > "$LOG" 2>&1
status=$?
[ $status = 124 ] && fail "still running after $LIMIT s, cut the model down"

states=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$LOG" | tail -1 | sed -E 's/^\s*//')
[ -n "$states" ] || fail "no state count in $LOG (exit status $status)"
unhit=$(grep -c 'not hit' "$LOG")

# verdict
if [ ${#EXPECTS[@]} = 0 ]; then
  grep -q 'No error found' "$LOG" || fail "errors found, see $LOG"
  [ "$unhit" = 0 ] || fail "$unhit cover(s) not hit, see $LOG"
  echo "model $NAME: pass, $states"
else
  grep -qE '[0-9]+ error\(s\) found' "$LOG" || fail "no error found, expected ${EXPECTS[*]}"
  for text in "${EXPECTS[@]}"; do
    grep -qF "$text" "$LOG" || fail "expected \"$text\", see $LOG"
  done
  first=$(awk '/error trace for the error:/ { found = 1; next }
               found && NF { print; exit }
               /liveness property .* violated/ { print; exit }' "$LOG" \
          | sed -E 's/^\s+//; s/^Assertion failed: [^ ]+: //; s/:$//')
  echo "model $NAME: fails as expected ($first), $states"
fi

if [ -n "$CYCLE" ]; then
  python3 "$HERE/find_cycle.py" "$LOG" "$CYCLE" || fail "no repeated state in the counterexample"
fi
exit 0
