# tile: two banks stacked, pins facing an 80 um channel that holds the read-modify-write logic
set sram_width 784.48
set sram_height 118.78
set channel 80.0
set die_width [expr {1668 * $site_width}]
set die_height [expr {88 * $row_height}]
set sram_x [expr {6 * $site_width}]
set lower_y [expr {2 * $row_height}]
set upper_y [expr {$lower_y + $sram_height + $channel}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source flow/tracks.tcl

place_macro -macro_name [get_full_name [get_cells *u_acc_even*]] -location [list $sram_x $lower_y] -orientation MX -exact
place_macro -macro_name [get_full_name [get_cells *u_acc_odd*]] -location [list $sram_x $upper_y] -orientation R0 -exact
set macro_halo 2.0

set halo_rows [expr {int(ceil($macro_halo / $row_height))}]
set even_row [expr {int(ceil(($lower_y + $sram_height) / $row_height)) + $halo_rows}]
set odd_row [expr {int(floor($upper_y / $row_height)) - $halo_rows - 1}]
set anchored [anchor_read_flops u_acc_even.u_macro $even_row 1 0.0 0.0]
incr anchored [anchor_read_flops u_acc_odd.u_macro $odd_row -1 0.0 0.0]
puts "floorplan: $anchored read data flops fixed at the banks' pins"

# ports on the east edge, centred on the channel; the spine lies east of the R0 copies
set port_low [expr {$lower_y + $sram_height - 30.0}]
set port_high [expr {$upper_y + 30.0}]
set clock_y [expr {($lower_y + $sram_height + $upper_y) / 2.0}]
place_pin -pin_name clk -layer Metal3 -location [list $die_width $clock_y] -force_to_die_boundary
set data_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $data_ports -region right:$port_low-$port_high
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
