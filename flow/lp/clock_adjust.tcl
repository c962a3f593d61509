# The grade S150's delay cell on the ADC capture leaves is left out: at 7.5 ns the falling-edge capture sits 0.35 ns
# after the ADC's 3.4 ns settle, and release 1.1's tree kept +0.774 ns of setup there at fast. So is its buffer on the
# tap banks' clock pins, which only made room in the sclk window for that late leaf (run r28).

# cclk controller branch
# The tree builder balances the cclk controller's own flops, which stay on the free cclk in every mode, against the
# gated tree in func, through a chain of single-load buffers. In shift the gated tree runs from tclk straight off its
# port buffer and arrives about 0.5 ns earlier at slow, so the controller flops alone set the shift skew (0.530 of
# 0.6 ns in release 1.1). The two chain buffers next to the controller's leaves are taken out, which moves those
# flops about 0.35 ns earlier at slow, between the two modes' arrivals.
set block [ord::get_db_block]
set controller_leaves [dict create]
foreach inst [$block getInsts] {
  # the clock gate itself stays on its leaf
  if {![string match u_occ_cclk.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" ||
      [[$inst getMaster] getName] eq "sg13g2_lgcp_1"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      dict set controller_leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaf_inputs [lsort -unique [lmap leaf [dict values $controller_leaves] {[input_net $leaf] getName}]]
if {[llength $leaf_inputs] != 1} {
  error "clock adjust: the cclk controller's leaves hang on [llength $leaf_inputs] nets, one expected"
}
set removed {}
set net [$block findNet [lindex $leaf_inputs 0]]
foreach step {1 2} {
  set chain_buffer [net_driver $net]
  if {$chain_buffer eq "NULL" || ![string match sg13g2_buf_* [[$chain_buffer getMaster] getName]]} {
    error "clock adjust: no chain buffer drives [$net getName]"
  }
  set upstream [input_net $chain_buffer]
  if {[llength [$upstream getITerms]] != 2} {
    error "clock adjust: [$upstream getName] is not a single-load chain net"
  }
  # the chain buffer's loads move to its input net, then the buffer and its output net go
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $chain_buffer} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  lappend removed [$chain_buffer getName]
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $net
  set net $upstream
}
puts "clock adjust: cclk controller chain buffers [join $removed {, }] taken out"
