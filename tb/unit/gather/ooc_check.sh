#!/usr/bin/env bash
# Reads a nextpnr log and a Yosys stat report, prints the figures and fails below the target
# or above the optional limits: ooc_check.sh LOG STAT MHZ [CELLS FLIP-FLOPS DP16KD]
set -u
log=$1
stat=$2
target=$3
max_cells=${4:-}
max_ff=${5:-}
max_bram=${6:-}

if [ ! -s "$log" ] || [ ! -s "$stat" ]; then
  echo "missing report: $log or $stat"
  exit 1
fi

# nextpnr prints the figure after placement and again after routing, the last one counts
fmax=$(grep -E "Max frequency for clock +'clk'" "$log" | tail -1 | sed -E "s/.*: ([0-9.]+) MHz.*/\1/")
if ! [[ "$fmax" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "no Fmax line in $log"
  exit 1
fi

lut4=$(awk '$2 == "LUT4" {print $1}' "$stat" | tail -1)
carry=$(awk '$2 == "CCU2C" {print $1}' "$stat" | tail -1)
dpram=$(awk '$2 == "TRELLIS_DPR16X4" {print $1}' "$stat" | tail -1)
bram=$(awk '$2 == "DP16KD" {print $1}' "$stat" | tail -1)
ff=$(awk '$2 == "TRELLIS_FF" {print $1}' "$stat" | tail -1)
comb=$(grep -E "TRELLIS_COMB:" "$log" | tail -1 | awk '{print $3}' | cut -d/ -f1)
if [ -z "$lut4" ] || [ -z "$ff" ] || [ -z "$comb" ]; then
  echo "cell counts missing from $stat or $log"
  exit 1
fi

echo "$(basename "$log" _pnr.log): Fmax ${fmax} MHz, ${comb} LUT sites (${lut4} LUT4, ${carry:-0} CCU2C, ${dpram:-0} DPR16X4), ${ff} FF, ${bram:-0} DP16KD"
if awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f < t) }'; then
  echo "Fmax below the ${target} MHz target"
  exit 1
fi

if [ -n "$max_cells" ]; then
  over=0
  if [ "$comb" -gt "$max_cells" ]; then echo "${comb} logic cells, over the limit of ${max_cells}"; over=1; fi
  if [ "$ff" -gt "$max_ff" ]; then echo "${ff} flip-flops, over the limit of ${max_ff}"; over=1; fi
  if [ "${bram:-0}" -gt "$max_bram" ]; then echo "${bram} DP16KD, over the limit of ${max_bram}"; over=1; fi
  [ "$over" -eq 0 ] || exit 1
  echo "within ${max_cells} logic cells, ${max_ff} flip-flops and ${max_bram} DP16KD"
fi
