// ======================================================================
// scan_shift.f
// Poppy options of the scan-shift bench
// ======================================================================

--top scan_shift_tb
--timescale 1ns/1ps
-nospecify
../tests/scan_shift_tb.sv
