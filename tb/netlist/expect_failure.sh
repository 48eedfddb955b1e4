#!/usr/bin/env bash
# Runs a case that must fail on its checks: BINARY CASE LOG PLUSARG...
set -u

binary=$1
case_file=$2
log=$3
shift 3

limit=$(awk '$1 == "wall_s" { print $2 }' "$case_file")
limit=${limit:-900}

timeout "$limit" "$binary" +case="$case_file" "$@" > "$log" 2>&1
code=$?

# A crash, a time-out of the wall clock or a refused cell model is not a caught fault
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
failed=$(echo "$result" | awk '{ print $3 }')
if [ "$code" -ge 124 ] || [ -z "$result" ] || grep -q 'not modelled' "$log"; then
  echo "planted fault not caught: the run ended without a verdict (exit $code, log $log)"
  exit 1
fi
if [ "$failed" -eq 0 ]; then
  echo "planted fault not caught: $result (log $log)"
  exit 1
fi

grep -m 8 ' FAIL ' "$log" | sed 's/^[0-9]* FAIL /caught: /'
echo "planted fault caught: $result"
