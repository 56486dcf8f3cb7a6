# The tree builder gives a gated branch's leaves sinks spread over up to
# 100 um, or a driver far from its sinks, and their slew breaks the clock pin
# limit. A leaf whose net spans more than clock_leaf_span (half perimeter) is
# split by halving its sinks across their longer side, and every part but the
# one nearest the driver gets a copy of the driver, fed from the driver's own
# input, so the number of stages to each sink stays the same. Each driver of
# such a leaf is then placed at the centre of its part.
set block [ord::get_db_block]
set db [ord::get_db]
set span_limit [expr {round($clock_leaf_span * [$block getDbUnitsPerMicron])}]

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_sinks {sinks limit} {
  lassign [sink_span $sinks] width height
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lsort -integer -index 1 [lmap iterm $sinks {
    list $iterm [lindex [$iterm getAvgXY] $axis]
  }]]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  concat [split_sinks $lower $limit] [split_sinks $upper $limit]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# an inverter whose output drives nothing, added by the tree builder as load
proc dummy_load {inst} {
  if {![string match {INV*} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  expr {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)}
}

# Dummy loads are placed at their driver, which the tree builder can leave
# 50 um from its sinks. They follow the driver when it moves.
set moved 0
set split_nets 0
set copies 0
set unsplit {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    } elseif {[dummy_load [$iterm getInst]]} {
      lappend dummies [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  foreach inst $dummies {
    $inst setLocation $driver_x $driver_y
    incr moved
  }
  if {[llength $sinks] == 0} continue
  lassign [sink_span [concat $sinks [list $driver]]] width height
  if {$width + $height <= $span_limit} continue
  set master [$driver_inst getMaster]
  if {![string match {BUF*} [$master getName]]} {
    lappend unsplit [$net getName]
    continue
  }
  set input_net [[$driver_inst findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y

  # the part nearest the driver stays on it
  set parts [split_sinks $sinks $span_limit]
  set nearest 0
  set nearest_distance -1
  for {set i 0} {$i < [llength $parts]} {incr i} {
    lassign [centre [lindex $parts $i]] x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest_distance < 0 || $d < $nearest_distance} {
      set nearest $i
      set nearest_distance $d
    }
  }
  lassign [centre [lindex $parts $nearest]] x y
  $driver_inst setLocation [expr {round($x)}] [expr {round($y)}]
  foreach inst $dummies {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $nearest} continue
    set part [lindex $parts $i]
    set name "[$driver_inst getName]_part$i"
    set copy [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "[$net getName]_part$i"]
    $output setSigType CLOCK
    lassign [centre $part] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $output
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $output
    }
    incr copies
  }
  incr split_nets
}
puts "dummy loads moved to their drivers: $moved, clock leaves split: $split_nets, driver copies: $copies"
if {[llength $unsplit]} {
  puts "clock leaves over the span with a driver other than a buffer: [join $unsplit { }]"
}
