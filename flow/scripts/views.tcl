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
# The top's flow times the slice by a budget copy of the view, in which each
# port gives up its slack against its budget: input checks grow by it, and an
# output arc, which serves both checks, moves by the setup slack at the slow
# corner and the hold slack at the fast one. The top's repair then holds its
# own share whatever its tree does (R16: the top side of u_slice0 req_* hold
# was -12.0 ps where the real view read +15.8). Sign-off and the hand-off read
# the real view. The slacks are read as sign-off reads them, with the port
# drivers and loads.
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

proc shift_values {line offset} {
  regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail
  set shifted [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

set output_side [dict get {slow max fast min typical none} $corner]
set file [open $view]
set lines [split [read $file] \n]
close $file
set budget_lines {}
set pin ""
set offset 0.0
set raised 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set direction ""
    set check ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$pin ne "" && [regexp {^\s*values\("} $line]} {
    set offset 0.0
    if {$direction eq "input" && $check eq "setup_rising"} {
      set offset [port_margin $pin max]
    } elseif {$direction eq "input" && $check eq "hold_rising"} {
      set offset [port_margin $pin min]
    } elseif {$direction eq "output" && $check eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {$output_side eq "max"} {
        set offset [port_margin $pin max]
      } elseif {$output_side eq "min"} {
        set offset [expr {-[port_margin $pin min]}]
      }
    }
    if {$offset != 0.0} {
      set line [shift_values $line $offset]
      incr raised
    }
  }
  lappend budget_lines $line
}
set budget_view [file join $build_dir views ${level}_${corner}_budget.lib]
set file [open $budget_view w]
puts -nonewline $file [join $budget_lines \n]
close $file
puts "budget view: $raised tables moved by the ports' slack against their budgets"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir views $level.lef]
}
