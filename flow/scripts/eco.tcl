source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir $level route_settings.tcl]

# The functional pass repairs the routed design. A level that lists a shift
# pass (shift_eco.tcl) repairs it again under the shift mode's constraints,
# which the functional mode's case analysis keeps off the scan enable's paths:
# R13's top signed off at -0.009 ps of scan enable hold at FF in shift mode.
set eco_mode [expr {[info exists ::env(FLOW_ECO_MODE)] ? $::env(FLOW_ECO_MODE) : "func"}]
set eco_input [dict get {func 5_2_detail_route.odb shift 5_3_eco.odb} $eco_mode]
set eco_output [dict get {func 5_3_eco.odb shift 5_4_shift_eco.odb} $eco_mode]
if {$eco_mode eq "shift"} {
  set flow_sdc [lmap sdc $flow_sdc {string map {.func. .shift.} $sdc}]
}

set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
open_stage $eco_input -defer
set_propagated_clock [all_clocks]

file mkdir [file join $build_dir reports]
set block [ord::get_db_block]

# Extraction leaves data in the database that makes the detailed router
# take every routed net for new (395,000 violations at the first pass).
# Extract in a separate session from the saved database, and read the SPEF
# into each corner, since extraction alone does not annotate timing.
proc extract_routed {stage} {
  global build_dir
  set spef [file join $build_dir [file rootname $stage].spef]
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) >@ stdout 2>@ stderr << "
    read_db [file join $build_dir $stage]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  "
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_closure {stage} {
  global build_dir
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  report_check_types -max_slew -max_capacitance -violators -scenes slow \
    > [file join $build_dir reports eco_${stage}_slew.rpt]
  set slew_misses [sta::max_slew_violation_count]
  set cells [llength [[ord::get_db_block] getInsts]]
  puts [format "eco %s: setup slow %.1f ps, hold fast %.1f ps, slew misses %d, cells %d" \
    $stage $setup $hold $slew_misses $cells]
}

# routing layers and their reserved capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

extract_routed $eco_input
read_port_budgets
report_closure before

# placement and connections before repair
set placed {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getPlacementStatus]]
}
set connected {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set connected [$net getName] [lsort -integer $pins]
}

# Repair keeps the extracted parasitics of untouched nets and estimates the
# changed ones by Steiner tree, because global routes taken from the routed
# wires are broken (RSZ-0074). On the top, resizing with an incremental
# global route open stops with GRT-0703, and a route opened after repair
# leaves new nets without guides, so there every net is routed globally
# again after placement, which keeps the wires of the untouched ones.
set route_all [expr {[info exists eco_route_all] && $eco_route_all}]
if {!$route_all} {
  global_route -start_incremental
}
est::set_parasitics_src placement

# Case analysis keeps repair off the nets of test ports held constant in
# the flow's mode, though sign-off checks their slew in every mode, so
# they are freed while repair_design runs.
set held_ports [expr {[info exists repair_held_ports] && $eco_mode eq "func" ? $repair_held_ports : {}}]
foreach {port value} $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$design_margins
foreach {port value} $held_ports {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin

# Lock every cell that kept its master and place, so that only new and
# resized cells move, then give the placer's status back.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $placed $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    dict set moved $name 1
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 3]
  }
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
check_placement -verbose

# Kept wires that cross a pin of a changed cell on M1 or M2 go, so that the
# router can reach the pin. So do kept wires broken on one of their own pins:
# the router reads the break as a pin connection, and where a routing window
# begins at the break with the pin's access points outside, it stops with
# DRT-1231 (R6, a scan flop's SI pin on M2 across a window's edge).
set bin [$block micronsToDbu 5.0]
set covered {}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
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
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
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
    if {[$layer getRoutingLevel] > 2} {
      continue
    }
    for {set i [expr {min($px, $x) / $bin}]} {$i <= max($px, $x) / $bin} {incr i} {
      for {set j [expr {min($py, $y) / $bin}]} {$j <= max($py, $y) / $bin} {incr j} {
        if {![dict exists $covered "$i $j"]} {
          continue
        }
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
    if {![dict exists $joints $point] || [dict get $joints $point] < 2} {
      continue
    }
    lassign $point layer x y
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        dict set blocking $name 1
      }
    }
  }
}

# nets whose pins changed lose their wires
set rewired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  set name [$net getName]
  if {$changed || [dict exists $blocking $name] || ![dict exists $connected $name]
      || [dict get $connected $name] ne [lsort -integer $pins]} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $moved] cells new, resized or moved, $rewired nets to reroute"
if {$route_all} {
  global_route -congestion_iterations 50 -congestion_report_file [file join $build_dir reports congestion_eco.rpt]
} else {
  global_route -end_incremental -congestion_report_file [file join $build_dir reports congestion_eco.rpt]
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched; reroute such nets from scratch and run it again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc [file join $build_dir reports eco_drc.rpt] -drc_report_iter_step 5 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || $pins eq ""} {
    error "detailed_route: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: rerouting [$net getName] for pin $pin"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_stage $eco_output

extract_routed $eco_output
report_closure after
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports eco_${eco_mode}_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports eco_${eco_mode}_hold.rpt]
report_design_area
