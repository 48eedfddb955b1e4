# Verilog netlist for simulation from the synthesized JSON
yosys -import

read_json $::env(JSON)

# The library's TRELLIS_IO does not build in Verilator, see gdg_trellis_io
chtype -map TRELLIS_IO gdg_trellis_io

# Nets the testbench watches, which must still exist under these names
foreach net {core_clk core_rst sdram_clk cpl_ack_valid cpl_ack_ready
             subsystem.completion_queue.writing subsystem.completion_queue.write_word
             subsystem.completion_queue.remove} {
  select -assert-count 1 w:$net
}
select -set watched w:core_clk w:core_rst w:sdram_clk w:cpl_ack_valid w:cpl_ack_ready \
  w:subsystem.completion_queue.writing w:subsystem.completion_queue.write_word w:subsystem.completion_queue.remove

# Every other net and cell gets a short private name, which took the generated C++
# from 251 MB to 149 MB. The PLLs keep their names because their model picks its lock
# time by instance name, and the block RAMs to name themselves in the model's errors.
yosys rename -hide w:* c:* %u @watched %d t:EHXPLLL %d t:DP16KD %d

write_verilog -noattr $::env(NETLIST)
