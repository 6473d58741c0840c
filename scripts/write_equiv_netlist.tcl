# ======================================================================
# write_equiv_netlist.tcl
# Placed netlist for the equivalence check
# ======================================================================

# Reads the flow's last database (EQUIV_DB) and writes its netlist
# (EQUIV_NETLIST) without taps and without the scan outputs, which the
# reference leaves out too: they are tied low in the RTL and take the
# chains once stitched. The check takes no pin as free, so the scan
# inputs still open before stitching join scan_en, which it holds at 0.

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
utl::report "Scan outputs taken off: $removed"

set scan_en [$block findNet scan_en]
set tied 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    $iterm connect $scan_en
    incr tied
  }
}
utl::report "Open scan inputs joined to scan_en: $tied"

set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(EQUIV_NETLIST)
