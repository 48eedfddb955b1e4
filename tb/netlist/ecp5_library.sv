// Cell models of the installed Yosys ECP5 simulation library, without its DP16KD black box
`include "common_sim.vh"
`include "ccu2c_sim.vh"
