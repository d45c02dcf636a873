# =============================================================================
# pins.tcl : ports by interface and edge
# =============================================================================

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set die_box [$block getDieArea]
set edge_width  [expr {double([$die_box dx]) / $dbu}]
set edge_height [expr {double([$die_box dy]) / $dbu}]
set middle [expr {$edge_width / 2}]

# channel west, decision and feedback east, ring north, clocks and scan south
set_io_pin_constraint -pin_names [port_names {chan_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {dec_*}] \
  -region right:[expr {0.38 * $edge_height}]-[expr {0.96 * $edge_height}]
set_io_pin_constraint -pin_names [port_names {fb_*}] \
  -region right:[expr {[lindex $feedback_band 0] * $edge_height}]-[expr {[lindex $feedback_band 1] * $edge_height}]
set_io_pin_constraint -pin_names [port_names {ring_*}] -region top:*
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region bottom:[expr {0.25 * $edge_width}]-[expr {0.45 * $edge_width}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3
