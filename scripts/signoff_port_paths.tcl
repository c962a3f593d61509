# The worst port paths of one mode and corner, timed on sign-off's own inputs as its session reads them, each in full
# with its clock paths. Requests: one line each, "check edge group port..."; setup and hold run from input ports,
# late and early to output ports.
set timing_dir $::env(PATHS_TIMING)
set requests_file $::env(PATHS_REQUESTS)
set report_file $::env(PATHS_REPORT)
set_thread_count 4

# the libraries, database, parasitics, constraints and variables that sign-off's session of this mode and corner names
namespace eval ::so {}
set script [open $timing_dir/sta.tcl]
foreach line [split [read $script] "\n"] {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line]} {
    eval $line
  }
}
close $script
foreach name {libs odb spef sdc vars root helper} {
  if {![info exists ::so::$name]} {
    error "port paths: $timing_dir/sta.tcl sets no ::so::$name"
  }
}
foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
proc read_signoff_spef {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_signoff_spef
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach sdc $::so::sdc {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# a net's reduced model, kept once the port budgets asked for arrivals, is read again, as sign-off does
read_signoff_spef

set requests [open $requests_file]
set report [open $report_file w]
foreach line [split [read $requests] "\n"] {
  if {[llength $line] < 4} continue
  set ports [lassign $line check edge group]
  set side [dict get {setup max hold min late max early min} $check]
  set through [dict get {setup from hold from late to early to} $check]
  sta::redirect_string_begin
  report_checks -${edge}_$through [get_ports $ports] -path_delay $side -format full_clock_expanded -fields {slew} \
    -digits 6 -no_line_splits
  set text [sta::redirect_string_end]
  puts $report "=== $check $edge $group"
  puts $report $text
}
close $requests
close $report
puts "port paths: [file tail [file dirname $timing_dir]] [file tail $timing_dir] reported"
