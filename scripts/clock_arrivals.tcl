# sta -exit scripts/clock_arrivals.tcl, with CLOCK_LEVEL, CLOCK_CORNER,
# CLOCK_LIBS, CLOCK_OUT (a level's sign-off output folder) and CLOCK_REPORT
# in the environment. Insertion delay and skew of one level's core clock
# tree with extracted parasitics, over all registers and over those on port
# paths, with the worst slew at a register clock pin.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
  return $path
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need [file join $::env(CLOCK_OUT) layout final.v]]
link_design $level
read_spef [need [file join $::env(CLOCK_OUT) parasitics $corner.spef]]
set ::clock_tree_built 1
foreach sdc [list $level.func.sdc $level.scan.sdc] {
  read_sdc [need [file join $project_dir constraints $sdc]]
}
set_propagated_clock [all_clocks]

# registers of the core clock, and those that a port reaches or is reached from
set clock [get_clocks clk]
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}

set all {}
set ports {}
set worst_slew 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  lappend all $arrival
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend ports $arrival
  }
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
if {![llength $all] || ![llength $ports]} {
  puts "FAIL: no register arrivals found"
  exit 1
}

set report [open $::env(CLOCK_REPORT) w]
set mean [expr {[::tcl::mathop::+ {*}$all] / double([llength $all])}]
foreach {name arrivals} [list "all registers" $all "port registers" $ports] {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set line [format "%s %s clk %s: %d, insertion %.1f to %.1f ps, spread %.1f ps, farthest from the mean (%.1f ps) %.1f ps" \
    $level $corner $name [llength $arrivals] $low $high [expr {$high - $low}] $mean \
    [expr {max($high - $mean, $mean - $low)}]]
  puts $line
  puts $report $line
}
set line [format "%s %s clk worst register clock pin slew %.1f ps" $level $corner $worst_slew]
puts $line
puts $report $line
close $report
