# openroad -no_init -exit scripts/port_skew_estimate.tcl, with the flow's
# environment of the top (build/pluvialis_flr/flow.env, FLOW_LEVEL,
# FLOW_BUILD, FLOW_THREADS, FLOW_DESIGN) and STAGE, a stage database of the
# top from the clock tree on. The port registers' clock arrival at SS against
# the mean of every register of the top outside the slices, as the tree hook
# (flow/pluvialis_flr/cts_hook.tcl) times them: placement parasitics, its
# port groups and its port-register search. Used to judge the hook at the
# tree stage; sign-off's clocks check, on the extracted layout, is the judge.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow scripts open.tcl]
source [file join $project_dir flow pluvialis_flr route_settings.tcl]
open_stage $::env(STAGE) -defer
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# the hook's own procedures for clock pins and port registers, read from it
set file [open [file join $project_dir flow pluvialis_flr cts_hook.tcl]]
set hook [read $file]
close $file
set first [string first "proc clock_pin_of" $hook]
set last [string first "set port_registers \[port_registers" $hook]
if {$first < 0 || $last < $first} {
  puts "FAIL: the hook's port-register procedures were not found"
  exit 1
}
eval [string range $hook $first [expr {$last - 1}]]
foreach name {clock_pin_of port_registers} {
  if {[info procs $name] eq ""} {
    puts "FAIL: the hook defines no $name"
    exit 1
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_port_budgets
set ports [port_registers $clock_port_groups]
set sum 0.0
set count 0
set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $ports [$inst getName]]} {
    lappend rows [list [$inst getName] $arrival [[[clock_pin_of $inst] getNet] getName]]
  }
}
if {!$count || ![llength $rows]} {
  puts "FAIL: no registers timed"
  exit 1
}
set mean [expr {$sum / $count}]
set rows [lsort -real -decreasing -index 1 $rows]
puts [format "registers %d, mean %.1f ps at SS; port registers %d" $count $mean [llength $rows]]
foreach {label row} [list latest [lindex $rows 0] earliest [lindex $rows end]] {
  lassign $row name arrival net
  puts [format "%s port register: %+.1f ps from the mean, %s on %s" $label [expr {$arrival - $mean}] $name $net]
}
puts "clock nets of port registers 50 ps or more from the mean:"
set nets [dict create]
foreach row $rows {
  lassign $row name arrival net
  dict lappend nets $net [expr {$arrival - $mean}]
}
dict for {net offsets} $nets {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  if {$high >= 50.0 || $low <= -50.0} {
    puts [format "  %-50s %3d registers, %+.1f to %+.1f ps" $net [llength $offsets] $low $high]
  }
}
