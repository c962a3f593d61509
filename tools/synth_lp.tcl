# usage: gatesyn tools/synth_lp.tcl MODULE OUT_DIR RTL_DIR SDC [count]
# release 1.3 of either level, from its own source copy, whose column module is bpr_acc_col_lp; register enables
# become clock gates
lassign $argv level out_dir rtl_dir sdc_file mode
set column bpr_acc_col_lp
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# libraries, macros last since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# scan flops come from the scan stage; sg13g2_slgcp_1 is the one inferred clock gate, since its SCE takes scan_en
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*}
# the kit's Liberty bars the gate as well
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files [list $rtl_dir/bpr_pkg.sv]
if {$level eq $column} {
  lappend files $rtl_dir/$column.sv $rtl_dir/bpr_sram_256x64.sv
} else {
  foreach f [lsort [glob $rtl_dir/*.sv]] {
    if {[file tail $f] ni [list bpr_pkg.sv $column.sv]} {
      lappend files $f
    }
  }
  # the column is hardened apart and placed four times
  read_rtl -blackbox $column $rtl_dir/$column.sv
}
read_rtl -top $level {*}$files

if {$mode eq "count"} {
  set_keep_hierarchy -all -min_size 50
}

link_design $level
# the constraints source the sign-off command's port budget procedures from there
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates and muxes stay as written: the controllers' and the wrappers' around sg13g2_slgcp_1
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_lgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_slgcp_1"]

# clock gates from register enables
# Six bits a gate, so that a gate drives its flops directly within the clock slew limit at typical.
# Free registers get no gate: synchronizer stages and reset synchronizers, since a gate would add a stage of
# latency before their first edge; the controllers' flops, which run on the free clock; the ADC capture and retime
# flops and the FIR sample window, which load every cycle; and the cclk registers, whose shift skew has no room.
set free_registers {}
if {$level ne $column} {
  set free_registers {
    *.stage1 *.stage2 u_occ_sclk.* u_occ_cclk.* u_front.capture_* u_front.retime_* u_fir.window*
    u_cclk_side.u_axis_out.* u_cclk_side.u_reg_port.* u_cclk_side.u_fifo.read_gray* u_cclk_side.u_fifo.read_ptr*
    u_cclk_side.u_ctrl_cdc.held* u_cclk_side.u_ctrl_cdc.queued* u_cclk_side.u_ctrl_cdc.request*
    u_cclk_side.u_tapcmd_cdc.answer_seen* u_cclk_side.u_tapcmd_cdc.clear_waiting* u_cclk_side.u_tapcmd_cdc.held_*
    u_cclk_side.u_tapcmd_cdc.request* u_cclk_side.u_tapcmd_cdc.timer* u_cclk_side.u_tapcmd_cdc.waiting*
    u_cclk_side.u_slip_cdc.ack* u_cclk_side.u_tap_sat_cdc.ack* u_cclk_side.u_drop_cdc.ack*
    u_cclk_side.u_count_cdc.ack* u_cclk_side.u_count_cdc.clear_answer* u_cclk_side.u_count_cdc.drops*
    u_cclk_side.u_count_cdc.turn*
  }
}
if {[llength $free_registers]} {
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 6 -except $free_registers
} else {
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 6
}

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
# the hints name the gated registers, for the equivalence check against the patched RTL
write_hints $out_dir/hints
report_results
report_wns -max
report_tns -max

if {$mode eq "count"} {
  report_cell_usage
} else {
  write_netlist $out_dir/synth.v
  write_register_record $out_dir/registers.tsv
  report_cell_usage -flat
  report_checks -path_count 5 -group_path_count 5
}
