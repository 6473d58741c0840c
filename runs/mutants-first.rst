.. ======================================================================
.. mutants-first.rst
.. First mutant check and the Yosys reading
.. ======================================================================

=============
mutants-first
=============

The first ``signoff run signoff/dptx.toml --only mutants`` at commit
6d51e70 failed before drawing a mutant. The check first runs every bench
run on the RTL as Yosys reads it, and the workload run failed there::

    ERROR at 238.573 ns: read of 09 returned 00000000, expected 00095555
    ERROR at 246.573 ns: read of 0a returned 00000000, expected 000bc000
    ERROR at 254.573 ns: read of 0b returned 003dfbae, expected 00072000

The same bench passed all twelve runs in Verilator and in the four-state simulator on the RTL
as written. The register port read and wrote its rate registers through
a part-select whose base was a package constant times two address bits,
which Yosys read differently. The rates are now a packed array of four
words indexed by the address (commit 1013b0a). A scratch run of the
mutant flow's Yosys reading then passed 12 of 12 bench runs.
