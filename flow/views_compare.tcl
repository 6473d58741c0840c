# ======================================================================
# views_compare.tcl
# Port timing of a timing view against the routed block
# ======================================================================

set side      $::env(COMPARE_SIDE)
set views_dir $::env(VIEWS_DIR)
set view_name $::env(VIEW_NAME)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set out_dir   [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$views_dir/work"}]
set failures  0

set block_file $views_dir/work/compare_${mode}_${corner}_block.txt

# Largest difference allowed, in ps. The view interpolates its arcs over
# load and slew, which left under 1 ps between the two sides on this
# block. 2 ps stays clear of that and is a fifth of the smallest clock
# uncertainty, the 10 ps of ls_clk hold.
set tolerance 2.0

# The resets are asynchronous. The block bounds them by set_max_delay
# without clock latency, which a view cannot hold, so their setup
# figures are listed but not compared.
set asynchronous_inputs {ls_rst_n disp_rst_n reg_rst_n}

proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Port figures from the clock edge at the clock pin. For an input they
# are the latest and earliest arrival that its checks allow, for an
# output its latest and earliest arrival.
proc port_figures {pins} {
  # OpenSTA crashed on an arrival asked for before the first timing
  # update, so the worst slacks come first.
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set figures {}
  dict for {name pin} $pins {
    set values {}
    foreach edge {rise fall} {
      set late  [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[get_property $pin direction] eq "input"} {
        set setup_slack [get_property $pin slack_max_$edge]
        set hold_slack  [get_property $pin slack_min_$edge]
        if {[finite $late] && [finite $setup_slack]} {
          dict lappend values setup [expr {$late + $setup_slack}]
        }
        if {[finite $early] && [finite $hold_slack]} {
          dict lappend values hold [expr {$early - $hold_slack}]
        }
      } else {
        if {[finite $late]} {
          dict lappend values latest $late
        }
        if {[finite $early]} {
          dict lappend values earliest $early
        }
      }
    }
    set kinds [expr {[get_property $pin direction] eq "input" ? {setup min hold max} : {latest max earliest min}}]
    foreach {kind pick} $kinds {
      dict set figures $name $kind [expr {[dict exists $values $kind] ? [tcl::mathfunc::$pick {*}[dict get $values $kind]] : "none"}]
    }
  }
  return $figures
}

proc clock_sources {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# ======================================================================
# Block: routed database with the view's parasitics
# ======================================================================

if {$side eq "block"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)

  # Without ::clock_tree_built each port stands against its clock at the
  # pin, as in the top's SDC, and no launch shares the capture's tree
  set ::env(SCAN_EN_FREE) 0
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${view_name}_$corner.spef

  set sources [clock_sources]
  set pins    {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $sources && [get_property $port direction] in {input output}} {
      dict set pins $name [sta::get_port_pin $port]
    }
  }
  set figures [port_figures $pins]

  # A figure whose path starts or ends at a register file macro rests on
  # its typical view, and is an estimate
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  proc on_macro {pin macros} {
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
      return 0
    }
    expr {[get_property $cell ref_name] in $macros}
  }

  set stream [open $block_file w]
  set estimates 0
  dict for {name values} $figures {
    set port [get_ports $name]
    dict for {kind value} $values {
      set source "cells"
      if {$value ne "none"} {
        set delay [expr {$kind in {setup latest} ? "max" : "min"}]
        if {$kind in {setup hold}} {
          set path_end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
          set far_end  [expr {$path_end eq "" ? "" : [get_property $path_end endpoint]}]
        } else {
          set path_end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
          set far_end  [expr {$path_end eq "" ? "" : [get_property $path_end startpoint]}]
        }
        if {$far_end ne "" && [on_macro $far_end $macros]} {
          set source "macro"
          incr estimates
        }
        set value [format %.2f $value]
      }
      puts $stream [list $name $kind $value $source]
    }
  }
  close $stream
  verdict "block $corner $mode" [expr {[dict size $figures] > 0}] \
    "[dict size $figures] ports timed on [file tail $::env(FINAL_DB)] with [file tail ${view_name}_$corner.spef], $estimates figure(s) through a register file macro"
  finish
}

# ======================================================================
# View: the Liberty view as a cell in a wrapper
# ======================================================================

if {$side ne "view"} {
  verdict side 0 "unknown COMPARE_SIDE $side"
  finish
}

set block {}
if {[file exists $block_file]} {
  set stream [open $block_file r]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name kind value source
    dict set block $name $kind [list $value $source]
  }
  close $stream
}
if {[dict size $block] == 0} {
  verdict "compare $corner $mode" 0 "no figures of the block in [file tail $block_file]"
  finish
}

set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views_dir/${view_name}_${corner}_$mode.lib"}]
read_liberty $view_lib
set cell [lindex [get_lib_cells -quiet */$view_name] 0]
if {$cell eq ""} {
  verdict "compare $corner $mode" 0 "no cell $view_name in [file tail $view_lib]"
  finish
}

# Wrapper with the block's port names
set scalars {}
set buses   {}
foreach lib_pin [get_lib_pins -of_objects $cell] {
  set name      [get_name $lib_pin]
  set direction [get_property $lib_pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set scalars $name $direction
  }
}
set ports        {}
set declarations {}
set connections  {}
dict for {name direction} $scalars {
  if {![dict exists $buses $name]} {
    lappend ports $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
}
dict for {base indices} $buses {
  set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  lappend ports $base
  lappend declarations "  [dict get $directions $base] $range $base;"
  lappend connections ".$base\($base\)"
}
file mkdir $out_dir
set wrapper_file $out_dir/views_wrapper_${mode}_$corner.v
set stream [open $wrapper_file w]
puts $stream "// [file tail $wrapper_file], written by flow/views_compare.tcl"
puts $stream "module views_wrapper ([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $view_name u_$view_name ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $wrapper_file
link_design views_wrapper
read_sdc $::env(SDC_FILE)

# The view's clock-to-output arcs carry no derate, while its checks
# carry the block's. The top derates every cell's delays, the block's
# among them, as the block's own SDC does; the wrapper does the same.
set stream [open $::env(DERATE_SDC) r]
set derates 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*$} $line -> which factor]} {
    set_timing_derate $which $factor
    incr derates
  }
}
close $stream
verdict "derates $corner $mode" [expr {$derates == 2}] \
  "$derates global derate(s) from [file tail $::env(DERATE_SDC)] on the view's delays"
set_propagated_clock [all_clocks]

set sources [clock_sources]
set pins    {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $sources} {
    dict set pins $name [get_pins u_$view_name/$name]
  }
}
set view [port_figures $pins]

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# Figures by kind
set report_file $out_dir/compare_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "# [file tail $report_file], written by flow/views_compare.tcl"
puts $report "# [file tail $view_lib] against [file tail $::env(FINAL_DB)] with [file tail ${view_name}_$corner.spef], in ps"
puts $report [format "%-20s %-9s %10s %10s %10s  %s" port figure view block difference path]

set names     [lsort -unique [concat [dict keys $view] [dict keys $block]]]
set untimed   {}
set label     "$corner $mode"
foreach kind {setup hold latest earliest} {
  set compared  0
  set estimates 0
  set worst     0.0
  set worst_at  ""
  foreach name $names {
    set in_view  [expr {[dict exists $view $name $kind] ? [dict get $view $name $kind] : "absent"}]
    set in_block [expr {[dict exists $block $name $kind] ? [lindex [dict get $block $name $kind] 0] : "absent"}]
    set source   [expr {[dict exists $block $name $kind] ? [lindex [dict get $block $name $kind] 1] : "cells"}]
    if {$in_view eq "absent" && $in_block eq "absent"} {
      continue
    }
    set note [expr {$source eq "macro" ? " (estimate, register file macro on its typical view)" : ""}]
    if {$in_view in {none absent} || $in_block in {none absent}} {
      puts $report [format "%-20s %-9s %10s %10s %10s  %s" $name $kind $in_view $in_block - $source]
      if {$in_view eq $in_block} {
        lappend untimed "$name $kind"
      } else {
        verdict "$label $kind $name" 0 "view $in_view, block $in_block"
      }
      continue
    }
    set difference [expr {$in_view - $in_block}]
    puts $report [format "%-20s %-9s %10.2f %10.2f %+10.2f  %s" $name $kind $in_view $in_block $difference $source]
    if {$name in $asynchronous_inputs && $kind eq "setup"} {
      puts "NOTE $label $kind $name: asynchronous, not compared; view [format %.1f $in_view] ps from the clock pin, block [format %.1f $in_block] ps under its bound without clock latency"
      continue
    }
    incr compared
    if {$source eq "macro"} {
      incr estimates
    }
    if {abs($difference) > $tolerance} {
      verdict "$label $kind $name" 0 \
        [format "view %.2f ps, block %.2f ps, %+.2f ps apart (at most %.1f)%s" $in_view $in_block $difference $tolerance $note]
    }
    if {abs($difference) >= abs($worst)} {
      set worst    $difference
      set worst_at $name
    }
  }
  set ports [expr {$kind in {setup hold} ? "inputs" : "outputs"}]
  verdict "$label $kind" [expr {$compared > 0 && abs($worst) <= $tolerance}] \
    [format "%d %s, worst difference %+.2f ps at %s (at most %.1f)%s" $compared $ports $worst \
      [expr {$worst_at eq "" ? "none" : $worst_at}] $tolerance \
      [expr {$estimates ? ", $estimates estimate(s) through a register file macro" : ""}]]
}
close $report

# Neither side may leave a figure untimed but for inputs that reach no
# cell, ports held by case analysis and the hold of the asynchronous
# resets
set expected {}
set unloaded_file $views_dir/work/unloaded_inputs.txt
if {[file exists $unloaded_file]} {
  set stream [open $unloaded_file r]
  set expected [read $stream]
  close $stream
} else {
  verdict "$label untimed" 0 "no list of unloaded inputs from the layout step"
}
set stream [open $::env(SDC_FILE) r]
foreach {- held} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $stream]] {
  lappend expected {*}$held
}
close $stream
set other {}
set named {}
foreach item $untimed {
  lassign $item name kind
  dict lappend named $name $kind
  if {$name ni $expected && !($kind eq "hold" && $name in $asynchronous_inputs)} {
    lappend other "$kind of $name"
  }
}
verdict "$label untimed" [expr {[llength $other] == 0}] \
  "[dict size $named] ports with figures untimed in the view and the block, [llength $other] of them unexpected[expr {[llength $other] ? ", such as [lrange $other 0 4]" : ""}]"
finish
