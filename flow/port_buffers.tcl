# every port that switches meets a buffer of its own; buffer_ports passes over ports under case analysis and some
# scan ports, so each port still wired straight to logic gets one here
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set clock_ports {sclk cclk clk}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set direction [$bterm getIoType]
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set is_buffer [string match sg13g2_buf_* [$master getName]]
    if {($direction eq "INPUT" && [$iterm isInputSignal] && !$is_buffer) ||
        ($direction eq "OUTPUT" && [$iterm isOutputSignal] && !$is_buffer)} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set port_name [$bterm getName]
    set stem [regsub -all {[^A-Za-z0-9]} $port_name _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${stem}_port_buffer -net_name ${stem}_port_net
    incr added
  }
}
puts "ports: $added more port buffers"
