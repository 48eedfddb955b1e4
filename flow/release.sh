#!/usr/bin/env bash
# Release run: every full-size result from committed files, place and route beside the simulations
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
jobs=${JOBS:-4}
out=$build/release
mkdir -p "$out"
: > "$out/steps.txt"

# Every step runs even when an earlier one failed, so the record holds every result.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$out/$name.txt" 2>&1
  local status=$?
  local verdict=pass
  [ "$status" -eq 0 ] || verdict=FAIL
  printf '%-14s %-4s %6d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$*" >> "$out/steps.txt"
  return "$status"
}

# The committed seed goes first, as the seed report expects.
committed=$(cat flow/seed)
seeds=$committed
for seed in ${RELEASE_SEEDS:-2 3 4 5 6}; do
  [ "$seed" = "$committed" ] || seeds="$seeds $seed"
done

# source state
{
  echo "commit $(git rev-parse HEAD)"
  echo "changes $(git status --porcelain --untracked-files=no | wc -l)"
  echo "started $(date -u +%FT%TZ)"
  echo "host $(nproc) cores"
  echo "seeds $seeds, committed seed $committed, routing limit ${PNR_LIMIT_SECONDS:-14400} s"
  yosys -V
  nextpnr-ecp5 --version 2>&1 | head -n 1
  verilator --version
} > "$out/source.txt"
start=$SECONDS

# synthesis once, before the two branches share its netlist
step synth make synth BUILD="$build"

# Place and route of five seeds, with the floorplan report of each: the committed seed,
# the three of flow/extra_seeds and one more, since router1 stalls on some seeds of this
# design. Seed 1 is left out because it crawls on this netlist (runs/router-stop-rule.md). flow/pnr.sh stops a stalled seed (PNR_STALL_WINDOW, PNR_STALL_DROP,
# PNR_STALL_FLOOR) and any seed still routing after PNR_LIMIT_SECONDS, and the seed
# report lists it as stopped. The step fails when the sign-off target is missed, not
# for a stopped seed as such.
export PNR_LIMIT_SECONDS=${PNR_LIMIT_SECONDS:-14400}
step pnr-seeds make pnr-seeds BUILD="$build" PNR_SEEDS="$seeds" &
pnr=$!

# simulations, one after another beside it
step test make test BUILD="$build" JOBS="$jobs"
step full make full BUILD="$build" JOBS="$jobs"
step rates make rates BUILD="$build" JOBS="$jobs"
step coverage make coverage BUILD="$build" JOBS="$jobs"
step xcheck make xcheck BUILD="$build"
step replay make replay BUILD="$build" JOBS="$jobs"
step netlist make netlist BUILD="$build"

wait "$pnr"
echo "finished $(date -u +%FT%TZ), $((SECONDS - start)) s" >> "$out/source.txt"

cat "$out/source.txt" "$out/steps.txt"
python3 flow/release_summary.py --build "$build" --out "$out/summary.md"
summary=$?
if grep -q FAIL "$out/steps.txt" || [ "$summary" -ne 0 ]; then
  echo "release run: failed"
  exit 1
fi
echo "release run: passed"
