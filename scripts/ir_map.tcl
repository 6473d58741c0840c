# ======================================================================
# ir_map.tcl
# Static drop map and its share by grid stage
# ======================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set net_name $::env(NET)
set net   [$block findNet $net_name]
set supply 0.7
set level [expr {$net_name eq "VDD" ? $supply : 0.0}]

# ----------------------------------------------------------------------
# Grid under test
# ----------------------------------------------------------------------

# A trial grid replaces the routed one in memory only. The final stage
# takes the band's blockage off, so it is laid again from the floorplan
# DEF first, as the flow lays it before the grid.
if {[info exists ::env(PDN_SCRIPT)] && $::env(PDN_SCRIPT) ne ""} {
  foreach supply_net {VDD VSS} {
    foreach swire [[$block findNet $supply_net] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set m7 [$tech findLayer M7]
  set stream [open $::env(BAND_DEF)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*- LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      odb::dbObstruction_create $block $m7 $x0 $y0 $x1 $y1
    }
  }
  close $stream
  source $::env(PDN_SCRIPT)
  pdngen
}

# ----------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------

# Sheet resistance in ohm per square and cut resistance in ohm, the
# values that the sign-off command uses for this kit (its drop analysis
# of run signoff-1.0). The platform gives M8 and M9 none.
set ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.38   V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
}
proc set_resistances {ideal} {
  global ohms tech
  dict for {layer value} $ohms {
    if {$layer in $ideal} {
      set value 1e-6
    }
    [$tech findLayer $layer] setResistance $value
  }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Each instance's power from the sign-off power table, and the
# specification's 5 mW added for each macro
set macro_watts [expr {$::env(MACRO_MW) / 1000.0}]
set watts [dict create]
set stream [open $::env(POWER_FILE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $stream

# Every row must name an instance of the layout, or a table of another
# layout would pass unnoticed with its power lost
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] 1
}
set strangers [lmap name [dict keys $watts] {expr {[dict exists $names $name] ? [continue] : $name}}]
if {[llength $strangers]} {
  utl::error FLW 973 "[llength $strangers] rows of $::env(POWER_FILE) name no instance of the layout: [lrange $strangers 0 4]"
}

set total 0.0
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  }
  if {[[$inst getMaster] isBlock]} {
    set power [expr {$power + $macro_watts}]
  }
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr powered
  }
}
if {$powered == 0} {
  utl::error FLW 970 "No instance power read from $::env(POWER_FILE)."
}
utl::report [format "Power: %.2f mW in %d instances" [expr {$total * 1000}] $powered]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

# Worst drop over the instances' pins, from the solver's voltage file
proc worst_drop {file} {
  global level
  set worst -1.0
  set where ""
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $x $y]
    }
  }
  close $stream
  if {$worst < 0} {
    utl::error FLW 971 "No voltage in $file."
  }
  return [list $worst {*}$where]
}

set prefix $::env(OUT_PREFIX)
set_resistances {}
analyze_power_grid -net $net_name -voltage_file $prefix.voltage.csv
lassign [worst_drop $prefix.voltage.csv] worst worst_inst worst_x worst_y

# Heat maps by layer, and the picture on M5, which runs over the macros
gui::show {
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop GridX 1
  gui::set_heatmap IRDrop GridY 1
  foreach layer {M1 M4 M5 M6 M7 M8} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $prefix.$layer.csv
  }

  if {[info exists ::env(IMAGE_FILE)]} {
    gui::set_heatmap IRDrop Layer M5
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    set resolution 0.12
    if {[info exists ::env(IMAGE_RESOLUTION)]} {
      set resolution $::env(IMAGE_RESOLUTION)
    }
    file delete -force $::env(IMAGE_FILE)
    save_image -resolution $resolution $::env(IMAGE_FILE)
    if {![file exists $::env(IMAGE_FILE)]} {
      utl::error FLW 972 "No picture written to $::env(IMAGE_FILE)."
    }
  }
} false

# Share of each stage: the drop that goes when the stage has no resistance
set stages {
  "M8 straps"                 {M8 V8}
  "stacks M5 to M8"           {V5 V6 M7 V7}
  "M6 straps"                 {M6}
  "M5 straps"                 {M5}
  "M4 rails and V4 cuts"      {M4 V4}
  "cell rails M1 to M3"       {M1 V1 M2 V2 M3 V3}
}
set report [open $::env(REPORT_FILE) w]
puts $report [format "net %s  power %.2f mW  worst drop %.2f mV (%.2f%%) at %s (%s, %s)" \
  $net_name [expr {$total * 1000}] [expr {$worst * 1000}] [expr {100 * $worst / $supply}] \
  $worst_inst $worst_x $worst_y]
puts $report [format "%-24s %-20s %10s %10s %7s" stage layers "drop (mV)" "share (mV)" share]
set sum 0.0
foreach {stage layers} $stages {
  set_resistances $layers
  analyze_power_grid -net $net_name -voltage_file $prefix.ideal.csv
  set drop [lindex [worst_drop $prefix.ideal.csv] 0]
  set share [expr {$worst - $drop}]
  set sum [expr {$sum + $share}]
  puts $report [format "%-24s %-20s %10.2f %10.2f %6.1f%%" $stage $layers \
    [expr {$drop * 1000}] [expr {$share * 1000}] [expr {100 * $share / $worst}]]
}
puts $report [format "%-24s %-20s %10s %10.2f %6.1f%%" "sum of shares" "" "" \
  [expr {$sum * 1000}] [expr {100 * $sum / $worst}]]
close $report
file delete $prefix.ideal.csv
