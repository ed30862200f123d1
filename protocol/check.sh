#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check.sh    Build and run one model configuration
# ----------------------------------------------------------------------
#
# check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", "fail:TEXT" for a run that must stop on an error
# whose message holds TEXT, or "period:PATTERN" for a rate trace whose
# grant pattern (G granted, - refused) must end in four periods of
# PATTERN, taken from any phase.

set -u -o pipefail

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_DIR:-build/protocol}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"
log=$out/$name.log

report() {
  echo "$*" | tee -a "$out/summary.txt"
}

fail() {
  report "$(printf '%-28s FAIL ' "$name")$*"
  exit 1
}

for tool in rumur cc timeout bc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$model" ] || fail "$model not found"

# Configuration
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -E -i "s/^(  $constant +: )[^;]+;/\1$value;/" "$out/$name.m"
  grep -Eq "^  $constant +: $value;" "$out/$name.m" \
    || fail "constant $constant not found"
done

# Verifier
trace=diff
case $expect in
  period:*) trace=full ;;
esac
rumur --quiet --colour off --threads "$threads" --counterexample-trace $trace \
  "$out/$name.m" --output "$out/$name.c" > "$log" 2>&1 \
  || fail "rumur rejected the model, see $log"
cc -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread >> "$log" 2>&1 \
  || fail "verifier did not compile, see $log"

start=$(date +%s.%N)
timeout "$limit" "$out/$name" >> "$log" 2>&1 < /dev/null
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
[ $status -eq 124 ] && fail "cut after $limit s"

explored=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 \
  | awk '{print $1}')
[ -n "$explored" ] || fail "no state count in $log"
error=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
liveness=$(grep -m1 'liveness property' "$log" | sed 's/^[[:space:]]*//')
summary=$(printf '%-28s %10s states %8.1f s' "$name" "$explored" "$seconds")

case $expect in
  pass)
    [ $status -eq 0 ] && grep -q 'No error found' "$log" \
      || fail "expected no error, got: ${error:-${liveness:-exit $status}}"
    report "$summary  pass"
    ;;
  fail:*)
    text=${expect#fail:}
    [ $status -ne 0 ] || fail "expected an error holding '$text', none found"
    grep -qF -- "$text" <<< "$error$liveness" \
      || fail "expected '$text', got: ${error:-${liveness:-exit $status}}"
    report "$summary  fails as expected: $text"
    ;;
  period:*)
    period=${expect#period:}
    grep -q 'invariant "rate trace ends" failed' <<< "$error" \
      || fail "rate trace stopped early: ${error:-exit $status}"
    pattern=$(grep 'pipe\[1\]\.granted:' "$log" | sed 's/.*://' \
      | sed 's/true/G/; s/false/-/' | tr -d '\n')
    length=${#period}
    tail=${pattern: -$(( length * 4 ))}
    [ ${#tail} -eq $(( length * 4 )) ] \
      && [ "${tail:0:$(( length * 3 ))}" = "${tail:$length}" ] \
      && [[ $tail == *"$period"* ]] \
      || fail "grant pattern $pattern does not settle to $period"
    report "$summary  grants $pattern"
    ;;
  *)
    fail "unknown expectation $expect"
    ;;
esac
