# ======================================================================
# pin_placement.tcl
# Port sides and regions from the floorplan plan
# ======================================================================

source $::env(PLAN_TCL)

set plan [plan::geometry]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set die        [[ord::get_db_block] getDieArea]
set die_x1     [plan::to_um [$die xMax]]
set die_y0     [plan::to_um [$die yMin]]
set die_y1     [plan::to_um [$die yMax]]
set east_span  [expr {$die_y1 - $die_y0}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------
# East edge: PHY lanes and ls_clk
# ----------------------------------------------------------------------

# Lane N takes the N-th quarter of the east edge from the north, beside
# its lane band.
for {set lane 0} {$lane < 4} {incr lane} {
  set top    [expr {$die_y1 - $lane * $east_span / 4.0}]
  set bottom [expr {$top - $east_span / 4.0}]
  set names  [concat [port_names "phy${lane}_word\[*\]"] [port_names "phy_lane_active\[$lane\]"]]
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "right:%.3f-%.3f" [expr {$bottom + 1.0}] [expr {$top - 1.0}]]
}

# The clock trunk runs from the middle of the east edge to the centre
place_pin -pin_name ls_clk -layer $::env(PIN_LAYER_H) \
  -location [list $die_x1 [expr {($die_y0 + $die_y1) / 2.0}]] -force_to_die_boundary

# ----------------------------------------------------------------------
# West edge: streams and packets level with their macros
# ----------------------------------------------------------------------

lassign [dict get $plan stream_size] stream_w stream_h
lassign [dict get $plan packet_size] packet_w packet_h

for {set stream 0} {$stream < 4} {incr stream} {
  set bottom [dict get $plan rows $stream]
  set names  [concat stream${stream}_valid stream${stream}_ready [port_names "stream${stream}_data\[*\]"]]
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "left:%.3f-%.3f" $bottom [expr {$bottom + $stream_h}]]
}

# The packet pins share the packet macro's latitude below the columns
set bottom [dict get $plan rows packet]
set top    [expr {min([dict get $plan rows 3], $bottom + $packet_h)}]
set names  [concat packet_valid packet_ready [port_names "packet_data\[*\]"]]
set_io_pin_constraint -pin_names $names -group -order \
  -region [format "left:%.3f-%.3f" $bottom $top]

# disp_clk feeds the write side of every macro, so it enters at the
# middle of the macro column.
set column_middle [expr {([dict get $plan rows 3] + [dict get $plan rows 0] + $stream_h) / 2.0}]
place_pin -pin_name disp_clk -layer $::env(PIN_LAYER_H) \
  -location [list 0 $column_middle] -force_to_die_boundary

# ----------------------------------------------------------------------
# West edge: register port, resets and scan
# ----------------------------------------------------------------------

set names [concat csr_req csr_write [port_names "csr_addr\[*\]"] [port_names "csr_wdata\[*\]"] \
                  csr_ack [port_names "csr_rdata\[*\]"] reg_clk]
set_io_pin_constraint -pin_names $names -group -order -region left:*

set_io_pin_constraint -pin_names {ls_rst_n disp_rst_n reg_rst_n} -region left:*

set names [concat scan_en [port_names "scan_in\[*\]"] [port_names "scan_out\[*\]"]]
set_io_pin_constraint -pin_names $names -group -order -region left:*

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
  -exclude top:* -exclude bottom:*
