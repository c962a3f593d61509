source flow/settings.tcl
read_db $build_dir/place_dp.odb

# the view is timed without the port driver, which the top supplies itself
set sdc_dir [file dirname $::env(SDC_FILE)]
set view_dir $build_dir/view_sdc_$corner
file mkdir $view_dir
foreach sdc [glob $sdc_dir/*.sdc] {
  set source_file [open $sdc]
  set copy_file [open $view_dir/[file tail $sdc] w]
  while {[gets $source_file line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy_file $line
    }
  }
  close $source_file
  close $copy_file
}
set sdc_copy $view_dir/[file tail $::env(SDC_FILE)]
read_sdc $sdc_copy
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bpr_acc_col_$corner $column_dir/bpr_acc_col_$corner.lib
if {$corner eq "slow"} {
  # routing layers are closed over the whole tile, and the supply pins are the TopMetal1 straps alone,
  # which the top's straps overlay
  set lef_name $column_dir/bpr_acc_col.lef
  write_abstract_lef -bloat_occupied_layers $lef_name
  set lef_file [open $lef_name]
  set lines [split [read $lef_file] "\n"]
  close $lef_file
  set kept {}
  set in_obs 0
  set in_supply 0
  set skipping 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$word eq "PIN" && [lindex $line 1] in {VDD VSS}} {
      set in_supply 1
    } elseif {$word eq "END" && ($in_obs || ($in_supply && [lindex $line 1] in {VDD VSS}))} {
      set in_obs 0
      set in_supply 0
      set skipping 0
    } elseif {($in_obs || $in_supply) && $word eq "LAYER"} {
      set skipping [expr {$in_obs ? [lindex $line 1] eq "TopMetal1" : [lindex $line 1] ne "TopMetal1"}]
    } elseif {$in_supply && $word eq "END"} {
      set skipping 0
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set lef_file [open $lef_name w]
  puts -nonewline $lef_file [join $kept "\n"]
  close $lef_file
}
