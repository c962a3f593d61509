set level $env(CHECK_LEVEL)
set corner $env(CHECK_CORNER)
set tag "link $level $corner"
set report [open $env(CHECK_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  say "FAIL $::tag: $message"
  incr ::failures
}

proc stop {message} {
  fail $message
  close $::report
  exit 1
}

proc input_file {file} {
  if {![file isfile $file]} {
    stop "missing input $file"
  }
  return $file
}

# the level's ports, bit by bit, from the header of its routed netlist
set netlist [open [input_file $env(CHECK_NETLIST)]]
set text [read $netlist]
close $netlist
set start [string first "module $level (" $text]
set header_end [string first ");" $text $start]
if {$start < 0 || $header_end < 0} {
  stop "no module $level in $env(CHECK_NETLIST)"
}
set port_names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string range $text $start+[string length "module $level ("] $header_end-1]]
set ports [dict create]
set declarations {}
foreach line [lrange [split [string range $text $header_end+2 end] "\n"] 0 [llength $port_names]] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);\s*$} $line -> direction high low name]} {
    break
  }
  lappend declarations $line
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  set port_names [lsearch -all -inline -not -exact $port_names $name]
}
if {[llength $port_names]} {
  stop "ports without a declaration: $port_names"
}

# a stand-in of the level above: the block by its views, every port wired to a port of the same name
set standin_file [file rootname $env(CHECK_REPORT)]_standin.v
set standin [open $standin_file w]
puts $standin "module ${level}_standin ([join [lsort -unique [lmap bit [dict keys $ports] {regsub {\[\d+\]$} $bit {}}]] {, }]);"
foreach line $declarations {
  puts $standin $line
}
set connections [lmap name [lsort -unique [lmap bit [dict keys $ports] {regsub {\[\d+\]$} $bit {}}]] {string cat ".$name" "($name)"}]
puts $standin "  $level u_block ([join $connections {, }]);"
puts $standin "endmodule"
close $standin

# the views as the level above reads them
set_thread_count 4
foreach lef $env(CHECK_LEFS) {
  read_lef [input_file $lef]
}
foreach library $env(CHECK_LIBERTY) {
  read_liberty [input_file $library]
}

# LEF and Liberty pins against the netlist's ports, name and direction
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  stop "no LEF macro $level"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_cells [get_lib_cells -quiet */$level]
if {[llength $lib_cells] != 1} {
  stop "[llength $lib_cells] Liberty cells named $level, expected 1"
}
set lib_pins [dict create]
foreach lib_pin [get_lib_pins -of_objects [lindex $lib_cells 0]] {
  dict set lib_pins [get_name $lib_pin] [get_property $lib_pin direction]
}
foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$view has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$view pin $name is [dict get $pins $name], the netlist's port $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fail "$view pin $name is no port of the netlist"
    }
  }
}

# the stand-in, or where given a real netlist of the level above, linked from these views
if {[info exists env(CHECK_USER_NETLIST)]} {
  read_verilog [input_file $env(CHECK_USER_NETLIST)]
  set linked $env(CHECK_USER_TOP)
} else {
  read_verilog $standin_file
  set linked ${level}_standin
}
if {[catch {link_design $linked} message]} {
  stop "$linked does not link: $message"
}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set physical [expr {[[[ord::get_db] findMaster $name] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}}]
  if {![llength [get_lib_cells -quiet */$name]] && !$physical} {
    fail "$count instances of $name, which no Liberty file has"
  }
}
if {![dict exists $masters $level]} {
  fail "$linked holds no instance of $level"
}
set block_pins 0
foreach inst [get_cells -quiet -filter "ref_name == $level" *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    incr block_pins
    if {![llength [get_nets -quiet -of_objects $pin]]} {
      fail "[get_full_name $pin] is not connected"
    }
  }
}
if {$block_pins != [dict get $masters $level] * [dict size $ports]} {
  fail "$block_pins pins on [dict get $masters $level] instances of $level, expected [dict size $ports] each"
}

if {$failures} {
  say "FAIL $tag: $failures problems"
  close $report
  exit 1
}
say "PASS $tag: [dict size $ports] ports alike in netlist, LEF and Liberty; $linked links [dict size $masters] masters, [dict get $masters $level] of them $level"
close $report
