#!/usr/bin/env bash
# Model check run
#
#   check_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or text that the first error must contain. With
# MODEL_ANY_ERROR=1 the run goes on past the first error and any error may
# match, which shows a check that a shorter failure would hide.
set -euo pipefail

model=$1
name=$2
expect=$3
shift 3

work=${PROTOCOL_BUILD:-build/protocol}/$name
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
any_error=${MODEL_ANY_ERROR:-0}
mkdir -p "$work"

# Set the constants for this run
cp "$model" "$work/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : " "$work/$name.m"; then
        echo "$name: FAIL, no constant $constant in $model" >&2
        exit 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$work/$name.m"
done

# Generate and compile the verifier
command -v rumur >/dev/null || { echo "$name: FAIL, rumur is not installed" >&2; exit 1; }
options=(--threads "$threads" --deadlock-detection stuck --colour off)
if [ "$any_error" = 1 ]; then
    options+=(--max-errors 100000 --counterexample-trace off)
else
    options+=(--counterexample-trace diff)
fi
rumur "${options[@]}" --output "$work/$name.c" "$work/$name.m"
gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

# Run it
echo "$name: checking $(basename "$model") ${*:-with every rule on}"
start=$(date +%s.%N)
set +e
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
set -e
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s" >&2
    exit 1
fi
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | awk '{print $1}')
if [ -z "$states" ]; then
    echo "$name: FAIL, the verifier printed no state count (exit $status)" >&2
    exit 1
fi

# Collect the errors
grep -E 'Assertion failed|[Ii]nvariant .*fail|liveness property .*violated|[Dd]eadlock' "$work/$name.log" \
    | sed -e 's/^[[:space:]]*//' -e 's/: [^ ]*\.m:[0-9.-]*:/:/' -e 's/ violated:$/ violated/' \
    > "$work/errors.txt" || true
if grep -q 'No error found' "$work/$name.log"; then
    result=pass
elif [ -s "$work/errors.txt" ]; then
    result=fail
else
    echo "$name: FAIL, unparsed verifier output (exit $status)" >&2
    exit 1
fi

if [ "$result" = pass ]; then
    printf '%s: %s states, %.1f s, no error\n' "$name" "$states" "$seconds"
elif [ "$any_error" = 1 ]; then
    printf '%s: %s states, %.1f s, %s errors\n' "$name" "$states" "$seconds" "$(wc -l < "$work/errors.txt")"
    sort "$work/errors.txt" | uniq -c | sed "s/^/$name:   /"
else
    steps=$(grep -c '^Rule ' "$work/$name.log" || true)
    printf '%s: %s states, %.1f s, %s (%s steps)\n' "$name" "$states" "$seconds" \
        "$(head -1 "$work/errors.txt")" "$steps"
fi

# Compare with what was expected
if [ "$expect" = pass ]; then
    [ "$result" = pass ] || { echo "$name: FAIL, expected no error" >&2; exit 1; }
elif [ "$result" = pass ]; then
    echo "$name: FAIL, expected an error containing \"$expect\"" >&2
    exit 1
else
    if [ "$any_error" = 1 ]; then
        found=$(grep -cF -- "$expect" "$work/errors.txt" || true)
    else
        found=$(head -1 "$work/errors.txt" | grep -cF -- "$expect" || true)
    fi
    [ "$found" -gt 0 ] || { echo "$name: FAIL, expected an error containing \"$expect\"" >&2; exit 1; }
fi
echo "$name: ok"
