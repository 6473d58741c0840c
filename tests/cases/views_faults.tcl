# ======================================================================
# views_faults.tcl
# Timing view with four arcs shifted by 5 ps
# ======================================================================

# Copies a Liberty view and moves one arc of each kind that the view
# comparison judges: a setup check, a hold check, and the late and early
# clock-to-output of one output each. Every edit must find its table.
# Usage: tclsh views_faults.tcl VIEW FAULTY_VIEW

lassign $argv view_file faulty_file

# pin, timing type, early or late group, tables, shift in ps
set faults {
  stream0_valid setup_rising any   {rise_constraint fall_constraint} 5
  packet_valid  hold_rising  any   {rise_constraint fall_constraint} 5
  stream1_ready rising_edge  late  {cell_rise cell_fall}             5
  csr_ack       rising_edge  early {cell_rise cell_fall}             -5
}

proc shifted {line amount} {
  set result ""
  set start  0
  foreach {whole numbers} [regexp -all -inline -indices {"([-0-9.,]+)"} $line] {
    lassign $numbers first last
    append result [string range $line $start [expr {$first - 1}]]
    set values [split [string range $line $first $last] ,]
    append result [join [lmap value $values {format %.2f [expr {$value + $amount}]}] ,]
    set start [expr {$last + 1}]
  }
  append result [string range $line $start end]
  return $result
}

set input  [open $view_file r]
set output [open $faulty_file w]
set pin    ""
set type   ""
set early  0
set table  ""
set amount ""
set values 0
set edited {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type  ""
    set early 0
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set early 0
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set early 1
  } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
    set amount ""
    foreach {fault_pin fault_type group tables shift} $faults {
      if {$pin eq $fault_pin && $type eq $fault_type && $table in $tables
          && ($group eq "any" || ($group eq "early") == $early)} {
        set amount $shift
        dict lappend edited "$fault_pin $fault_type $group" $table
      }
    }
  } elseif {$amount ne "" && ($values || [string match "*values(*" $line])} {
    set values 1
    set line [shifted $line $amount]
    if {[string match "*);*" $line]} {
      set values 0
      set amount ""
    }
  }
  puts $output $line
}
close $input
close $output

set missing {}
foreach {fault_pin fault_type group tables shift} $faults {
  set key "$fault_pin $fault_type $group"
  if {![dict exists $edited $key] || [llength [dict get $edited $key]] != [llength $tables]} {
    lappend missing $key
  } else {
    puts "fault: $key shifted by $shift ps in [join [dict get $edited $key] { and }]"
  }
}
if {[llength $missing]} {
  puts "tables not found: [join $missing {; }]"
  exit 1
}
