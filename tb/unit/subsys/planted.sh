#!/usr/bin/env bash
# Builds the subsystem testbench on copies of the hub RTL with one planted bug each and expects each run to fail with its message
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/subsys/planted
here=$root/tb/unit/subsys
mkdir -p "$build"

# file # sed expression # message the run must print # what the bug does
planted=(
  "ec_subsystem.sv#s/ | inject_arm\[e\] | checksum_read;/ | inject_arm[e];/#checksum read with its clock gate closed#gate closes during the readout"
  "gdg_completion_queue.sv#s/readout_start = accept \&\& record_ran;/readout_start = writing \&\& write_word == 6'd0 \&\& header_word[18];/#of no record that ran#readout started one cycle late"
  "gdg_completion_queue.sv#s/readout_start = accept \&\& record_ran;/readout_start = accept \&\& record_ran \&\& record_status == ST_SUCCESS;/#of a record that ran#no readout of a record that ran and failed"
  "gdg_completion_queue.sv#s/record_succeeded = header_word\[18\] \&\& header_word\[15:8\] == ST_SUCCESS;/record_succeeded = header_word[18];/#wrong checksum words#checksum words kept in a failed record"
  "gdg_request_queue.sv#s/slot_k\[finish_slot\]           <= header_k;/slot_k[finish_slot] <= 6'd32;/#claimed with#claim_k not the descriptor's k"
  "gdg_completion_unit.sv#s/retire_any ? k\[retire_engine\] : 6'd0/retire_any ? k[0] : 6'd0/#carries k#record_k of the wrong engine"
  "gdg_completion_unit.sv#s/retire_any ? k\[retire_engine\] : 6'd0/retire_any ? 6'd0 : 6'd0/#readout started with record_k 0#record_k of 0 with a record that ran"
  "gdg_completion_queue.sv#s/readout_valid <= 4'b0001 << record_engine;/readout_valid <= 4'b0001;/#checksum read while not idle#readout always from engine 0"
  "gdg_completion_queue.sv#s/(writing \&\& !write_pause)/(writing)/#off the record write schedule#word 1 written twice, no idle cycle"
  "gdg_completion_queue.sv#s/accepted_k + 6'd2/accepted_k + 6'd3/#wrong checksum words#the word of source k kept"
  "gdg_completion_queue.sv#s/checksum_end <= accepted_k + 6'd2/checksum_end <= record_k + 6'd2/#checksum end#end of the kept words from the record bus after the accept"
  "gdg_completion_queue.sv#s/readout_data\[32 \* readout_engine +: 32\]/readout_data[31:0]/#wrong checksum words#words of engine 0 for every engine"
  "ec_subsystem.sv#s/if (rst) checksum_read <= 1'b0;/if (rst) checksum_read <= checksum_read;/#index register valid after the core reset#index register valid bit kept through a core reset"
  "gdg_completion_queue.sv#/^      readout_valid <= '0;\$/d#index register valid after the core reset#readout valid bits kept through a core reset"
  "gdg_completion_queue.sv#/^      writing       <= 1'b0;\$/d#written after the core reset#record write kept through a core reset"
  "gdg_completion_queue.sv#/^      next_sequence <= '0;\$/d#first record after the core reset#sequence counter kept through a core reset"
  "gdg_completion_queue.sv#/^      tail_slot     <= '0;\$/d#first record after the core reset#record slot kept through a core reset"
  "gdg_completion_queue.sv#/^      stored        <= '0;\$/d#record shown after the core reset#record count kept through a core reset"
)

common="$root/rtl/common/gdg_pkg.sv $root/rtl/common/gdg_fifo.sv $root/rtl/common/gdg_skid_buffer.sv"
behav="$root/rtl/wrap/behav/gdg_sram_1r1w.sv $root/rtl/wrap/behav/gdg_clock_gate.sv"
bench="$here/subsys_tb_pkg.sv $here/gdg_engine_model.sv $here/tb_memory_channel.sv $here/tb_message_port.sv $here/tb_subsys.sv"
units="gdg_sram_fifo gdg_request_queue gdg_channel_mux gdg_return_router gdg_message_router gdg_completion_unit
       gdg_completion_queue ec_subsystem"

caught=0
missed=0
for entry in "${planted[@]}"; do
  IFS='#' read -r file expression message text <<< "$entry"
  name=$(printf '%02d' $((caught + missed)))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/subsys/*.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$root/rtl/subsys/$file" "$dir/rtl/$file"; then
    echo "planted $name ($text): expression did not change $file"
    missed=$((missed + 1))
    continue
  fi
  sources=""
  for unit in $units; do sources="$sources $dir/rtl/$unit.sv"; done
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DGDG_ASSERT --assert -I"$here" \
       --top-module tb_subsys --Mdir "$dir/obj" -o Vtb_subsys $common $behav $sources $bench > "$dir/build.log" 2>&1; then
    echo "planted $name ($text): does not build"
    missed=$((missed + 1))
    continue
  fi
  if timeout 600 "$dir/obj/Vtb_subsys" +verilator+error+limit+100000 > "$dir/run.log" 2>&1; then
    echo "planted $name ($text): NOT caught, the run passed"
    missed=$((missed + 1))
  elif ! grep -q -- "$message" "$dir/run.log"; then
    echo "planted $name ($text): NOT caught by its check, the run failed without \"$message\""
    missed=$((missed + 1))
  else
    echo "planted $name ($text): caught, \"$message\" $(grep -c -- "$message" "$dir/run.log") times," \
         "$(grep -E '^[0-9]+ passed' "$dir/run.log" || echo 'no summary line')"
    caught=$((caught + 1))
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
