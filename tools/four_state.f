// ======================================================================
// four_state.f
// Poppy options of the four-state bench
// ======================================================================

--top four_state_tb
--timescale 1ns/1ps
-nospecify
../tests/four_state_tb.sv
