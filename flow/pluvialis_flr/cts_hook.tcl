# The tree builder leaves its branch buffers in the channel between the
# slices, and repair leaves its buffers on the route rather than at their
# loads. A branch whose loads lie beyond a slice then ends in a long wire to
# a buffer that stands far from its own loads: at the west band such wires
# ran round the north-west slice and clocked the DMA and quiesce port
# registers 75 to 125 ps after the mean. Such a buffer is taken off its net
# (with the net's driver, when it was the only load), moved to the centre of
# its loads, and fed by a new buffer from the nearest branch one level above
# the net that fed it. That path has one buffer fewer than its neighbours,
# which the wire left to the band makes up.
set reach [expr {round($clock_branch_reach * $dbu)}]
set span [expr {round($clock_leaf_span * $dbu)}]

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc net_depth {net} {
  set depth 0
  while {[set inst [driver $net]] ne "" && [is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    incr depth
  }
  return $depth
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The register trees: the nets below each clock port, through buffers, that
# lead to no slice. The slices have a tree of their own; the memories, held
# off while the tree was built, hang from the register tree since.
set held_pins [lmap entry $held {lindex $entry 0}]
set slice_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $iterm in $held_pins} continue
    while {$net ne "" && ![dict exists $slice_nets $net]} {
      dict set slice_nets $net 1
      set source [driver $net]
      set net [expr {$source ne "" && [is_buffer $source] ? [[$source findITerm A] getNet] : ""}]
    }
  }
}
set register_nets [dict create]
set pending [lmap net [$block getNets] {
  expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] ? $net : [continue]}
}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [input_loads $net] {
    set inst [$load getInst]
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {![dict exists $slice_nets $output]} {
      dict set register_nets $output 1
    }
    lappend pending $output
  }
}

# Buffers that clock net repair put in on the register trees' nets, far
# from their loads at the end of a long wire. The higher branch buffers
# stand apart from their loads' centre by design.
set stranded {}
foreach net [$block getNets] {
  if {![dict exists $register_nets $net]} continue
  set source [driver $net]
  if {$source eq "" || ![is_buffer $source]} continue
  set parent [[$source findITerm A] getNet]
  if {$parent eq "NULL"} continue
  set above [driver $parent]
  if {$above eq "" || ![is_buffer $above] || [[$above findITerm A] getNet] eq "NULL"} continue
  set loads [input_loads $net]
  lassign [[$source findITerm Y] getAvgXY] found x y
  foreach load $loads {
    set far [$load getInst]
    if {![is_buffer $far] || ![regexp {^(wire|max_length)[0-9]+$} [$far getName]]} continue
    set far_net [[$far findITerm Y] getNet]
    if {$far_net eq "NULL"} continue
    set far_loads [input_loads $far_net]
    if {![llength $far_loads]} continue
    lassign [[$far findITerm A] getAvgXY] found far_x far_y
    lassign [centre $far_loads] centre_x centre_y
    set stray [expr {abs($centre_x - $far_x) + abs($centre_y - $far_y)}]
    set run [expr {abs($x - $far_x) + abs($y - $far_y) + $stray}]
    if {$stray > $span && $run > $reach} {
      lappend stranded [list $source $far $centre_x $centre_y [expr {[llength $loads] == 1}]]
    }
  }
}

set count 0
foreach entry $stranded {
  lassign $entry source far x y lone
  set parent [[$source findITerm A] getNet]
  set tap_level [[[driver $parent] findITerm A] getNet]
  set grandparent [tree_parent $tap_level 2]
  set depth [net_depth $tap_level]

  # nearest branch at that level under the same grandparent
  set tap ""
  set tap_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inst [driver $net]
    if {$inst eq "" || ![is_buffer $inst]} continue
    if {[tree_parent $net 2] ne $grandparent || [net_depth $net] != $depth} continue
    lassign [[$inst findITerm Y] getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $net
      set tap_distance $distance
    }
  }
  if {$tap eq ""} continue

  set tap_driver [driver $tap]
  lassign [$tap_driver getLocation] tap_x tap_y
  set buffer [odb::dbInst_create $block [$source getMaster] clkbuf_branch_$count]
  set output [odb::dbNet_create $block clknet_branch_$count]
  $output setSigType CLOCK
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $output
  [$far findITerm A] disconnect
  [$far findITerm A] connect $output
  $far setLocation [expr {round($x)}] [expr {round($y)}]
  puts "[$far getName] moved to its loads and fed from [$tap getName] by [$buffer getName],\
    [expr {$lone ? "in place of" : "no longer loading"}] [$source getName]"

  if {$lone} {
    set idle [[$source findITerm Y] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $idle
  }
  incr count
}

# Branch buffers that drive leaf buffers alone, the farthest of them more
# than the branch reach away: the buffer moves to the middle of its loads'
# bounding box, so that no leaf hangs at the end of a long loaded wire. On
# R20's placement three such buffers stood 97 to 119 um from their farthest
# leaves, and the context port's request registers at the north edge, at
# the ends of such wires, came out of this hook up to 61 ps after the mean
# at SS (R20's sign-off: 67.7 ps, at most 58.8); with the three moved, 45 ps.
set centred 0
foreach net [$block getNets] {
  if {![dict exists $register_nets $net]} continue
  set source [driver $net]
  if {$source eq "" || ![is_buffer $source] || [string match clkbuf_macro_* [$source getName]]} continue
  set loads [input_loads $net]
  if {[llength $loads] < 2} continue
  set leaves_only 1
  foreach load $loads {
    set inst [$load getInst]
    if {![is_buffer $inst] || ![string match clkbuf_leaf_* [$inst getName]]} {
      set leaves_only 0
      break
    }
  }
  if {!$leaves_only} continue
  lassign [[$source findITerm Y] getAvgXY] found x y
  set far 0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    lappend xs $load_x
    lappend ys $load_y
  }
  if {$far <= $reach} continue
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $source setLocation $middle_x $middle_y
  puts [format "%s moved to the middle of its %d leaves, the farthest %.1f um away" \
    [$source getName] [llength $loads] [expr {double($far) / $dbu}]]
  incr centred
}
puts "branch buffers moved to their leaves: $centred"

# memory clock buffers hung again above their nearest leaf
foreach target $targets {
  lassign $target iterm x y net best
  set buffer [driver [$iterm getNet]]
  set parent [tree_parent $best $macro_clock_lead]
  if {[[$buffer findITerm A] getNet] ne $parent} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    puts "[$buffer getName] moved to [$parent getName]"
  }
}

proc delay_clock_pin {iterm stages name} {
  global block db boundary_delay_buffer
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $boundary_delay_buffer] clkbuf_${name}_$stage]
    set output [odb::dbNet_create $block clknet_${name}_$stage]
    $output setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked $stages stages later"
}

# Port registers off the mean. Where the tree builder left a branch buffer
# in the channel with a long wire to registers at the west band, those
# registers came out 90 ps after the mean at SS (R12 at placement: the DMA
# and quiesce port registers), past sign-off's limit on port registers; R13's
# step for late ones alone left six DMA output registers 59.5 ps early. The
# buffer that feeds port registers 30 ps or more from the mean, or the clock
# gate above them, is hung from the nearby branch whose arrival brings the
# earliest and the latest of its registers nearest the mean instead.
proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc clock_parent {inst} {
  set iterm [clock_pin_of $inst]
  expr {$iterm eq "" ? "" : [driver [$iterm getNet]]}
}

# the registers that the ports reach through logic alone, either way
proc port_registers {patterns} {
  global block
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
        break
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net way
    if {[dict exists $seen $way,[$net getName]]} continue
    dict set seen $way,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {($way eq "forward") != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND CLOCK}} continue
        if {($way eq "forward" && [$other isOutputSignal]) || ($way eq "back" && [$other isInputSignal])} {
          lappend pending [list [$other getNet] $way]
        }
      }
    }
  }
  return $found
}

estimate_parasitics -placement
set port_registers [port_registers $clock_port_groups]
set register_pins {}
set sum 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  lappend register_pins [list $inst $arrival [dict exists $port_registers [$inst getName]]]
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $register_pins]}]

# each register's handle: the buffer above the highest clock gate on its
# path, or the buffer that drives its own clock net, so that no move skips a gate
set handles [dict create]
foreach entry $register_pins {
  lassign $entry inst arrival port
  set handle [clock_parent $inst]
  while {$handle ne ""} {
    if {[string match ICG* [[$handle getMaster] getName]]} {
      set handle [clock_parent $handle]
      continue
    }
    set above [driver [[$handle findITerm A] getNet]]
    set gated 0
    for {set walk $above} {$walk ne ""} {set walk [clock_parent $walk]} {
      if {[string match ICG* [[$walk getMaster] getName]]} {
        set gated 1
        break
      }
      if {![is_buffer $walk]} break
    }
    if {!$gated} break
    set handle $above
  }
  if {$handle eq "" || ![is_buffer $handle]} continue
  set key [$handle getName]
  if {![dict exists $handles $key]} {
    dict set handles $key [list $arrival $arrival 0]
  }
  lassign [dict get $handles $key] early late ports
  dict set handles $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [expr {$ports + $port}]]
}

# The deepest first, and no buffer above a moved one, where it was or where
# it went, moves too, so that no register is moved twice.
set reach_dbu [expr {round($rehang_reach * $dbu)}]
set rehung 0
set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $handles] {
  list $name [net_depth [[[$block findInst $name] findITerm Y] getNet]]
}]]
set locked {}
set moved {}
foreach entry $order {
  set name [lindex $entry 0]
  lassign [dict get $handles $name] early late ports
  if {!$ports || [string match clkbuf_macro_* $name] || $name in $locked} continue
  if {$late < $mean + $clock_late_limit && $early > $mean - $clock_late_limit} continue
  set handle [$block findInst $name]
  set input [[$handle findITerm A] getNet]
  set input_arrival [get_property [get_pins $name/A] arrival_max_rise]
  lassign [$handle getLocation] x y
  set best ""
  set best_error [expr {max($late - $mean, $mean - $early)}]
  foreach net [dict keys $register_nets] {
    set source [driver $net]
    if {$source eq "" || $net eq $input || [$net getName] eq [[[$handle findITerm Y] getNet] getName]} continue
    lassign [$source getLocation] source_x source_y
    if {abs($source_x - $x) + abs($source_y - $y) > $reach_dbu} continue
    # never below the handle itself, nor below a buffer already moved,
    # whose arrivals have changed
    set below 0
    for {set walk $source} {$walk ne ""} {set walk [clock_parent $walk]} {
      if {$walk eq $handle || [$walk getName] in $moved} {
        set below 1
        break
      }
      if {![is_buffer $walk]} break
    }
    if {$below} continue
    set arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
    if {$arrival eq ""} continue
    set shift [expr {$arrival - $input_arrival}]
    set error [expr {max($late + $shift - $mean, $mean - $early - $shift)}]
    if {$error < $best_error - 10.0} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} continue
  for {set walk [clock_parent $handle]} {$walk ne ""} {set walk [clock_parent $walk]} {
    lappend locked [$walk getName]
  }
  [$handle findITerm A] disconnect
  [$handle findITerm A] connect $best
  lappend moved $name
  for {set walk [clock_parent $handle]} {$walk ne ""} {set walk [clock_parent $walk]} {
    lappend locked [$walk getName]
  }
  puts [format "%s hung from %s: its registers %+.1f to %+.1f ps from the mean, now within about %.1f ps" \
    $name [$best getName] [expr {$early - $mean}] [expr {$late - $mean}] $best_error]
  incr rehung
}
puts "branches of port registers hung again: $rehung"

# Early port registers that no nearby branch serves, timed again after the
# moves: their clock gate, or the buffer that drives them, gets up to three
# buffer stages in front, as far as its latest register allows.
estimate_parasitics -placement
set groups [dict create]
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
  set inst [sta::sta_to_db_inst [$pin instance]]
  set group [clock_parent $inst]
  for {set walk $group} {$walk ne ""} {set walk [clock_parent $walk]} {
    if {[string match ICG* [[$walk getMaster] getName]]} {
      set group $walk
      break
    }
  }
  if {$group eq "" || [string match clkbuf_macro_* [$group getName]]} continue
  set key [$group getName]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $arrival $arrival 0]
  }
  lassign [dict get $groups $key] early late ports
  dict set groups $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] \
    [expr {$ports + [dict exists $port_registers [$inst getName]]}]]
}
set mean [expr {$sum / $count}]
set delayed 0
dict for {name span} $groups {
  lassign $span early late ports
  if {!$ports || $early > $mean - $clock_late_limit} continue
  set stages 0
  set best_error [expr {max($late - $mean, $mean - $early)}]
  foreach stage_count {1 2 3} {
    set shift [expr {$stage_count * $clock_stage_delay}]
    set error [expr {max($late + $shift - $mean, $mean - $early - $shift)}]
    if {$error < $best_error - 5.0} {
      set stages $stage_count
      set best_error $error
    }
  }
  if {!$stages} continue
  delay_clock_pin [clock_pin_of [$block findInst $name]] $stages ${name}_early
  incr delayed
}
puts "early port register groups delayed: $delayed"

# Tree targets at the slice boundary. Balanced to the slices' mean, the tree
# clocked the registers that capture the slices' responses and credits up to
# 74 ps after a slice's reference register (R10, SS), and their hold across
# the boundary depended on the slice holding its outputs. The slices' clock
# pins are clocked a few buffer stages later instead, and so is the spine's
# clock gate, whose registers launch the requests into the slices, so that
# the request inputs keep their timing.

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctx_slice"} {
    delay_clock_pin [$inst findITerm clk] $boundary_delay_stages [$inst getName]_delay
  }
}
delay_clock_pin [[$block findInst $spine_clock_gate] findITerm CLK] $boundary_delay_stages spine_delay
global_connect
