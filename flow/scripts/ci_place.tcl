source [file join [file dirname [info script]] open.tcl]
set failures 0
proc failure {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# constraints of the mode, where a name that matches nothing stops the read
set mode $::env(CHECK_MODE)
set flow_sdc [lmap sdc $flow_sdc {string map [list .func. .$mode.] $sdc}]
if {[catch {open_stage 3_1_global.odb} message]} {
  puts "FAIL: $mode: $message"
  exit 1
}

# every endpoint constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
if {$report ne ""} {
  failure "$mode: check_setup reports problems"
}

# macros inside the core, on the grid, upright or mirrored, apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    failure "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    failure "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "$name is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      failure "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
        if {$open <= 10} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if {$open} {
  failure "$open supply pins are not on a supply net"
}

puts "ci-place $mode: $failures failures"
exit [expr {$failures ? 1 : 0}]
