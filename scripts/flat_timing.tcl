# sta -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_LIBS
# (standard cells of the corner and the memories), FLAT_SLICE and FLAT_TOP
# (sign-off output folders of the two levels) and FLAT_REPORT in the
# environment. Times both levels as one netlist, with the slice's extracted
# parasitics read into each of its four placements.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures 0

proc failure {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL: missing $path"
    exit 1
  }
  return $path
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need [file join $::env(FLAT_SLICE) layout final.v]]
read_verilog [need [file join $::env(FLAT_TOP) layout final.v]]
link_design pluvialis_flr

set slices [lsort [lmap cell [get_cells -filter "ref_name == ctx_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  failure "expected four slices, found [llength $slices]"
}
read_spef [need [file join $::env(FLAT_TOP) parasitics $corner.spef]]
foreach slice $slices {
  read_spef -path $slice [need [file join $::env(FLAT_SLICE) parasitics $corner.spef]]
}

# The top's constraints of the mode, with the tree built. The slice's
# memories get the same derate as in the slice's own constraints.
set ::clock_tree_built 1
set top_sdc [list pluvialis_flr.$mode.sdc pluvialis_flr.scan.sdc]
if {$mode eq "shift"} {
  lappend top_sdc pluvialis_flr.shift_enable.sdc
}
foreach sdc $top_sdc {
  read_sdc [need [file join $project_dir constraints $sdc]]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_propagated_clock [all_clocks]

# every net of the slices and the top annotated
set report [open $::env(FLAT_REPORT) w]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report $annotation
# Drivers that drive nothing (the tree's dummy loads, unread inputs) have
# no parasitics to read and are left out.
if {![regexp {(\d+) unannotated} $annotation -> listed]} {
  failure "no annotation summary"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  incr unannotated
}
puts $report "unannotated drivers with loads: $unannotated of $listed"
if {$unannotated > 0} {
  failure "$unannotated nets with loads carry no parasitics"
}

# worst setup and hold, over all paths and over the paths through a slice's pins
set boundary [get_pins -of_objects [get_cells $slices]]
foreach {check path_delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set paths [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count 1]
  set crossing [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $report [format "%s %s %s: worst %.1f ps, across a slice boundary %s ps" $mode $corner $check $worst $crossing]
  puts [format "%s %s %s: worst %.1f ps, across a slice boundary %s ps" $mode $corner $check $worst $crossing]
  if {$crossing ne "none" && $crossing < 0} {
    failure "$mode $corner $check misses across a slice boundary ($crossing ps)"
  }
  if {$worst < 0} {
    failure "$mode $corner $check misses ([format %.1f $worst] ps)"
  }
}
# each pin group of each placement
foreach slice $slices {
  foreach group {req_* scrub_req_* rst_n crd_* rsp_* scrub_done_* stat_*} {
    set pins [get_pins -quiet $slice/$group]
    if {![llength $pins]} {
      failure "$slice has no pins $group"
      continue
    }
    set slacks {}
    foreach path_delay {max min} {
      set paths [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report [format "%s %s %s %s: setup %s ps, hold %s ps" $mode $corner $slice $group {*}$slacks]
  }
}

foreach path_delay {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -through $boundary -format full_clock_expanded
  report_checks -path_delay $path_delay -format full_clock_expanded
  puts $report [sta::redirect_string_end]
}

# clock arrival at every register, each slice and the top apart
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set group $slice
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  dict lappend groups $group $arrival
  dict lappend groups all $arrival
}
foreach group [lsort [dict keys $groups]] {
  set arrivals [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set line [format "%s %s clock arrival %s: %d registers, %.1f to %.1f ps, mean %.1f, spread %.1f" \
    $mode $corner $group [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  puts $report $line
  puts $line
}
close $report

puts "flat $mode $corner: $failures failures"
exit [expr {$failures ? 1 : 0}]
