// ======================================================================
// macro_access.f
// Poppy options of the macro access count
// ======================================================================

--top dptx_tb
--timescale 1ns/1ps
-nospecify
../tests/macro_access_monitor.sv
