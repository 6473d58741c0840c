# ======================================================================
# clock_balance.tcl
# Delay buffers on early ls_clk branches and leaf nets
# ======================================================================

# The tree builder balances each listed net on its own, so branches
# behind a regional gate differ by their depth, and registers behind an
# inferred gate arrive later than their neighbours on the regional net.
# Early branches and leaf nets are delayed by buffers until every sink
# lies within the window below the latest one, which itself never moves.

# The caller sets clock_balance::parasitics, placement or global_routing,
# the estimate that each round is timed on, clock_balance::prefix, which
# names the new cells and nets of its stage, and clock_balance::ls_clk,
# 1 to balance the ls_clk branches or 0 to match only the other clocks.
namespace eval clock_balance {
  variable window    $::env(CLOCK_BALANCE_WINDOW)
  variable step      12.0
  variable cell      BUFx4_ASAP7_75t_L
  variable inserted  0
}

# Nets below the ls_clk port, each with its driving branch and its sink
# pins: {net branch pins}
proc clock_balance::leaf_nets {} {
  set block   [ord::get_db_block]
  set found   {}
  set pending [list [list [[$block findBTerm ls_clk] getNet] trunk]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   [$inst getName]
      if {[string match ICG* $master]} {
        set below [expr {[regexp {^u_gate_} $name] ? $name : $branch}]
        lappend pending [list [[$inst findITerm GCLK] getNet] $below]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set below [expr {[string match clock_free_buffer_* $name] ? $name : $branch}]
        lappend pending [list [[$inst findITerm Y] getNet] $below]
      } else {
        lappend pins "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins]} {
      lappend found [list $net $branch $pins]
    }
  }
  return $found
}

proc clock_balance::span {pins} {
  set low   1e9
  set high -1e9
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# One round: every group whose earliest sink lies below the window, and
# whose latest sink has room under the top, gets one buffer
proc clock_balance::round {groups top insert} {
  variable window
  variable step
  set count 0
  dict for {key pins} $groups {
    lassign [clock_balance::span $pins] low high
    if {$low < $top - $window && $high + $step <= $top} {
      {*}$insert $key $pins
      incr count
    }
  }
  return $count
}

proc clock_balance::delay_branch {branch pins} {
  variable cell
  variable inserted
  variable prefix
  set pin [expr {[string match clock_free_buffer_* $branch] ? "A" : "CLK"}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins "$branch/$pin"] \
    -buffer_name ${prefix}_buffer_$inserted -net_name ${prefix}_net_$inserted
  incr inserted
}

# A leaf net that a buffer drives alone gets the delay ahead of that
# buffer, which keeps its drive. Otherwise only the net's register and
# macro pins move behind a new buffer sized for them, and the gates and
# buffers on the same net keep their timing.
proc clock_balance::delay_net {net pins} {
  variable cell
  variable inserted
  variable prefix
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && $loads == [llength $pins]} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/A"] \
      -buffer_name ${prefix}_buffer_$inserted -net_name ${prefix}_net_$inserted
  } else {
    set size [expr {[llength $pins] <= 8 ? "BUFx4" : ([llength $pins] <= 20 ? "BUFx8" : "BUFx12f")}]
    insert_buffer -buffer_cell ${size}_ASAP7_75t_L -load_pins [get_pins $pins] \
      -buffer_name ${prefix}_buffer_$inserted -net_name ${prefix}_net_$inserted
  }
  incr inserted
}

proc clock_balance::top {leaves} {
  set top -1e9
  set where ""
  foreach leaf $leaves {
    foreach name [lindex $leaf 2] {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival > $top} {
        set top $arrival
        set where $name
      }
    }
  }
  utl::report [format "Clock balance: latest sink %s at %.1f" $where $top]
  return $top
}

# ----------------------------------------------------------------------
# Branches, then leaf nets
# ----------------------------------------------------------------------

report_worst_slack -max -digits 1
set leaves [clock_balance::leaf_nets]
set top    [clock_balance::top $leaves]
utl::report [format "Clock balance: latest ls_clk sink at %.1f, window %.1f" $top $clock_balance::window]
set passes [expr {$clock_balance::ls_clk ? 6 : 0}]

for {set pass 0} {$pass < $passes} {incr pass} {
  set branches {}
  foreach leaf [clock_balance::leaf_nets] {
    lassign $leaf net branch pins
    if {$branch ne "trunk"} {
      dict lappend branches $branch {*}$pins
    }
  }
  if {![clock_balance::round $branches $top clock_balance::delay_branch]} {
    break
  }
  estimate_parasitics -$clock_balance::parasitics
  report_worst_slack -max -digits 1
}

for {set pass 0} {$pass < $passes} {incr pass} {
  set nets {}
  foreach leaf [clock_balance::leaf_nets] {
    lassign $leaf net branch pins
    dict set nets $net $pins
  }
  if {![clock_balance::round $nets $top clock_balance::delay_net]} {
    break
  }
  estimate_parasitics -$clock_balance::parasitics
  report_worst_slack -max -digits 1
}

# ----------------------------------------------------------------------
# disp_clk and reg_clk
# ----------------------------------------------------------------------

# In shift mode one scan clock drives all three ports, and the paths
# between the functional domains become paths of that one clock. Their
# hold holds only if the three trees reach their registers at about the
# same time, so a chain of buffers at the disp_clk and reg_clk ports
# brings each tree's mean arrival up to that of ls_clk. In functional
# mode the clocks are asynchronous and their port budgets count from
# the mean arrival, so the added latency costs nothing there.
proc clock_balance::mean {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc clock_balance::port_sinks {port} {
  set block   [ord::get_db_block]
  set pins    {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

set ls_pins {}
foreach leaf [clock_balance::leaf_nets] {
  lappend ls_pins {*}[lindex $leaf 2]
}
set ls_mean [clock_balance::mean $ls_pins]
foreach port {disp_clk reg_clk} {
  set pins [clock_balance::port_sinks $port]
  for {set count 0} {$count < 16} {incr count} {
    set mean [clock_balance::mean $pins]
    if {$mean + $clock_balance::step >= $ls_mean} {
      break
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] \
      -buffer_name ${clock_balance::prefix}_${port}_buffer_$count -net_name ${clock_balance::prefix}_${port}_net_$count
    estimate_parasitics -$clock_balance::parasitics
    report_worst_slack -max -digits 1
  }
  utl::report [format "Clock balance: %s mean arrival %.1f after %d buffers, ls_clk mean %.1f" \
    $port [clock_balance::mean $pins] $count $ls_mean]
}

set leaves [clock_balance::leaf_nets]
set early 1e9
global_connect
foreach leaf $leaves {
  lassign [clock_balance::span [lindex $leaf 2]] low high
  set early [expr {min($early, $low)}]
}
utl::report [format "Clock balance: %d delay buffers, ls_clk sinks from %.1f to %.1f" \
  $clock_balance::inserted $early [clock_balance::top $leaves]]
