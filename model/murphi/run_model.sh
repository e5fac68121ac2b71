#!/bin/sh
set -u

mode=$1
model=$2
out=$3
message=${4:-}
threads=${THREADS:-2}
limit=${TIMEOUT:-300}
name=$(basename "$out")

fail() {
  echo "$name: FAIL, $1"
  exit 1
}

# BUILD
rumur --threads "$threads" --deadlock-detection stuttering --output "$out.c" "$model" > "$out.rumur.log" 2>&1 \
  || { cat "$out.rumur.log"; fail "rumur could not translate $model"; }
cc -O2 -mcx16 -o "$out" "$out.c" -lpthread > "$out.cc.log" 2>&1 \
  || { cat "$out.cc.log"; fail "the generated verifier did not compile"; }

# RUN
start=$(date +%s)
timeout "$limit" "$out" > "$out.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  fail "no result within $limit s"
fi
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired in .*/\1/p' "$out.log" | tail -n 1)
[ -n "$states" ] || fail "exit status $status without a state count, see $out.log"

# VERDICT
# A clean pass ends with the status block of rumur and nothing else.
if [ "$mode" = pass ]; then
  [ "$status" -eq 0 ] || fail "exit status $status, see $out.log"
  tail -n 7 "$out.log" | tr -d '\t' | grep -v '^$' > "$out.tail"
  printf '%s\n' 'Status:' 'No error found.' 'State Space Explored:' > "$out.expected"
  sed -n '1,3p' "$out.tail" | cmp -s - "$out.expected" || fail "the run did not end in a clean pass, see $out.log"
  [ "$(wc -l < "$out.tail")" -eq 4 ] || fail "unexpected lines at the end of $out.log"
  if grep -i -e 'not hit' -e 'error' -e 'warning' -e 'failed' "$out.log" \
       | grep -v -x '[[:space:]]*No error found\.' | grep -q .; then
    fail "the log reports a failure or a cover that was never reached, see $out.log"
  fi
  echo "$name: pass, $states states in $seconds s"
  exit 0
fi

[ "$status" -ne 0 ] || fail "no counterexample found, the rule change went unnoticed"
grep -A 2 'error trace for the error' "$out.log" | grep -q -F -- "$message" \
  || fail "exit status $status but not the expected error: $message"
echo "$name: counterexample as expected ($message), $states states in $seconds s"
