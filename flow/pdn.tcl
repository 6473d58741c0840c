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

# The block's supply pins are its M9 straps, through which the top feeds
# it; M8 and M9 carry nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so the wide straps join the M5 straps through
# stacks that pass M6 and M7. Each M8 pair lies in the gap between two M6
# pairs, where a stack's M6 landing meets no strap of the other net. The
# stacks stay out of the M7 bands, whose blockages are laid before the
# grid. A cut pitch of 78 nm keeps the V6 cuts apart as the rule deck
# asks, and 114 nm the V8 cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The register files' supply rails run on M4 across each macro; the M5
# straps of the core grid pass over them and join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
