# The column's bins arrive on a bus that the feed shares with all four columns and changes every cycle, while each
# column loads them once a slot. Their registers lie at the east end of the channel, beside the ports, so that the
# wires that switch every cycle are short and the long ones to the adders switch once a slot.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks_east 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set banks_east [expr {max($banks_east, [[$inst getBBox] xMax])}]
    set channel_low [expr {min([info exists channel_low] ? $channel_low : 1e12, [[$inst getBBox] yMax])}]
    set channel_high [expr {max([info exists channel_high] ? $channel_high : 0, [[$inst getBBox] yMin])}]
  }
}
set region_width [expr {round(110.0 * $dbu)}]
set region [odb::dbRegion_create $block bins_at_ports]
odb::dbBox_create $region [expr {$banks_east - $region_width}] [expr {round($channel_low)}] $banks_east [expr {round($channel_high)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region bins_at_ports]
set members 0
foreach inst [$block getInsts] {
  if {[string match y_bins_q* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members bin registers at the ports, x from [expr {($banks_east - $region_width) / double($dbu)}] um"
