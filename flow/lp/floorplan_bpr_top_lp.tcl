# outline: release 1.1's, which release 1.3 keeps so that it takes the same slot in the chip; the starting utilization
# of all cells of every level, scan flops counted, and the ten SRAMs is measured on it
set die_width 2165.28
set die_height 1353.24
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set top_cells 0.0
set top_srams 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $column_cell} {
    continue
  }
  set plain 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {[dict exists $scan_twin $name] && !$plain} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  if {[$master isBlock]} {
    set top_srams [expr {$top_srams + [master_area $master]}]
  } else {
    set top_cells [expr {$top_cells + [master_area $master]}]
  }
}
set column_file [open $column_dir/cell_area.txt]
set column_areas [dict create {*}[read $column_file]]
close $column_file
set column_count [llength [get_cells -quiet *u_acc_col*]]
set column_cells [expr {$column_count * [dict get $column_areas cell_area_um2]}]
set column_srams [expr {$column_count * [dict get $column_areas macro_area_um2]}]
set total_area [expr {$top_cells + $top_srams + $column_cells + $column_srams}]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_area [expr {($core_right - $margin_x) * ($core_top - $margin_y)}]
set outline [open $build_dir/outline.txt w]
foreach {key value} [list top_cells_um2 $top_cells top_srams_um2 $top_srams column_cells_um2 $column_cells \
                          column_srams_um2 $column_srams total_um2 $total_area die_width_um $die_width die_height_um $die_height \
                          core_um2 $core_area utilization_pct [expr {100.0 * $total_area / $core_area}]] {
  puts $outline "$key [format %.2f $value]"
}
close $outline
puts [format "floorplan: starting utilization %.2f%% on the kept outline" [expr {100.0 * $total_area / $core_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source flow/tracks.tcl

# tiles: 800.64 x 332.64 um, west from the south after the corner; east mirrored
set tile_width 800.64
set tile_height 332.64
set tile_gap [expr {3 * $row_height}]
set corner_top [expr {$margin_y + 51 * $row_height}]
set tap_y $corner_top
set column_y0 [expr {$tap_y + $tile_height + $tile_gap}]
set column_y1 [expr {$column_y0 + $tile_height + $tile_gap}]
set west_x $margin_x

# the column's core starts at its corner, so a west copy at the top's core corner has its straps on the
# top's; east copies are mirrored and land on the pitch from the other side
set east_phase [expr {fmod($margin_x + 2.0 * $strap_offset - $tile_width, $strap_pitch)}]
if {$east_phase < 0} {
  set east_phase [expr {$east_phase + $strap_pitch}]
}
set east_x [expr {floor(($core_right - $tile_width - $east_phase) / $strap_pitch) * $strap_pitch + $east_phase}]

# tap pair: the column's tile, flat in the top
set sram_x [expr {$west_x + 6 * $site_width}]
set sram_height 118.78
set channel 80.0
set tap_lower_y [expr {$tap_y + 2 * $row_height}]
set tap_upper_y [expr {$tap_lower_y + $sram_height + $channel}]
place_macro -macro_name [get_full_name [get_cells *u_tap_even*]] -location [list $sram_x $tap_lower_y] -orientation MX -exact
place_macro -macro_name [get_full_name [get_cells *u_tap_odd*]] -location [list $sram_x $tap_upper_y] -orientation R0 -exact

set macro_halo 2.0

set halo_rows [expr {int(ceil($macro_halo / $row_height))}]
set even_row [expr {int(ceil(($tap_lower_y + $sram_height - $margin_y) / $row_height)) + $halo_rows}]
set odd_row [expr {int(floor(($tap_upper_y - $margin_y) / $row_height)) - $halo_rows - 1}]
set anchored [anchor_read_flops u_tap_even.u_macro $even_row 1 $margin_x $margin_y]
incr anchored [anchor_read_flops u_tap_odd.u_macro $odd_row -1 $margin_x $margin_y]
puts "floorplan: $anchored read data flops fixed at the tap banks' pins"

place_macro -macro_name [get_full_name [get_cells *u_acc_col0*]] -location [list $west_x $column_y0] -orientation R0 -exact
place_macro -macro_name [get_full_name [get_cells *u_acc_col1*]] -location [list $west_x $column_y1] -orientation R0 -exact
place_macro -macro_name [get_full_name [get_cells *u_acc_col2*]] -location [list $east_x $column_y0] -orientation MY -exact
place_macro -macro_name [get_full_name [get_cells *u_acc_col3*]] -location [list $east_x $column_y1] -orientation MY -exact

# spine between the tiles
set spine_west [expr {$west_x + $tile_width}]
set spine_east $east_x
puts [format "floorplan: die %.2f x %.2f um, spine %.2f..%.2f um" $die_width $die_height $spine_west $spine_east]

# ports: release 1.1's shapes and order from the grade S150's pin table, so that release 1.3 takes release 1.1's slot in
# the chip
source flow/s150/release_1_1_pins.tcl
