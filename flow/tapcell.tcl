# ======================================================================
# tapcell.tcl
# Rows around the macros, end caps and well taps
# ======================================================================

# Row pieces under 14 um get no tap on this kit, so rows are cut at that
# width: short pieces beside and between the macros hold no cells.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14

# ----------------------------------------------------------------------
# Rows without a tap
# ----------------------------------------------------------------------

set tap_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend tap_rows $y $x
  }
}
set bare 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    utl::warn FLW 910 "Row [$row getName] has no tap; it is removed."
    odb::dbRow_destroy $row
  }
}
utl::report "Rows: [llength [[ord::get_db_block] getRows]], removed without a tap: $bare"
