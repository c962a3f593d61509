source flow/settings.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# delays of the routed top, tree included, for the controller simulation; tclk is a constant in func, so its arcs
# and those of the controllers' select flops are worked out apart, or they would read 0 and race the clock muxes
write_sdf -divider . -compute_unused_arcs $::env(SDF_FILE)
