#!/usr/bin/env bash
# Build the top-level testbench for one configuration and run a list of cases on it
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
target=build
coverage=0
jobs=${JOBS:-2}

# SEED replaces the seed of every case, and its logs get a name of their own
seed=${SEED:-}
suffix=${seed:+-seed$seed}

usage() {
  echo "usage: $0 [--coverage] --ci | --all | --full | CASE_FILE..." >&2
  exit 2
}

# Coverage runs use their own instrumented build and keep one data file per case
if [ "${1:-}" = "--coverage" ]; then
  target=coverage-build
  coverage=1
  shift
fi

[ $# -ge 1 ] || usage
cases=()
case "$1" in
  --ci)   mapfile -t cases < <(grep -l '^ci[[:space:]]\+1' "$root"/tests/cases/*.case) ;;
  --full) mapfile -t cases < <(grep -L '^ci[[:space:]]\+1' "$root"/tests/cases/*.case) ;;
  --all)  mapfile -t cases < <(ls "$root"/tests/cases/*.case) ;;
  -*)     usage ;;
  *)      cases=("$@") ;;
esac
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases selected"
  echo "0 passed, 1 failed"
  exit 1
fi

# The RTL list, defines and build root come from the caller's make, if any
settings=(JOBS="$jobs")
[ -z "${BUILD:-}" ] || settings+=(BUILD="$BUILD")
[ -z "${RTL:-}" ] || settings+=(RTL="$RTL")
[ -z "${DEFINES:-}" ] || settings+=(DEFINES="$DEFINES")
[ -z "${COVERAGE_BUILD:-}" ] || settings+=(COVERAGE_BUILD="$COVERAGE_BUILD")

if ! build=$(make -s -C "$here" --no-print-directory build-dir "${settings[@]}"); then
  echo "cannot find the build folder"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi
if [ "$coverage" -eq 1 ]; then
  build="${COVERAGE_BUILD:-$root/build/coverage}/$(basename "$build")"
fi
if ! make -C "$here" "$target" "${settings[@]}" > /dev/null; then
  echo "testbench build failed"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi
echo "build $build"

mkdir -p "$build/logs"
[ "$coverage" -eq 0 ] || mkdir -p "$build/data"
for file in "${cases[@]}"; do
  rm -f "$build/logs/$(basename "$file" .case)$suffix.result" "$build/data/$(basename "$file" .case).dat"
done

run_one() {
  local file=$1
  local name
  local limit
  local log
  local start
  name=$(basename "$file" .case)
  log="$build/logs/$name$suffix.log"
  limit=$(awk '$1 == "wall_s" { print $2 }' "$file")
  limit=${limit:-900}
  local extra=()
  if [ "$coverage" -eq 1 ]; then
    extra=(+verilator+coverage+file+"$build/data/$name.dat")
  fi
  [ -z "$seed" ] || extra+=(+seed="$seed")
  start=$(date +%s)
  timeout "$limit" "$build/top/tb_top" +case="$file" "${extra[@]}" > "$log" 2>&1
  local code=$?
  local seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ] && tail -n 40 "$log" | grep -q '^[0-9]\+ passed, 0 failed$' &&
     { [ "$coverage" -eq 0 ] || [ -s "$build/data/$name.dat" ]; }; then
    echo "PASS $name$suffix (${seconds} s)" | tee "$build/logs/$name$suffix.result"
  else
    echo "FAIL $name$suffix (exit $code, ${seconds} s, log $log)" | tee "$build/logs/$name$suffix.result"
    grep -m 8 -E 'FAIL|ERROR|Fatal' "$log" | sed 's/^/    /'
  fi
}
export -f run_one
export build coverage seed suffix

printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

passed=0
for file in "${cases[@]}"; do
  if grep -q '^PASS' "$build/logs/$(basename "$file" .case)$suffix.result" 2>/dev/null; then
    passed=$((passed + 1))
  fi
done
failed=$(( ${#cases[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
