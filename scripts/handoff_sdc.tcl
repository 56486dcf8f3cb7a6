source [file join [file dirname [info script]] .. flow scripts open.tcl]
set corner $::env(FLOW_CORNERS)
set flow_sdc $::env(HANDOFF_SOURCES)

# the top reads the slice's hand-off view of the same corner, in place of
# the view or the budget copies that its flow reads
if {[info exists ::env(HANDOFF_SLICE_LIB)]} {
  set libs [string toupper $corner]_LIBS
  set ::env($libs) [lmap file $::env($libs) {
    expr {[regexp "^ctx_slice_${corner}(_budget_max|_budget)?\\.lib\$" [file tail $file]]
          ? $::env(HANDOFF_SLICE_LIB) : $file}
  }]
  if {$::env(HANDOFF_SLICE_LIB) ni $::env($libs)} {
    error "no view of the slice in $libs to replace by the hand-off view"
  }
}

# constraints as the flow reads them, port budgets after the parasitics
set ::clock_tree_built 1
open_stage final.odb -defer
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Port delays are counted by port and side, case analysis by port or pin and
# exceptions by command, as write_sdc writes them. write_sdc joins a port's
# equal -max and -min delays into one for both sides. Only the second pass
# is counted.
set counted {set_input_delay set_output_delay set_case_analysis set_disable_timing
  set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set port_delays {set_input_delay set_output_delay}
set sources {}
set counter {apply {{words operation} {
  set name [lindex $words 0]
  set count 1
  if {$name in {set_input_delay set_output_delay set_case_analysis}} {
    set count [llength [lindex $words end]]
  }
  if {$name in $::port_delays && "-max" ni $words && "-min" ni $words} {
    set count [expr {2 * $count}]
  }
  dict incr ::sources $name $count
}}}
foreach command $counted {
  trace add execution $command enter $counter
}
read_port_budgets
foreach command $counted {
  trace remove execution $command enter $counter
}

set sdc [file normalize $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $sdc.raw

# every command kept, and every port delay with its clock and reference pin
set file [open $sdc.raw]
set written {}
set unreferenced 0
foreach line [split [read $file] \n] {
  set name [lindex [split $line] 0]
  if {$name in $counted} {
    dict incr written $name [expr {$name in $port_delays && ![regexp -- { -(max|min) } $line] ? 2 : 1}]
  }
  if {$name in $port_delays && ![regexp -- {-clock \S.* -reference_pin \S} $line]} {
    incr unreferenced
  }
}
close $file
foreach command $counted {
  set source_count [expr {[dict exists $sources $command] ? [dict get $sources $command] : 0}]
  set written_count [expr {[dict exists $written $command] ? [dict get $written $command] : 0}]
  puts "$command: $source_count read, $written_count written"
  if {$source_count != $written_count} {
    error "$sdc.raw: $command written $written_count times, read $source_count times"
  }
}
if {$unreferenced} {
  error "$sdc.raw: $unreferenced port delays without a clock and reference pin"
}
file rename -force $sdc.raw $sdc
