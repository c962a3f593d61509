# stitch the scan flops by location: a serpentine over horizontal bands, cut into balanced chains
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {50.0 * $dbu}]
set buffer_masters {sg13g2_buf_* sg13g2_inv_*}

proc master_matches {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the clock source of a flop and whether it sees the falling edge, through buffers, inverters and the release's
# clock gates, whose flops belong to the chain of the gate's own clock
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list port [expr {$inversions % 2}]]
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_master} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![master_matches $driver $::buffer_masters]} {
      set name [$driver getName]
      foreach domain {sclk cclk} {
        if {[string match "*u_occ_$domain*" $name]} {
          return [list $domain [expr {$inversions % 2}]]
        }
      }
      return [list $name [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[input_iterm $driver] getNet]
  }
  return [list none 0]
}

proc serpentine_key {x y} {
  set band [expr {int($y / $::band_height)}]
  if {$band % 2} {
    set x [expr {1000000000 - $x}]
  }
  return [format "%06d%012d" $band $x]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# a tie cell that drove an output in the RTL gives way to the chain
proc free_net_of_ties {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set others 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          incr others
        }
      }
      if {$others == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
}

# elements: {sort key, domain, falling edge, kind, object, length}
set elements {}
set column_length 0
if {$is_top} {
  set chain_file [open $column_dir/scan_chains.txt]
  while {[gets $chain_file line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      set column_length [lindex $line 3]
    }
  }
  close $chain_file
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [clock_source $inst] domain falling
    if {$domain eq "port"} {
      set domain sclk
    }
    lassign [$inst getLocation] x y
    lappend elements [list [serpentine_key $x $y] $domain $falling flop $inst 1]
  } elseif {[[$inst getMaster] getName] eq $::column_cell} {
    set pin_box [[$inst findITerm scan_in] getBBox]
    lappend elements [list [serpentine_key [$pin_box xMin] [$pin_box yMin]] sclk 0 column $inst $column_length]
  }
}

if {$is_top} {
  set chain_domains {sclk sclk sclk sclk sclk sclk sclk cclk}
} else {
  set chain_domains {sclk}
}

# falling-edge capture flops head the first chain of their domain; each column takes a chain of its own after
# that, and the flops fill every chain to an equal length
set chains {}
set domains {}
foreach domain $chain_domains {
  if {$domain ni $domains} {
    lappend domains $domain
  }
}
foreach element $elements {
  if {[lindex $element 1] ni $domains} {
    error "scan: [[lindex $element 4] getName] is clocked from [lindex $element 1], which has no chain"
  }
}
foreach domain $domains {
  set falling {}
  set rising {}
  set columns {}
  foreach element [lsort -index 0 $elements] {
    if {[lindex $element 1] ne $domain} {
      continue
    }
    if {[lindex $element 3] eq "column"} {
      lappend columns $element
    } elseif {[lindex $element 2]} {
      lappend falling $element
    } else {
      lappend rising $element
    }
  }
  set flops [concat $falling $rising]
  set count [llength [lsearch -all $chain_domains $domain]]
  set total [llength $flops]
  foreach column $columns {
    incr total [lindex $column 5]
  }
  set first [llength [dict keys $chains]]
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    dict set quota $k $length
    dict set heads $k {}
  }
  set k [expr {[llength $falling] > 0 && $count > 1 ? 1 : 0}]
  foreach column $columns {
    dict lappend heads $k $column
    dict set quota $k [expr {[dict get $quota $k] - [lindex $column 5]}]
    set k [expr {($k + 1) % $count}]
  }
  set next 0
  for {set k 0} {$k < $count} {incr k} {
    set take [dict get $quota $k]
    # a column follows the first flop of its chain: a scan_in port wired to a column's pin reads to sign-off as an
    # asynchronous input into sclk, since the column's timing view shows no scan enable behind it
    set own [lrange $flops $next [expr {$next + $take - 1}]]
    set members [concat [lrange $own 0 0] [dict get $heads $k] [lrange $own 1 end]]
    incr next $take
    set length 0
    foreach member $members {
      incr length [lindex $member 5]
    }
    dict set chains [expr {$first + $k}] [list $domain $length $members]
  }
}

# chain indexes follow the ports: sclk chains first, then cclk
set and_master [$db findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set map [open $build_dir/scan_chains.txt w]
set index 0
foreach key [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $key] domain length members
  # no chain may end on the first stage of a synchronizer
  set tail [lindex $members end 4]
  if {[string match {*stage1*} [$tail getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  if {$is_top} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
  } else {
    set in_port [$block findBTerm scan_in]
    set out_port [$block findBTerm scan_out]
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $previous
  }
  puts $map "chain $index $domain $length"
  foreach member $members {
    lassign $member sort_key member_domain falling kind inst size
    if {$kind eq "flop"} {
      set input [$inst findITerm SCD]
      set output [$inst findITerm Q]
    } else {
      set input [$inst findITerm scan_in]
      set output [$inst findITerm scan_out]
      free_net_of_ties [$input getNet]
    }
    $input disconnect
    $input connect $previous
    set previous [net_of $output "scan_net_[$inst getName]"]
    puts $map "  [$inst getName] $kind [expr {$falling ? "falling" : "rising"}] $size"
  }
  set out_net [$out_port getNet]
  free_net_of_ties $out_net
  if {$is_top} {
    # scan_out is constant outside shift
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    [$gate findITerm X] connect $out_net
    set tail_inst [lindex $members end 4]
    lassign [$tail_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    # the column's tail drives its port; the top gates it
    $out_port disconnect
    $out_port connect $previous
    odb::dbNet_destroy $out_net
  }
  puts "scan: chain $index on $domain, $length flops"
  incr index
}
close $map
