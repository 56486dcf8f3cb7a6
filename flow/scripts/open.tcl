set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set build_dir [file normalize $::env(FLOW_BUILD)]
source [file join $flow_dir $level settings.tcl]
if {![info exists design_margins]} {
  set design_margins {}
}

set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# libraries, slow corner unless told otherwise
proc read_libraries {} {
  set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# constraints, failing on any name that matches nothing
#
# The port budgets count from the register nearest the mean clock arrival
# (port_reference), which the SDC chooses when it is read. Read before the
# parasitics, it was chosen on clock latencies without wires: on the routed
# R7 top the flow read the DMA event inputs at -12.9 ps where sign-off, which
# reads its parasitics first, read -31.3. A stage that times with parasitics
# therefore reads the constraints in two passes: "clocks" sets everything but
# the port delays, so that the parasitics know the clock nets, and "ports",
# after the parasitics, sets everything but the clocks again, port delays
# included. "all" reads the files once.
proc read_constraints {{pass all}} {
  global project_dir level
  set stubbed [dict get {all {} clocks {set_input_delay set_output_delay}
    ports {create_clock create_generated_clock}} $pass]
  foreach command $stubbed {
    rename $command ::flow_stubbed_$command
    proc ::$command {args} {}
  }
  utl::teeStringBegin
  set failed [catch {
    foreach sdc $::flow_sdc {
      read_sdc [file join $project_dir $sdc]
    }
  } message options]
  set log [utl::teeStringEnd]
  foreach command $stubbed {
    rename ::$command {}
    rename ::flow_stubbed_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found} $line]} {
      error "constraint matches nothing: $line"
    }
  }
}

# the port budgets, once the parasitics are in place (see read_constraints)
proc read_port_budgets {} {
  read_constraints ports
  puts "port budgets read after the parasitics"
}

# With -defer, the port delays wait for read_port_budgets.
proc open_stage {input {option {}}} {
  global build_dir
  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_libraries
    read_verilog $input
    link_design $::env(FLOW_DESIGN)
  } else {
    read_libraries
    read_db [file join $build_dir $input]
  }
  read_constraints [expr {$option eq "-defer" ? "clocks" : "all"}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::flow_dont_use
}

proc save_stage {name} {
  global build_dir
  write_db [file join $build_dir $name]
}
