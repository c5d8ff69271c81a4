// ECP5 logic cell models

// Take the LUT, carry, flip-flop and LUT RAM models that Yosys ships, without
// its I/O and flip-flop wrapper cells, which the core never contains
`include "common_sim.vh"
`include "ccu2c_sim.vh"
