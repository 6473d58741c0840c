# ======================================================================
# macro_ties.tcl
# One tie cell for each macro's write mask
# ======================================================================

# The write masks of the register files are held high on all 64 bits,
# so each macro's mask pins share one TIEHI. The cell has no capacitance
# or fanout limit, and its net stays on the one macro's pin edge.
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set merged 0
set kept   0
set ::macro_tie_nets {}
foreach inst $macros {
  set keep "NULL"
  foreach iterm [$inst getITerms] {
    if {![string match {wmask_in*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
      continue
    }
    set pins [$net getITerms]
    set ties {}
    foreach pin $pins {
      if {[string match TIEHI* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      }
    }
    if {[llength $ties] != 1 || [llength $pins] != 2} {
      continue
    }
    if {$keep eq "NULL"} {
      set keep $net
      incr kept
      lappend ::macro_tie_nets [$net getName]
      continue
    }
    $iterm disconnect
    $iterm connect $keep
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $net
    incr merged
  }
}

utl::report "Macro ties: $merged tie cells removed, one left on the write mask of each of $kept macros"
