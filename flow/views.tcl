# A timing view is written from a copy of the level's constraints without set_driving_cell, since the level
# above supplies the drivers of the ports itself.
proc view_sdc_copy {sdc_file copy_dir} {
  file mkdir $copy_dir
  foreach sdc [glob [file dirname $sdc_file]/*.sdc] {
    set source_file [open $sdc]
    set copy_file [open $copy_dir/[file tail $sdc] w]
    while {[gets $source_file line] >= 0} {
      if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy_file $line
      }
    }
    close $source_file
    close $copy_file
  }
  return $copy_dir/[file tail $sdc_file]
}

# The abstract closes the routing layers over the whole block, and its supply pins are the TopMetal1 straps alone,
# which the straps of the level above overlay.
proc write_block_lef {lef_name} {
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
