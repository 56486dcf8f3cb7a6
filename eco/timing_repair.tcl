# Timing repair of the ECO'd top, after the ECO's layout stage
# (underflow_func.tcl), which it leaves as release 1.3 wrote it.
#
# That stage clocks its new registers from the leaf that clocks the most
# status registers and places them at the median of all status registers.
# The status registers lie in two groups about 80 um apart, and several
# leaves tie for the most of them, so the leaf can stand in the other group:
# on R13's top, clknet_leaf_170_clk_regs drove the new registers from 75 to
# 87 um away, with 114.1 ps of slew at their clock pins at TT (at most 60)
# and their clock 66 ps late, which left hold at FF at -15.0 ps.
#
# This stage hangs every register of the ECO whose clock pin lies farther from
# its leaf's driver than a leaf may span (clock_leaf_span) on the nearest leaf
# below the same clock gate or port, buffers the ECO's own input pins that
# miss the slew or capacitance limit, repairs hold as the flow's repair stage
# does, places the new buffers with every other cell locked, and routes the
# changed nets again, keeping the wires of the untouched ones. On a layout
# that needs none of this it saves the database unchanged.
source [file join [file dirname [info script]] .. flow scripts open.tcl]
source [file join $flow_dir $level route_settings.tcl]

set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
# the buffer that mends a slew miss at the ECO's own pins
set slew_buffer_cell BUFx4_ASAP7_75t_R
open_stage [file normalize $::env(ECO_START)] -defer
set_propagated_clock [all_clocks]

file mkdir [file join $build_dir reports]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

foreach corner {slow fast} {
  read_spef -corner $corner [file normalize $::env(ECO_SPEF)]
}
read_port_budgets

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# the net above a clock net's buffers: a clock gate's output or a port's net
proc clock_root {net} {
  while {[set inst [driver $net]] ne "" && [is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The ECO's cells are those that the routed top lacks, read in a session of
# its own. Only they are rehung or repaired, since the base top's clock tree
# passed its sign-off as it stands.
set base_names [file join $build_dir reports base_instances.txt]
set dump [file join $build_dir reports base_instances.tcl]
set file [open $dump w]
puts $file [string map [list @DB@ [file normalize $::env(ECO_BASE)] @OUT@ $base_names] {
  read_db @DB@
  set out [open @OUT@ w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [$inst getName]
  }
  close $out
}]
close $file
exec openroad -no_init -no_splash -exit $dump >@ stdout 2>@ stderr
set base {}
set file [open $base_names]
foreach name [split [read -nonewline $file] "\n"] {
  dict set base $name 1
}
close $file

# leaves: clock nets driven by a buffer that clock registers, by root. A
# clock gate is not a register here: the net at its clock pin can be one of
# the stages that the clock tree stage puts in front of an early gate, which
# runs three stages and the gate ahead of the gate's leaves (on R20's top a
# register of the ECO hung from clknet_u_dma.u_out_gate.u_icg_early_2 would
# have been clocked that much early, hold at FF -69.3 ps).
set leaves {}
set far {}
set span [expr {round($clock_leaf_span * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
  set source [driver $net]
  if {$source eq "" || ![is_buffer $source]} continue
  set root [clock_root $net]
  dict set leaves $root [$net getName] $source
  if {![dict exists $base [$inst getName]] && [distance $inst $source] > $span} {
    lappend far [list $inst $net $root]
  }
}

# clock arrival at SS and slew at each rehung register's clock pin
proc report_clock_pins {} {
  global rehung_registers
  foreach inst $rehung_registers {
    set pin [get_pins [$inst getName]/CLK]
    puts [format "repair: %s clock at %.1f ps (SS), slew %.1f ps" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}

set rehung 0
set rehung_registers {}
set rehung_nets {}
foreach entry $far {
  lassign $entry inst net root
  set best ""
  foreach {name source} [dict get $leaves $root] {
    if {$name eq [$net getName]} continue
    set d [distance $inst $source]
    if {$d <= $span && ($best eq "" || $d < $best_distance)} {
      set best $name
      set best_distance $d
    }
  }
  set old_distance [distance $inst [driver $net]]
  if {$best eq ""} {
    error "no leaf of [$inst getName]'s clock root $root within [expr {$span / $dbu}] um"
  }
  set iterm [$inst findITerm CLK]
  lappend rehung_registers $inst
  lappend rehung_nets [$net getName] $best
  $iterm disconnect
  $iterm connect [$block findNet $best]
  incr rehung
  puts [format "repair: %s clock from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
    [$net getName] [expr {double($old_distance) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
}

# Hold is repaired with the flow's margin on the paths into the ECO's own
# cells and the registers rehung here, and nowhere else: every other net is
# kept from repair, since the base top's paths pass its sign-off.
# R13's trial with a 4 ps margin on every path left -0.2 ps at FF after
# routing, on the scan path from u_status.apb_ack into a new register.
set repairable $rehung_registers
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend repairable $inst
  }
}
set free {}
foreach inst $repairable {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set free [[$iterm getNet] getName] 1
    }
  }
}
set kept {}
foreach net [$block getNets] {
  if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "repair: [llength $repairable] cells of the ECO or rehung, [dict size $free] nets open to hold repair"

# The clock nets that lost or gained a register get placement estimates in
# place of their extracted parasitics, which no longer match their pins, and
# so do the nets that repair changes; the others keep the extracted ones.
# The estimator is set up by one estimate of every net (a net estimated
# alone before it stops with signal 11), and the extracted parasitics are
# then read again over it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file normalize $::env(ECO_SPEF)]
}
est::set_parasitics_src placement
foreach name [lsort -unique $rehung_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
# Slew and capacitance misses at the inputs of the ECO's cells are mended
# before hold: the pins of each net that misses get a buffer of their own at
# their centre, so that no cell of the base top changes. The layout stage
# joins its new scan flops to the scan enable net of their chain neighbour;
# on R18's top that net, driven from 72 um away, reached their 11 SE pins
# with 335 to 349 ps of slew at SS (at most 320). The stage reports such
# misses and leaves them.
proc slew_report {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  utl::teeStringEnd
}
set eco_cells {}
foreach inst $repairable {
  dict set eco_cells [$inst getName] 1
}
set before_slew [regexp -all {VIOLATED} [slew_report]]
set slew_nets {}
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [slew_report]] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || ![dict exists $eco_cells [[$iterm getInst] getName]]} continue
  dict set slew_nets [[$iterm getNet] getName] 1
}
set slew_buffers 0
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $eco_cells [[$iterm getInst] getName]]} continue
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -buffer_cell [lindex [get_lib_cells $slew_buffer_cell] 0] -net [get_nets $name] -load_pins $loads \
    -location [list $x $y] -buffer_name eco_repair_slew -net_name eco_repair_slew_net
  est::estimate_parasitic_net [get_nets $name]
  foreach inst [$block getInsts] {
    if {[string match eco_repair_slew* [$inst getName]] && ![dict exists $eco_cells [$inst getName]]} {
      lappend repairable $inst
      dict set eco_cells [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
      }
    }
  }
  incr slew_buffers
  puts [format "repair: %s: a buffer for %d pins of the ECO at %.1f %.1f um" $name [llength $loads] $x $y]
}
set after_slew [regexp -all {VIOLATED} [slew_report]]
puts "repair: slew and capacitance misses $before_slew, $slew_buffers buffers, $after_slew misses left"

set endpoints [lmap inst $repairable {expr {[[$inst getMaster] isSequential] ? [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] : [continue]}}]
set before_hold [expr {[llength $endpoints] ? [sta::worst_slack -min -corner fast] : 0}]
if {[llength $endpoints]} {
  report_checks -path_delay min -corner fast -to [concat {*}$endpoints] -group_path_count 10 \
    -fields {slew capacitance} -format full_clock_expanded > [file join $build_dir reports repair_before_hold.rpt]
}
repair_timing -hold -hold_margin $hold_margin
foreach net $kept {
  $net setDoNotTouch 0
}
puts [format "repair: %d registers rehung, hold fast %.1f ps on the whole top before repair" $rehung $before_hold]

# Every cell that kept its master and place is locked, so that only the
# new buffers move; a kept cell that moved or changed fails the stage.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $placed $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    error "repair resized $name"
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 3]
  }
  if {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    error "placement moved $name"
  }
}
check_placement -verbose

# Kept wires that cross a pin of a new cell on M1 or M2 go, so that the
# router can reach the pin, and so do kept wires broken on one of their own
# pins, which the router reads as a pin connection (DRT-1231), as in the
# ECO's layout stage.
set bin [$block micronsToDbu 5.0]
set covered {}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend covered "$i $j" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set blocking {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set ends {}
  set joints {}
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set ext {}
    if {$opcode in $path_starts} {
      set previous {}
      continue
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } else {
      continue
    }
    set layer [$decoder getLayer]
    if {$ext eq "0"} {
      lappend ends [list [$layer getName] $x $y]
    }
    lassign [concat $previous $x $y $layer] px py player
    if {$player eq $layer && ($px != $x || $py != $y)} {
      dict incr joints [list [$layer getName] $px $py]
      dict incr joints [list [$layer getName] $x $y]
    }
    set previous [list $x $y $layer]
    if {[$layer getRoutingLevel] > 2} continue
    for {set i [expr {min($px, $x) / $bin}]} {$i <= max($px, $x) / $bin} {incr i} {
      for {set j [expr {min($py, $y) / $bin}]} {$j <= max($py, $y) / $bin} {incr j} {
        if {![dict exists $covered "$i $j"]} continue
        foreach pin [dict get $covered "$i $j"] {
          lassign $pin x0 y0 x1 y1
          if {min($px, $x) <= $x1 && max($px, $x) >= $x0 && min($py, $y) <= $y1 && max($py, $y) >= $y0} {
            dict set blocking $name 1
          }
        }
      }
    }
  }
  foreach point $ends {
    if {![dict exists $joints $point] || [dict get $joints $point] < 2} continue
    lassign $point layer x y
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        dict set blocking $name 1
      }
    }
  }
}

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  set changed [expr {![dict exists $connected $name] || [dict get $connected $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed || [dict exists $blocking $name]} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "repair: [dict size $moved] cells added, [llength $rerouted] nets to route"

if {[llength $rerouted]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file [file join $build_dir reports congestion_repair.rpt]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc [file join $build_dir reports repair_drc.rpt] -drc_report_iter_step 5 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || $pins eq ""} {
      error "detailed_route: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && [$net getWire] ne "NULL"} {
        puts "repair: rerouting [$net getName] for pin $pin"
        lappend rerouted [$net getName]
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_antennas
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage final.odb
write_verilog [file join $build_dir final.v]
file mkdir [file join $build_dir orfs results]
write_def [file join $build_dir orfs results 6_final.def]

# extraction in a session of its own on the saved database, as in the ECO's
# layout stage
set spef [file join $build_dir final.spef]
exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) >@ stdout 2>@ stderr << "
  read_db [file join $build_dir final.odb]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
"
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_port_budgets
report_clock_pins
puts [format "repair: %d cells added, %d nets rerouted, setup slow %.1f ps, hold fast %.1f ps" \
  [dict size $moved] [llength [lsort -unique $rerouted]] \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports repair_hold.rpt]
report_design_area
