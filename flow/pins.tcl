# ------------------------------------------------------------------
# pins.tcl: pin regions by edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set size  [expr {double([$block getDbUnitsPerMicron])}]
set die_x1 [expr {[$die xMax] / $size}]
set die_y1 [expr {[$die yMax] / $size}]

# The band between the SRAM rows takes the west and east pins
lassign [band_limits] band_y0 band_y1
# Clock pins sit on a met3 track (offset 0.34, pitch 0.68)
set band_middle [expr {0.68 * round(($band_y0 + $band_y1) / 2.0 / 0.68) + 0.34}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

place_pin -pin_name clk_core -layer $pin_layer_x -location [list 0 $band_middle] \
    -pin_size {2.0 0.3} -force_to_die_boundary
place_pin -pin_name clk_fs -layer $pin_layer_x -location [list $die_x1 $band_middle] \
    -pin_size {2.0 0.3} -force_to_die_boundary

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

set band_region [format "%.0f-%.0f" $band_y0 $band_y1]
set east_third  [format "%.0f-%.0f" [expr {$die_x1 * 2.0 / 3.0}] [expr {$die_x1 - $edge_channel}]]

# The clocks placed above are left out of their regions
set west_others  [lsearch -all -inline -not -exact [get_ports $west_pins] [get_ports clk_core]]
set east_others  [lsearch -all -inline -not -exact [get_ports $east_pins] [get_ports clk_fs]]

set_io_pin_constraint -region left:$band_region   -pin_names [lmap port $west_others {get_name $port}]
set_io_pin_constraint -region right:$band_region  -pin_names [lmap port $east_others {get_name $port}]
set_io_pin_constraint -region bottom:$east_third  -pin_names [lmap port [get_ports $south_pins] {get_name $port}]

place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y
