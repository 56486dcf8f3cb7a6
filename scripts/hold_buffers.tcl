# openroad -exit scripts/hold_buffers.tcl, with HOLD_DB (a database),
# HOLD_REPORT and, optionally, HOLD_INPUT_LIMIT in the environment. Counts the
# buffers that hold repair put in (named hold*) by what they delay: each chain
# of them is followed back through buffers to its source and forward to its
# loads. Fails where the port inputs' buffers exceed the limit.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {HOLD_DB HOLD_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(HOLD_DB)]} {
  fail "missing $::env(HOLD_DB)"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

# the source of a buffer chain: a port, through the port's own buffer too, or a cell
proc source_of {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
    lassign [driver_of $net] kind found
    if {$kind ne "inst" || ![is_buffer $found]} {
      return [list $kind $found]
    }
    set inst $found
  }
}

# the loads at the end of a buffer chain
proc loads_of {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending $load
      } else {
        lappend loads [list pin [$load getName]/[[$iterm getMTerm] getName] [[$load getMaster] isBlock] \
          [[$load getMaster] getName]]
      }
    }
  }
  return $loads
}

proc port_group {name} {
  foreach group {req_ scrub_req_ rst_n scan_in scan_en test_mode} {
    if {[string match $group* $name]} {
      return $group
    }
  }
  regexp {^[a-z]+_?} $name prefix
  return $prefix
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} continue
  incr total
  lassign [source_of $inst] kind source
  set loads [loads_of $inst]
  set pins [lmap load $loads {expr {[lindex $load 0] eq "pin" ? [lindex $load 1] : [continue]}}]
  set macros [llength [lmap load $loads {expr {[lindex $load 0] eq "pin" && [lindex $load 2] ? 1 : [continue]}}]]
  set partitions [llength [lmap load $loads {expr {[lindex $load 3] eq "ctx_slice" ? 1 : [continue]}}]]
  set outputs [llength [lmap load $loads {expr {[lindex $load 0] eq "port" ? 1 : [continue]}}]]
  set scan [llength [lmap pin $pins {expr {[string match */SI $pin] ? 1 : [continue]}}]]
  if {$kind eq "port"} {
    set group "port input [port_group $source]"
  } elseif {$kind eq "inst" && [[$source getMaster] getName] eq "ctx_slice"} {
    set group "slice outputs"
  } elseif {$partitions} {
    set group "slice inputs"
  } elseif {$macros} {
    set group "memory pins"
  } elseif {$outputs} {
    set group "outputs"
  } elseif {[llength $pins] && $scan == [llength $pins]} {
    set group "scan shift links"
  } elseif {$scan} {
    set group "scan link and register path on one net"
  } else {
    set group "register to register"
  }
  dict incr counts $group
}

set report [open $::env(HOLD_REPORT) w]
puts $report "hold buffers in $::env(HOLD_DB): $total"
set inputs 0
foreach group [lsort [dict keys $counts]] {
  puts $report [format "%-40s %6d" $group [dict get $counts $group]]
  if {$group in {"port input req_" "port input scrub_req_" "port input rst_n"}} {
    incr inputs [dict get $counts $group]
  }
}
puts $report [format "%-40s %6d" "port inputs (req_*, scrub_req_*, rst_n)" $inputs]
close $report
puts "hold buffers: $total, on port inputs (req_*, scrub_req_*, rst_n): $inputs"
if {[info exists ::env(HOLD_INPUT_LIMIT)] && $inputs > $::env(HOLD_INPUT_LIMIT)} {
  puts "FAIL: $inputs hold buffers on port inputs, more than $::env(HOLD_INPUT_LIMIT)"
  exit 1
}
