source flow/lp/settings.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set mode $::env(MODE)

# The mode is the session's only one and owns the scenes of both corners before its constraints are read,
# so the port budgets find the propagated tree and take a reference pin (a mode read beside another finds none).
set_mode $mode
foreach library_corner $corners {
  read_spef -corner $library_corner $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $library_corner].spef
}
read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
write_sdc $::env(HANDOFF_DIR)/${module}_$mode.sdc
puts "handoff: $level $mode, constraints of $module"
