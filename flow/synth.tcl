# Synthesis of the whole prototype for the LFE5U-85F
yosys -import

set top $::env(TOP)
set out $::env(OUT)

# Primitives by declaration only: the flip-flop and I/O cells come from the
# simulation library as black boxes, the PLL and DDR cells with their parameters.
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang $::env(CELLS) {*}$::env(SOURCES) --top $top -DSYNTHESIS
hierarchy -top $top

# Elaborated netlist, flattened before any optimization folds its x bits, for
# flow/check_undefined.py
design -save elaborated
flatten
select $top
write_json -selected $out/${top}_elaborated.json
select -clear
design -load elaborated

synth_ecp5 -top $top -nowidelut -abc9 -json $out/$top.json

tee -o $out/utilization.txt stat
tee -o $out/hierarchy.txt stat -top $top
