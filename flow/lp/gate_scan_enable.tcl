# Synthesis ties the SCE pin of every clock gate that it infers low. In shift the gate must pass every tclk edge,
# so each such SCE takes scan_en, as the scan flops' SCE pins do. Gates that the RTL instantiates take scan_en there.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tie {inst} {
  expr {$inst ne "NULL" && [string match sg13g2_tie* [[$inst getMaster] getName]]}
}

set tied_nets [dict create]
set enabled 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net ne "NULL" && ![is_tie [net_driver_inst $net]]} {
    continue
  }
  if {$net ne "NULL"} {
    dict set tied_nets [$net getName] $net
  }
  $sce disconnect
  $sce connect $scan_enable
  incr enabled
}

# a tie cell left without loads goes with its net
set ties_removed 0
dict for {name net} $tied_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set tie [net_driver_inst $net]
    if {[is_tie $tie]} {
      odb::dbInst_destroy $tie
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}

# no gate may keep a constant or open SCE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [is_tie [net_driver_inst $net]]} {
      error "scan: clock gate [$inst getName] has no scan_en at SCE"
    }
  }
}
puts "scan: $enabled of $gates clock gates take scan_en at SCE, $ties_removed tie cells removed"
