# ======================================================================
# eco_hold.tcl
# Hold repair on the routed block, extracted
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
namespace eval eco {}

proc env_var_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Both corners share one extraction, read once for each corner so that
# the fast corner's hold sees its own delays
proc eco::extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco::read_mode {mode} {
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 0
  if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
  } else {
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(FLOW_SDC_FILE)
  }
  set_propagated_clock [all_clocks]
}

proc eco::report {label} {
  foreach corner $::env(CORNERS) {
    utl::report [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

eco::extract 5_4_eco_before

# ----------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------

eco::read_mode func
eco::report "func before"
eco::read_mode shift
eco::report "shift before"

# ----------------------------------------------------------------------
# Hold pads that routing left without a need
# ----------------------------------------------------------------------

# The repairs before routing pad hold paths on estimated wires, and the
# routed wires then add delay to many of them. A pad is taken out when,
# in both modes and at both corners, its path keeps the repair's margin
# plus ECO_RECOVER_GUARD without the pad's own delay. The delays of pads
# in one chain add up, so a pad's neighbours on its input and output
# nets wait for the next round, which times the block again. The repair
# below pads again any end that the removals leave short.
proc eco::pad_spare {} {
  set spare {}
  foreach mode {shift func} {
    eco::read_mode $mode
    foreach pad [get_cells -quiet hold*] {
      set name  [get_full_name $pad]
      set out   [get_pins $name/Y]
      set delay [expr {[get_property $out arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
      set left  [expr {[get_property $out slack_min] - $delay}]
      if {![dict exists $spare $name] || $left < [dict get $spare $name]} {
        dict set spare $name $left
      }
    }
  }
  return $spare
}

set threshold [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_RECOVER_GUARD)}]
set rejoined  {}
for {set round 1} {$round <= $::env(ECO_RECOVER_ROUNDS)} {incr round} {
  set spare   [eco::pad_spare]
  set kept    {}
  set removed {}
  foreach {name left} [lsort -stride 2 -index 1 -real -decreasing $spare] {
    if {$left < $threshold} {
      break
    }
    if {[dict exists $kept $name]} {
      continue
    }
    set pad [$block findInst $name]
    foreach pin {A Y} {
      set net [[$pad findITerm $pin] getNet]
      lappend rejoined [$net getName]
      foreach iterm [$net getITerms] {
        dict set kept [[$iterm getInst] getName] 1
      }
    }
    lappend removed $name
  }
  utl::report [format "ECO round %d: %d hold pads, %d taken out" $round [dict size $spare] [llength $removed]]
  if {[llength $removed] == 0} {
    break
  }
  remove_buffers $removed
}

# Trials of listed repair buffers
if {[info exists ::env(ECO_REPAIR_LIST)] && $::env(ECO_REPAIR_LIST) ne ""} {
  source $::env(PROJECT_DIR)/flow/eco_repair.tcl
}

# ----------------------------------------------------------------------
# Hold repair, shift mode and then functional
# ----------------------------------------------------------------------

# Cells that exist now stay where they are; only the new hold buffers
# are legalized around them.
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

# Cells keep their footprint and place, so that only the new buffers
# need room and the routes of the rest stand. The tool's own options for
# this come from the make include of the tools.
global_route -start_incremental
foreach mode {shift func} {
  eco::read_mode $mode
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -match_cell_footprint \
    {*}[env_var_or_empty HOLD_REPAIR_ARGS] {*}[env_var_or_empty ROUTED_REPAIR_ARGS] -verbose
}

# The repairs give every tied macro pin a tie cell of its own, so the
# write masks are joined to one tie cell for each macro once no repair
# follows, and their nets are routed again.
source $::env(PROJECT_DIR)/flow/macro_ties.tcl

set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_insts $inst
  }
}
utl::report "ECO: [llength $new_insts] new cells"

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name status} $old_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $status ne "LOCKED"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set changed {}
foreach name [concat $rejoined $::macro_tie_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ----------------------------------------------------------------------
# Slack after
# ----------------------------------------------------------------------

eco::extract 5_4_eco_after
eco::read_mode func
eco::report "func after"
eco::read_mode shift
eco::report "shift after"

orfs_write_db $::env(ECO_OUTPUT)
