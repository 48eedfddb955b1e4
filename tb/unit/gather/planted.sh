#!/usr/bin/env bash
# Builds the testbenches on copies of the RTL with one planted bug each and expects every run to fail
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/gather/planted
here=$root/tb/unit/gather
mkdir -p "$build"

# testbench # file # sed expression # what the bug does
planted=(
  "gather#gdg_gather.sv#s/5'(b) >= {1'b0, fill}/5'(b) > {1'b0, fill}/#lane mask drops the first byte of a beat"
  "gather#gdg_gather.sv#s/tags_used != 4'd8/tags_used != 4'd9/#ninth read reuses a busy tag"
  "gather#gdg_gather.sv#s/9'd256 - {1'b0, address\[7:0\]}/9'd272 - {1'b0, address[7:0]}/#reads cross 256-byte blocks"
  "gather#gdg_gather.sv#s/if ((abort || aborting) \&\& state != IDLE/if (1'b0 \&\& state != IDLE/#abort does not stop new reads"
  "scatter#gdg_scatter.sv#s/5'(b) < piece_sum/5'(b) <= piece_sum/#strobe one byte too wide"
  "scatter#gdg_scatter.sv#s/beat_number\[3:0\] == 4'hF/beat_number[4:0] == 5'h1F/#host bursts cross 256-byte blocks"
  "scatter#gdg_scatter.sv#s/if (aborting \&\& !showing) begin/if (1'b0) begin/#buffered bursts still sent after abort"
  "scatter#gdg_scatter.sv#s/header_pop \&\& show_final/out_fire \&\& show_final/#issue_done on the first beat of the last burst"
  "scatter#gdg_scatter.sv#s/(burst_open ? burst_bytes : 11'd0)/(burst_open ? burst_bytes : 11'd1)/#message length one too long"
  "gather#gdg_gather.sv#s/32'h0008_0087/32'h0008_0083/#checksum polynomial without its x^2 term"
  "gather#gdg_gather.sv#s/else if (lane_needs_hold) checksum_previous = checksum_hold;/else if (lane_needs_hold) checksum_previous = checksum;/#restored state ignored at lane 0 of a later segment"
  "gather#gdg_gather.sv#s/assign single_source     = source_count == 6'd1;/assign single_source     = 1'b0;/#k = 1 restores the state of the segment before"
  "gather#gdg_gather.sv#s/if (lane_opens_source \&\& lane_segment == 2'd0) checksum_previous = '0;/if (1'b0) checksum_previous = '0;/#segment 0 does not start from zero"
  "gather#gdg_gather.sv#s/restore_read = restore_pending \&\& !element_read \&\& !checksum_read/restore_read = restore_pending \&\& !checksum_read/#restore takes the list read port from the walk"
)

caught=0
missed=0
for entry in "${planted[@]}"; do
  IFS='#' read -r bench file expression text <<< "$entry"
  name=$(printf '%02d' $((caught + missed)))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/engine/gdg_*.sv "$root"/rtl/wrap/behav/gdg_sram_1r1w.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$root/rtl/engine/$file" "$dir/rtl/$file"; then
    echo "planted $name ($text): expression did not change $file"
    missed=$((missed + 1))
    continue
  fi
  sources="$dir/rtl/gdg_sram_1r1w.sv $dir/rtl/gdg_realign_rotate.sv"
  if [ "$bench" = gather ]; then sources="$sources $dir/rtl/gdg_realign.sv $dir/rtl/gdg_gather.sv"
  else sources="$sources $dir/rtl/gdg_scatter.sv"; fi
  if ! verilator --binary --timing --assert -DGDG_ASSERT -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" \
       --top-module "tb_$bench" $sources "$here/tb_$bench.sv" > "$dir/build.log" 2>&1; then
    echo "planted $name ($text): does not build"
    missed=$((missed + 1))
    continue
  fi
  if timeout 600 "$dir/obj/Vtb_$bench" +stop_at_first_failure > "$dir/run.log" 2>&1; then
    echo "planted $name ($text): NOT caught"
    missed=$((missed + 1))
  else
    echo "planted $name ($text): caught, $(grep -m1 -E 'error at cycle|%Error|^[0-9]+ passed' "$dir/run.log" || echo 'no error line')"
    caught=$((caught + 1))
  fi
done

# Misuse of the unmodified gather testbench, each of which must stop the run with its message
dir=$build/clean
rm -rf "$dir"
mkdir -p "$dir"
if verilator --binary --timing --assert -DGDG_ASSERT -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" \
     --top-module tb_gather "$root"/rtl/wrap/behav/gdg_sram_1r1w.sv "$root"/rtl/engine/gdg_realign_rotate.sv \
     "$root"/rtl/engine/gdg_realign.sv "$root"/rtl/engine/gdg_gather.sv "$here/tb_gather.sv" > "$build/clean.log" 2>&1; then
  misuse=(
    "+reference_polynomial=8000001B#checksum reference disagrees#testbench reference with another polynomial"
    "+bad_readout=1#checksum readout while the gather is not idle#checksum readout while lanes stream"
    "+bad_readout=2#checksum readout while the gather is not idle#checksum readout in the load_start cycle"
  )
  for entry in "${misuse[@]}"; do
    IFS='#' read -r plusarg message text <<< "$entry"
    if timeout 600 "$dir/obj/Vtb_gather" "$plusarg" > "$dir/run.log" 2>&1; then
      echo "misuse ($text): NOT caught"
      missed=$((missed + 1))
    elif grep -q "$message" "$dir/run.log"; then
      echo "misuse ($text): caught, $(grep -m1 "$message" "$dir/run.log")"
      caught=$((caught + 1))
    else
      echo "misuse ($text): failed without '$message'"
      missed=$((missed + 1))
    fi
  done
else
  echo "unmodified gather testbench does not build"
  missed=$((missed + 1))
fi

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
