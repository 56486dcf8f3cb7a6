source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]
open_stage 3_3_detail.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built, and each gets a buffer of its own afterwards, fed from the register
# tree a few levels above the nearest leaf. The early clock covers the
# memories' 50 ps hold time, which would otherwise take several buffers on
# every input, and their inputs come straight from registers with most of a
# cycle to spare.
set held {}
foreach pin [get_pins -quiet $held_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend held [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "macro clock pins held off the tree: [llength $held]"

# clock wires on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5

# No non-default rule on the tree's nets: with double spacing, global
# routing sent the register tree's root net round a 3.4 times longer path,
# which put 100 ps of skew into the tree.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$clock_tree_options
set_propagated_clock [all_clocks]

source [file join $flow_dir scripts clock_leaf_split.tcl]

# leaves of a tree, found by following its buffers down from the root net
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {CLKBUF*} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            incr buffers
          }
        }
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net that feeds a tree buffer, levels above the given net
proc tree_parent {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set inst [driver $net]
    if {$inst eq ""} break
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

set targets {}
foreach entry $held {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set location [driver_location $leaf]
    if {[llength $location] < 2} continue
    lassign [lrange $location end-1 end] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lappend targets [list $iterm $x $y [tree_parent $best $macro_clock_lead] $best]
}

set db [ord::get_db]
set count 0
foreach target $targets {
  lassign $target iterm x y net best
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$count]
  set output [odb::dbNet_create $block clknet_macro_$count]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts "$name/[[$iterm getMTerm] getName] buffered from [$net getName],\
    $macro_clock_lead levels above [$best getName]"
  incr count
}
global_connect

# a level's own changes to its tree, before the scan chains follow the leaves
set tree_hook [file join $flow_dir $level cts_hook.tcl]
if {[file exists $tree_hook]} {
  source $tree_hook
}

source [file join $flow_dir scripts scan_reorder.tcl]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_clock_min_period

save_stage 4_1_cts.odb
