# ======================================================================
# pdn.tcl
# Power grid from M1 rails to M9 supply straps
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Each register file draws 5 mW through its M4 rails, which only the M5
# straps over it reach. Straps of 0.12 um every 5.4 um left the drop at
# the north macros over the specification's 3%; 0.216 um every 2.16 um
# give each macro three straps of each net at almost twice the width.
# The M8 and M9 straps every 10.8 um halve the M5 run to the nearest
# stack.

# The block's supply pins are its M9 straps, through which the top feeds
# it; M8 and M9 carry nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width   0.216
set m5_spacing 0.864
set m5_pitch   2.16
set m5_offset  0.300
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4  -offset 0.344
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so the wide straps join the M5 straps through
# stacks that pass M6 and M7. Each M8 pair lies in the gap between two M6
# pairs, where a stack's M6 landing meets no strap of the other net. The
# grid drops every stack whose M8 strap comes within a spacing of an M6
# strap, so the M6 pairs keep 136 nm from the M8 pairs; 0.416 um is the
# widest M6 strap that leaves this gap on a 5.4 um pitch. The
# stacks stay out of the M7 bands, whose blockages are laid before the
# grid. A cut pitch of 78 nm keeps the V6 cuts apart as the rule deck
# asks, and 114 nm the V8 cuts. Four rows of cuts keep each stack's M6
# landing under the 640 nm that M6 allows across its direction; the full
# width of an M8 strap made landings of 1.5 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Feeds beside the M7 bands
# ----------------------------------------------------------------------

# No stack can enter a band, so the macros under it draw their current
# sideways along the M6 straps from the stacks beside it. A pair of M7
# straps just outside each band edge joins every M6 strap there to the M8
# straps above. Each M7 strap lies over an M5 strap of its own net, so
# that the stacks there merge with it and none of the other net's is
# lost.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set core_x0    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_x1    [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set m7         [[ord::get_db_tech] findLayer M7]
set m7_width   0.544
set m7_spacing [expr {$m5_width + $m5_spacing - $m7_width}]
set clearance  0.1

# Ground straps come first in each pair, as on M5
set first_centre [expr {$core_x0 + $m5_offset}]
set pair_step    [expr {$m5_width + $m5_spacing}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  set band_x0 [expr {double([$box xMin]) / $dbu}]
  set band_x1 [expr {double([$box xMax]) / $dbu}]

  set west [expr {int(floor(($band_x0 - $clearance - $m7_width / 2 - $pair_step - $first_centre) / $m5_pitch))}]
  set east [expr {int(ceil(($band_x1 + $clearance + $m7_width / 2 - $first_centre) / $m5_pitch))}]
  foreach index [list $west $east] {
    set centre [expr {$first_centre + $index * $m5_pitch}]
    # A band over a column at the core edge has no feed outside the core
    if {$centre - $m7_width / 2 < $core_x0 || $centre + $pair_step + $m7_width / 2 > $core_x1} {
      continue
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch $m5_pitch -offset [expr {$centre - $core_x0}] -number_of_straps 1
    utl::report [format "M7 feed straps at x = %.3f and %.3f um" $centre [expr {$centre + $pair_step}]]
  }
}

# Same cut pitch as the stacks' V6 and V7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The register files' supply rails run on M4 across each macro; the M5
# straps of the core grid pass over them and join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
