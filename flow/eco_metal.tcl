# ======================================================================
# eco_metal.tcl
# Metal-only ECO: a functional change made on the spare cells of a
# routed release, without adding, moving or removing any instance
# ======================================================================
#
# Steps, as the specification's spare cell rule (section 5.5) plans them:
#   1. read the routed database of a release and the changed RTL's netlist
#   2. map each new or changed gate of the gate-level patch onto the
#      nearest free spare cell of its kind
#   3. disconnect the old connections (tie inputs, moved register pins)
#   4. reroute only the touched nets
#   5. extract
#   6. time both modes at both corners of the flow
#
# Inputs (environment):
#   ECO_START    routed database of the release, in RESULTS_DIR
#   ECO_SDC      its constraints, in RESULTS_DIR
#   ECO_GATES    the gate-level patch (format in tests/eco/trial.eco)
#   ECO_NETLIST  the changed RTL's synthesized netlist
#   ECO_OUTPUT   the changed database, written for the final report
# Every check below that fails stops the run with an error.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_SDC)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
namespace eval metal {
  variable records {}
  variable reset_glob ""
  # Output pin of each spare kind
  variable output_pin {dff QN inv Y buf Y nand2 Y nor2 Y aoi22 Y ao32 Y xor2 Y}
}

proc metal::fail {code message} {
  utl::error FLW $code $message
}

# ----------------------------------------------------------------------
# 1. The patch, the changed netlist and the start
# ----------------------------------------------------------------------

set stream [open $::env(ECO_GATES)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "reset"} {
    set metal::reset_glob [lindex $words 1]
    continue
  }
  lassign $words name kind
  if {![dict exists $metal::output_pin $kind]} {
    metal::fail 970 "$::env(ECO_GATES):$number: unknown kind '$kind'."
  }
  set record [dict create name $name kind $kind pins {} register "" drives {}]
  foreach word [lrange $words 2 end] {
    if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $word -> key value]} {
      metal::fail 971 "$::env(ECO_GATES):$number: unread word '$word'."
    }
    switch -- $key {
      register { dict set record register $value }
      drives   { dict lappend record drives $value }
      default  { dict set record pins $key $value }
    }
  }
  lappend metal::records $record
}
close $stream
utl::report "ECO metal: [llength $metal::records] gates in $::env(ECO_GATES)"

# Registers by their RTL name: the instance name without the suffix that
# synthesis appends ($_DFF_P_ and the like)
proc metal::rtl_name {name} {
  return [regsub {\$_.*$} [string map {\\ ""} $name] ""]
}

set netlist_registers {}
set stream [open $::env(ECO_NETLIST)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(DFF\S*|SDF\S*)\s+(\S+)\s*\(} $line -> master name]} {
    dict set netlist_registers [metal::rtl_name $name] 1
  }
}
close $stream

set start_registers {}
set start_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst isBlock] || [string match spare_* $name]} {
    continue
  }
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set start_registers [metal::rtl_name $name] 1
  }
}

# The patch must bring exactly the registers that the changed netlist
# has and the start lacks, and the changed netlist must keep every
# register of the start.
set wanted {}
dict for {name _} $netlist_registers {
  if {![dict exists $start_registers $name]} {
    lappend wanted $name
  }
}
set gone {}
dict for {name _} $start_registers {
  if {![dict exists $netlist_registers $name]} {
    lappend gone $name
  }
}
set given {}
foreach record $metal::records {
  if {[dict get $record register] ne ""} {
    lappend given [dict get $record register]
  }
}
if {[lsort $wanted] ne [lsort $given]} {
  metal::fail 972 "The changed netlist adds [llength $wanted] registers, such as {[lrange [lsort $wanted] 0 7]}; the patch gives {[lsort $given]}."
}
if {[llength $gone]} {
  metal::fail 973 "The changed netlist drops [llength $gone] registers of the start, such as [lrange $gone 0 3]."
}
utl::report "ECO metal: the changed netlist adds [llength $wanted] registers, all in the patch: [lsort $wanted]"

# ----------------------------------------------------------------------
# References
# ----------------------------------------------------------------------

proc metal::register {glob} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $glob [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    metal::fail 974 "Register glob '$glob' matches [llength $found] registers."
  }
  return [lindex $found 0]
}

proc metal::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    metal::fail 975 "[$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

proc metal::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a net through buffers and inverters to a register's
# output; returns {register inversions}, inversions counting QN, or ""
proc metal::source_register {net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set iterm [metal::driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {[[$iterm getMTerm] getName] eq "QN"} {
        incr inversions
      }
      return [list $inst $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set net [metal::pin_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      set net [metal::pin_net $inst A]
      incr inversions
    } else {
      return ""
    }
  }
  return ""
}

# The reset input of the gate driving a register's D pin: the one input
# whose source is the reset register with its true (active-high) value
proc metal::reset_net {glob} {
  set register [metal::register $glob]
  set driver   [metal::driver [metal::pin_net $register D]]
  if {$driver eq ""} {
    metal::fail 976 "[$register getName]/D has no driver."
  }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [metal::source_register [$iterm getNet]]
    if {$source ne "" && [string match $metal::reset_glob [[lindex $source 0] getName]]
        && [lindex $source 1] % 2 == 0} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength $found] != 1} {
    metal::fail 977 "The driver of [$register getName]/D has [llength $found] inputs from the reset."
  }
  return [lindex $found 0]
}

# A reference as {kind net-or-name place}; place is the register's
# location for a net of the start, "" for another spare's output
proc metal::resolve {ref} {
  if {$ref eq "low"} {
    return [list low "" ""]
  }
  if {![regexp {^(d|qn|clk|reset|out):(.+)$} $ref -> kind target]} {
    metal::fail 978 "Unread reference '$ref'."
  }
  switch -- $kind {
    d     { set inst [metal::register $target]; return [list net [metal::pin_net $inst D] [$inst getLocation]] }
    qn    { set inst [metal::register $target]; return [list net [metal::pin_net $inst QN] [$inst getLocation]] }
    clk   { set inst [metal::register $target]; return [list net [metal::pin_net $inst CLK] [$inst getLocation]] }
    reset { set inst [metal::register $target]; return [list net [metal::reset_net $target] [$inst getLocation]] }
    out   { return [list out $target ""] }
  }
}

# Every reference is resolved on the start, before any edit
set resolved {}
set moves {}
foreach record $metal::records {
  set name [dict get $record name]
  dict for {pin ref} [dict get $record pins] {
    dict set resolved $name $pin [metal::resolve $ref]
  }
  foreach target [dict get $record drives] {
    if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $target -> glob pin]} {
      metal::fail 979 "Unread drives target '$target'."
    }
    set inst [metal::register $glob]
    dict lappend moves $name [list $inst $pin]
  }
}

# ----------------------------------------------------------------------
# 2. Mapping, nearest first
# ----------------------------------------------------------------------

proc metal::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_s\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}

# Each gate in the patch's order goes to the free spare of its kind
# nearest the mean of the places it connects to: the registers of its
# references and of its moved pins, and the spares already mapped.
set mapped {}
foreach record $metal::records {
  set name   [dict get $record name]
  set kind   [dict get $record kind]
  set points {}
  dict for {pin entry} [dict get $resolved $name] {
    lassign $entry type value place
    if {$type eq "net"} {
      lappend points $place
    } elseif {$type eq "out" && [dict exists $mapped $value]} {
      lappend points [metal::centre [dict get $mapped $value]]
    }
  }
  if {[dict exists $moves $name]} {
    foreach move [dict get $moves $name] {
      lappend points [[lindex $move 0] getLocation]
    }
  }
  if {[llength $points] == 0} {
    metal::fail 980 "Gate $name connects to no placed object: list it after what it connects to."
  }
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set best ""
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      lassign [metal::centre $inst] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  if {$best eq ""} {
    metal::fail 981 "No free spare of kind $kind is left for $name."
  }
  lassign $best distance inst
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  dict set mapped $name $inst
  utl::report [format "ECO metal: %-6s %-6s -> %s, %.1f um from its connections" \
    $name $kind [$inst getName] [expr {double($distance) / $dbu}]]
}

# ----------------------------------------------------------------------
# 3. Connections
# ----------------------------------------------------------------------

# Do-not-touch marks come off the used spares, their tie nets and the
# nets they join while the connections change; the tie nets get theirs
# back, since they still tie the unused spares.
set touched {}
proc metal::touch {net} {
  global touched
  dict set touched [$net getName] $net
}
proc metal::unlock {net} {
  global relock
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set relock [$net getName] $net
  }
}
set relock {}

# The output net of each used spare
set outputs {}
dict for {name inst} $mapped {
  $inst setDoNotTouch 0
  set kind [lindex [regexp -inline {^spare_s\d+_([a-z0-9]+)_\d+$} [$inst getName]] 1]
  set pin  [dict get $metal::output_pin $kind]
  set net  [odb::dbNet_create $block "eco_$name"]
  $net setSigType SIGNAL
  [$inst findITerm $pin] connect $net
  dict set outputs $name $net
  metal::touch $net
}

set reconnected 0
dict for {name inst} $mapped {
  dict for {pin entry} [dict get $resolved $name] {
    lassign $entry type value
    if {$type eq "low"} {
      continue
    }
    set net [expr {$type eq "out" ? [dict get $outputs $value] : $value}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      metal::fail 982 "[$inst getName] has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      metal::unlock $old
      metal::touch $old
      $iterm disconnect
    }
    metal::unlock $net
    $iterm connect $net
    metal::touch $net
    incr reconnected
  }
}

# Register pins moved onto a spare's output
set moved 0
dict for {name targets} $moves {
  foreach target $targets {
    lassign $target inst pin
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    metal::unlock $old
    metal::touch $old
    $iterm disconnect
    $iterm connect [dict get $outputs $name]
    incr moved
  }
}
dict for {name net} $relock {
  $net setDoNotTouch 1
}
utl::report "ECO metal: [dict size $mapped] spares used, $reconnected inputs connected, $moved register pins moved, [dict size $touched] nets touched"

# ----------------------------------------------------------------------
# 4. Routing of the touched nets only
# ----------------------------------------------------------------------

global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_metal.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_metal_antennas.log
utl::report "ECO metal: $destroyed wires taken up and routed again"

# No instance is added, removed, moved, turned or swapped
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_places $name]} {
    lappend changes "added $name"
  } elseif {[dict get $start_places $name] ne $now} {
    lappend changes "changed $name"
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $start_places]} {
  lappend changes "instance count [dict size $start_places] -> [llength [$block getInsts]]"
}
if {[llength $changes]} {
  metal::fail 983 "The base layers changed: [llength $changes] instances, such as [lrange $changes 0 4]."
}
utl::report "ECO metal: base layers kept, [dict size $start_places] instances as at the start"

# ----------------------------------------------------------------------
# 5. Extraction and 6. timing, both modes at both corners
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco_metal.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 0
  if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC_FILE)
  } else {
    read_sdc $::env(FLOW_SDC_FILE)
  }
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    utl::report [format "ECO metal %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

orfs_write_db $::env(ECO_OUTPUT)
