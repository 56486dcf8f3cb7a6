source [file join [file dirname [info script]] open.tcl]
set corner $::env(FLOW_CORNERS)

# The view is written without the port drivers and loads, so the SDC's
# set_driving_cell and set_load are skipped here. write_timing_model counts
# a driver into every arc. A load read after the parasitics stays in the
# reduced nets once the port budgets have asked for arrivals: each clock to
# output arc of the R10 views carried the 5 fF of its port, 10 to 16 ps at
# SS, besides the load that the top gives it.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
rename set_load skipped_set_load
proc set_load {args} {}
set stage $::env(FLOW_VIEW_STAGE)
if {$stage eq "final"} {
  set ::clock_tree_built 1
  open_stage final.odb -defer
  set_propagated_clock [all_clocks]
  # Extraction alone leaves the timing on ideal wires: the R6 views carried
  # 60% of the slice's clock insertion, so the top's tree clocked the slices
  # late. The final stage's SPEF is read instead.
  read_spef [file join $build_dir final.spef]
  read_port_budgets
} else {
  open_stage $stage.odb -defer
  estimate_parasitics -placement
  read_port_budgets
}

file mkdir [file join $build_dir views]
set view [file join $build_dir views ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# The top's tree builder balances the slice's clock pin by the view's
# max_clock_tree_path, which write_timing_model takes from the latest
# register (on the R6 slice with its SPEF, 273 ps at SS against a mean of
# 210), and would clock the slices early. The view carries the mean register
# arrival instead, min and max, the reference of the slice's port budgets.
if {$stage eq "final"} {
  set mean [format %.5f [mean_clock_arrival clk]]
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"}
  if {[regsub -all $pattern $text "\\1$mean\\2$mean\"" text] != 2} {
    error "the clock tree paths of $view were not found"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "clock tree path of the view: $mean, the mean register arrival"
}
# The view's input checks are scalar, taken at an ideal slew, and the view
# gave its inputs no slew limit, so the top's repair left slews of up to
# 460 ps at SS on the slices' input pins (R22), where the net goes on inside
# the slice to cells whose limit is 320 ps. The slice's first cells were then
# slower than the view says: on R22, u_slice1 scan_in[0] (352 ps at the pin)
# reached its register 92 ps later in flat timing than the top's flow read.
# Each input pin but the clock now carries the corner's default slew limit of
# the cell libraries, which the top's repair holds like any cell input's.
proc library_slew_limit {corner} {
  set limits {}
  foreach file $::env([string toupper $corner]_LIBS) {
    set chan [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $chan
    }
    set head [read $chan 20000]
    close $chan
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> limit]} {
      error "$file: no default_max_transition"
    }
    lappend limits $limit
  }
  return [tcl::mathfunc::min {*}$limits]
}
set slew_limit [library_slew_limit $corner]
set file [open $view]
set text [read $file]
close $file
set limited 0
set lines {}
set in_input 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("[^"]+"\) \{} $line]} {
    set in_input 0
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
    set in_input 1
    set pending_limit "${indent}max_transition : $slew_limit;"
    lappend lines $line
    continue
  } elseif {$in_input && [regexp {^\s*clock : true;} $line]} {
    set in_input 0
  } elseif {$in_input && [regexp {^\s*capacitance : } $line]} {
    lappend lines $line $pending_limit
    incr limited
    set in_input 0
    continue
  }
  lappend lines $line
}
set inputs [llength [regexp -all -inline {direction : input;} $text]]
set clocks [llength [regexp -all -inline {clock : true;} $text]]
if {$limited != $inputs - $clocks} {
  error "$view: a slew limit on $limited of [expr {$inputs - $clocks}] data inputs"
}
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file
puts "slew limit of the view's inputs: $slew_limit ps on $limited pins"

# The top's flow times the slice by budget copies of the view, in which each
# port gives up its slack against its budget at this corner: input checks
# grow by it in both copies. An output's clock to output arc serves both the
# top's setup and its hold, so it moves in two copies that the top reads as a
# pair (flow/pluvialis_flr/settings.tcl): later by the setup slack in the max
# copy and earlier by the hold slack in the min copy. The top's repair then
# holds its own share whatever its tree does (R16: the top side of u_slice0
# req_* hold was -12.0 ps at FF where the real view read +15.8). One copy a
# corner, moved one way, left the other check kinder than the budget by both
# slacks: the slow copy moved the outputs later by their setup slack, and
# R17's top side of u_slice1 rsp_* hold at SS was -8.5 ps. Sign-off and the
# hand-off read the real view. The slacks are read as sign-off reads them,
# with the port drivers and loads.
# The top derates the view's arcs as cells (its constraints, -cell_delay),
# and the view's clock to output arcs run about 3% later than the slice's own
# timing of the same outputs: on R17's slice, rsp_data[22] at SS was 13 ps
# later at the top's load than flat timing, and the top's flow read the top
# side of its hold 20 ps kinder than the share check. Each output's arrival at
# its port is therefore taken here, early and late, as the slice's timing
# gives it with no driver on the clock and no load on the port, and the budget
# copies put the table's value at no load where the top's derate turns it into
# that arrival less the hold slack (min copy) or plus the setup slack (max).
sta::set_analysis_type_cmd on_chip_variation
set top_sdc [file join $project_dir constraints pluvialis_flr.func.sdc]
set file [open $top_sdc]
set text [read $file]
close $file
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+) -cell_delay\$" $text -> derate($side)]} {
    error "$top_sdc: no $side cell derate for the whole design"
  }
}
set output_arrival {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach delay {min max} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $delay]
      if {[llength $ends] == 0} {
        continue
      }
      set points [get_property [lindex $ends 0] points]
      dict set output_arrival $name $transition $delay [get_property [lindex $points end] arrival]
    }
  }
}

rename set_driving_cell {}
rename skipped_set_driving_cell set_driving_cell
rename set_load {}
rename skipped_set_load set_load
sta::set_analysis_type_cmd on_chip_variation
read_port_budgets

proc port_margin {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return 0.0
  }
  return [expr {max(0.0, $slack)}]
}

# a table's value at load x, linear between its points and beyond its ends
proc table_at {index values x} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc shift_values {line offset} {
  regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail
  set shifted [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

set file [open $view]
set lines [split [read $file] \n]
close $file
set model_error {}
foreach output_side {max min} {
  set budget_lines {}
  set pin ""
  set offset 0.0
  set raised 0
  foreach line $lines {
    if {[regexp {^library \(([^)]+)\) \{} $line -> name]} {
      set line "library (${name}_budget_$output_side) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set direction ""
      set check ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      set pin_cap 0.0
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_cap]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index_text]} {
      set index [lmap number [split $index_text ,] {string trim $number}]
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> check]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$pin ne "" && [regexp {^\s*values\("} $line]} {
      set offset 0.0
      if {$direction eq "input" && $check eq "setup_rising"} {
        set offset [port_margin $pin max]
      } elseif {$direction eq "input" && $check eq "hold_rising"} {
        set offset [port_margin $pin min]
      } elseif {$direction eq "output" && $check eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set transition [dict get {cell_rise rise cell_fall fall} $table]
        if {![dict exists $output_arrival $pin $transition $output_side]} {
          error "$pin: no $transition arrival at the port to budget its arc by"
        }
        set arrival [dict get $output_arrival $pin $transition $output_side]
        regexp {values\("([^"]*)"} $line -> numbers
        # The table counts the whole net that the output's driver sees, and the
        # pin's capacitance is the slice's own part of it: with no load on the
        # port, the arc is the table's value at that capacitance, not at 0.
        set table_values [lmap number [split $numbers ,] {string trim $number}]
        set no_load [table_at $index $table_values $pin_cap]
        if {$output_side eq "max"} {
          set target [expr {($arrival + [port_margin $pin max]) / $derate(late)}]
        } else {
          set target [expr {($arrival - [port_margin $pin min]) / $derate(early)}]
        }
        set offset [expr {$target - $no_load}]
        dict set model_error $pin $transition $output_side \
          [expr {$no_load * $derate([dict get {max late min early} $output_side]) - $arrival}]
      }
      if {$offset != 0.0} {
        set line [shift_values $line $offset]
        incr raised
      }
    }
    lappend budget_lines $line
  }
  set budget_view [file join $build_dir views ${level}_${corner}_budget_$output_side.lib]
  set file [open $budget_view w]
  puts -nonewline $file [join $budget_lines \n]
  close $file
  puts "budget view, $output_side: $raised tables moved by the ports' slack against their budgets"
}
set errors [concat {*}[lmap {pin by_transition} $model_error {
  concat {*}[lmap {transition by_side} $by_transition {
    lmap {side error} $by_side {list $error $pin $transition $side}
  }]
}]]
foreach side {min max} {
  set list [lsort -real -index 0 [lsearch -all -inline -index 3 $errors $side]]
  puts "view against the slice's timing at no load, $side, derated: [lindex $list 0] to [lindex $list end] ps"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir views $level.lef]
}
