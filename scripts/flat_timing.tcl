# sta -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_LIBS
# (standard cells of the corner and the memories), FLAT_SLICE and FLAT_TOP
# (sign-off output folders of the two levels), FLAT_REPORT, FLAT_BOUNDARY and
# FLAT_SHARES (the shares of each side of the slice's budgets)
# in the environment. Times both levels as one netlist, with the slice's extracted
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

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# A slice pin is hierarchical and carries no logic value, so its net's
# leaf pins are asked instead.
proc held {pins} {
  set leaves 0
  foreach net [get_nets -quiet -of_objects $pins] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf]} continue
      incr leaves
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        $connected finish
        return 0
      }
    }
    $connected finish
  }
  return [expr {$leaves > 0}]
}

# Sign-off reads its own copies of some libraries, whose clock gates pass the
# clock whatever the state of their enables. Take those copies where they
# exist, so that gated clocks are timed as sign-off times them.
foreach lib $::env(FLAT_LIBS) {
  set copy [file join $::env(FLAT_TOP) liberty [string trimleft $lib /]]
  read_liberty [need [expr {[file exists $copy] ? $copy : $lib}]]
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
cd $project_dir
foreach sdc $top_sdc {
  read_sdc [need [file join $project_dir constraints $sdc]]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_propagated_clock [all_clocks]

# every net of the slices and the top annotated
set report [open $::env(FLAT_REPORT) w]

# reference registers of the top's port budgets, by the rule of its own
# sign-off: the top's register nearest the mean of its own registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set line "$mode $corner reference [join [split $key ,] {: }]"
  puts $report $line
  puts $line
}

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
  set crossing [expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]] : "none"}]
  puts $report [format "%s %s %s: worst %.1f ps, across a slice boundary %s ps" $mode $corner $check $worst $crossing]
  puts [format "%s %s %s: worst %.1f ps, across a slice boundary %s ps" $mode $corner $check $worst $crossing]
  if {$crossing ne "none" && $crossing < 0} {
    failure "$mode $corner $check misses across a slice boundary ($crossing ps)"
  }
  if {$worst < 0} {
    failure "$mode $corner $check misses ([format %.1f $worst] ps)"
  }
}

# The slice's own sign-off of the mode and corner, by pin group: the worst
# endpoint whose worst path starts or ends at a pin of the group. An input
# path that is not its endpoint's worst is not listed there, so a group
# passes its budget only where the slice's worst slack passes too.
set groups {req_* scrub_req_* rst_n crd_* rsp_* scrub_done_* stat_* scan_in* scan_out* scan_en}
set facts [need [file join $::env(FLAT_SLICE) timing $mode $corner sta.tsv]]
set own {}
set own_worst {}
set stream [open $facts]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind eq "worst"} {
    lassign $fields - side value
    if {[llength $fields] != 3 || $side ni {max min} || ![string is double -strict $value]} {
      failure "unparsed line in $facts: $line"
      continue
    }
    dict set own_worst $side [expr {1000.0 * $value}]
  } elseif {$kind eq "slack"} {
    lassign $fields - side check flag value end start
    if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]} {
      failure "unparsed line in $facts: $line"
      continue
    }
    foreach group $groups {
      foreach name [list $start $end] {
        if {[string first / $name] >= 0 || ![string match $group $name]} continue
        set slack [expr {1000.0 * $value}]
        if {![dict exists $own $group $side] || $slack < [dict get $own $group $side]} {
          dict set own $group $side $slack
        }
      }
    }
  }
}
close $stream
foreach side {max min} {
  if {![dict exists $own_worst $side]} {
    failure "no worst $side slack in $facts"
    dict set own_worst $side -inf
  }
}

# worst path through each pin group of each placement, against the slice's budget
set boundary_report [open $::env(FLAT_BOUNDARY) w]
puts $boundary_report "$mode $corner, slack in ps; flat: this run, slice: the slice's own sign-off of the pin group (worst $mode $corner setup [format %.1f [dict get $own_worst max]], hold [format %.1f [dict get $own_worst min]])"
puts $boundary_report [format "%-9s %-13s %-6s %9s %9s  %s" placement group check flat slice verdict]
set full {}
set hidden 0
foreach slice $slices {
  foreach group $groups {
    set pins [get_pins -quiet $slice/$group]
    if {![llength $pins]} {
      failure "$slice has no pins $group"
      continue
    }
    foreach {check path_delay} {setup max hold min} {
      set end [worst_end [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1]]
      set budget [expr {[dict exists $own $group $path_delay] ? [dict get $own $group $path_delay] : "none"}]
      if {$end eq ""} {
        set flat none
        if {$budget eq "none"} {
          set verdict "no path"
        } elseif {[held $pins]} {
          set verdict "no path, held constant"
        } else {
          set verdict "NO FLAT PATH, the slice times one"
          failure "$slice $group $check has no path in flat timing, but one in the slice's own sign-off"
        }
      } else {
        set flat [get_property $end slack]
        if {$flat >= 0} {
          set verdict met
        } elseif {$budget ne "none" && $budget < 0} {
          set verdict "fails flat and the slice's budget"
        } elseif {[dict get $own_worst $path_delay] >= 0} {
          set verdict "FAILS FLAT, PASSES BUDGET"
          incr hidden
          failure "$slice $group $check fails flat ([format %.1f $flat] ps) while passing the slice's budget"
        } else {
          set verdict "fails flat, budget undecided"
          failure "$slice $group $check fails flat ([format %.1f $flat] ps), and the slice's own sign-off does not decide its budget"
        }
        sta::redirect_string_begin
        report_checks -path_delay $path_delay -through $pins -format full_clock_expanded
        append full "$mode $corner $slice $group $check\n" [sta::redirect_string_end]
      }
      set numbers [lmap value [list $flat $budget] {expr {$value eq "none" ? $value : [format %.1f $value]}}]
      puts $boundary_report [format "%-9s %-13s %-6s %9s %9s  %s" $slice $group $check {*}$numbers $verdict]
    }
  }
}
puts $boundary_report "$mode $corner: $hidden boundary paths fail flat while passing the slice's budget"
puts "$mode $corner: $hidden boundary paths fail flat while passing the slice's budget"
puts $boundary_report "\n$full"
close $boundary_report

# each side of every boundary pin against its share of the slice's budget
source [file join $project_dir scripts boundary_shares.tcl]
set share_rows [::shares::run $slices $mode $corner $::env(FLAT_SLICE) $::env(FLAT_SHARES)]

# scan enable in shift, into each group of its loads
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  set targets [list "clock gates" [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]]
  foreach clock {clk apb_clk} {
    set pins [lmap pin [all_registers -edge_triggered -clock $clock -data_pins] {
      expr {[string match u_slice* [get_full_name $pin]] ? [continue] : $pin}
    }]
    lappend targets "top $clock registers" $pins
  }
  foreach slice $slices {
    set pins [lmap pin [all_registers -edge_triggered -clock clk -data_pins] {
      expr {[string match $slice/* [get_full_name $pin]] ? $pin : [continue]}
    }]
    lappend targets "$slice registers" $pins
  }
  foreach {target pins} $targets {
    if {![llength $pins]} {
      failure "scan_en: no $target"
      continue
    }
    set slacks {}
    foreach path_delay {max min} {
      set end [worst_end [find_timing_paths -path_delay $path_delay -from [get_ports scan_en] -to $pins -group_path_count 1]]
      if {$end eq "" && $path_delay eq "min" && $target eq "top apb_clk registers"} {
        lappend slacks "none (a crossing, no hold relation)"
        continue
      } elseif {$end eq ""} {
        failure "scan_en has no $path_delay path into the $target"
        lappend slacks none
        continue
      }
      set slack [get_property $end slack]
      lappend slacks [format "%.1f ps (%s)" $slack [get_full_name [get_property $end endpoint]]]
      if {$slack < 0} {
        failure "scan_en misses $path_delay into the $target ([format %.1f $slack] ps)"
      }
    }
    set line "$mode $corner scan_en into the $target: setup [lindex $slacks 0], hold [lindex $slacks 1]"
    puts $report $line
    puts $line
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
