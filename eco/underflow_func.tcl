source [file join [file dirname [info script]] .. flow scripts open.tcl]
source [file join $flow_dir $level route_settings.tcl]

set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
open_stage [file normalize $::env(ECO_START)] -defer
set_propagated_clock [all_clocks]

file mkdir [file join $build_dir reports]
set block [ord::get_db_block]
set db [ord::get_db]
set vt $::env(PRIMARY_VT_TAG)

# fill goes, so that the new cells find free sites
remove_fillers

# placement and connections of the routed top
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set connected {}
foreach net [$block getNets] {
  dict set connected [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# registers by their name in the RTL, without the suffix of synthesis and
# the escapes of the database
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc inverted_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Synthesis merges the three reset synchronizers of the core clock, which
# are equal, and keeps one of their names.
foreach name {u_core_reset.stage2 u_west_reset.stage2 u_north_reset.stage2} {
  if {[dict exists $registers $name]} {
    set reset_stage $name
    break
  }
}

# inputs of the change
set test_mode [[$block findBTerm test_mode] getNet]
set reset_pin [[$block findBTerm rst_n] getNet]
set reset_stage_output [inverted_output $reset_stage]
set access [[[$block findInst u_status.u_response_gate.u_icg] findITerm ENA] getNet]
set not_write [inverted_output {u_apb.held_q[44]}]
for {set bit 0} {$bit < 12} {incr bit} {
  set not_address($bit) [inverted_output "u_apb.held_q\[[expr {32 + $bit}]\]"]
}
set not_write_data [inverted_output {u_apb.held_q[0]}]
set not_underflow [inverted_output u_dma.underflow]
set not_error [inverted_output {u_status.error_q[0]}]

# The leaf that clocks most status registers outside the response gate
# clocks the new ones, and the median of those registers is their place.
set leaves {}
set status_x {}
set status_y {}
dict for {name inst} $registers {
  if {![string match u_status.* $name] || [string match u_status.response_q* $name]} {
    continue
  }
  dict incr leaves [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  lappend status_x $x
  lappend status_y $y
}
set clock_leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
set anchor_x [lindex [lsort -integer $status_x] [expr {[llength $status_x] / 2}]]
set anchor_y [lindex [lsort -integer $status_y] [expr {[llength $status_y] / 2}]]
puts "eco: status registers at [$block dbuToMicrons $anchor_x] [$block dbuToMicrons $anchor_y] um, clock leaf [$clock_leaf getName]"

# Liberty function of a cell's output pin as a Tcl expression over v(PIN)
proc output_function {master pin} {
  set ports [[lindex [get_lib_cells */$master] 0] liberty_port_iterator]
  set function ""
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port bus_name] eq $pin} {
      set function [$port function]
    }
  }
  $ports finish
  regsub -all {[A-Za-z_]\w*} [string map {* " && " + " || "} $function] {$v(&)} expression
  return $expression
}

# value of a net whose cone ends at the given nets, or an error
proc net_value {net leaves} {
  if {[dict exists $leaves [$net getName]]} {
    return [dict get $leaves [$net getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      error "register [$inst getName] in the cone"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set v([[$input getMTerm] getName]) [net_value [$input getNet] $leaves]
      }
    }
    return [expr [output_function $master [[$iterm getMTerm] getName]]]
  }
  error "[$net getName] has no cell driver"
}

# The core reset is the synchronizer's output, or the pin in test mode.
# Its tree is searched forward from the synchronizer, and each net of it is
# told apart from the mux's inner nets by its truth table.
set reset_tap {}
set tap_distance 0
set frontier [list $reset_stage_output]
set visited {}
for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        set candidate [$output getNet]
        if {![$output isOutputSignal] || $candidate eq "NULL" || [dict exists $visited [$candidate getName]]} {
          continue
        }
        dict set visited [$candidate getName] 1
        set table {}
        set expected {}
        if {[catch {
          for {set combination 0} {$combination < 8} {incr combination} {
            set stage_inverted [expr {$combination & 1}]
            set mode [expr {($combination >> 1) & 1}]
            set pin [expr {($combination >> 2) & 1}]
            lappend table [net_value $candidate [dict create [$reset_stage_output getName] $stage_inverted \
              [$test_mode getName] $mode [$reset_pin getName] $pin]]
            lappend expected [expr {$mode ? $pin : !$stage_inverted}]
          }
        }]} {
          continue
        }
        lappend next_frontier $candidate
        set inverted [lmap value $expected {expr {!$value}}]
        if {$table ne $expected && $table ne $inverted} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$reset_tap eq "" || $distance < $tap_distance} {
          set reset_tap [dict create net $candidate polarity [expr {$table eq $expected ? "low" : "high"}]]
          set tap_distance $distance
        }
      }
    }
  }
  set frontier $next_frontier
}
if {$reset_tap eq ""} {
  error "no net of the core reset found"
}
puts "eco: core reset from [[dict get $reset_tap net] getName], active [dict get $reset_tap polarity]"

# A gate is named after its output net with "_cell" added, since Yosys
# refuses a cell and a net of the same name.
set added {}
proc add_cell {name cell output connections} {
  global block db vt added
  set inst_name [expr {$output eq "" ? $name : "${name}_cell"}]
  set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] $inst_name]
  lappend added $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$output eq ""} {
    return $inst
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $output] connect $net
  return $net
}

# Core reset, active high. It is taken from its tree and not from a copy
# of the reset mux, whose load on the synchronizer slows the west port's
# ready output below its budget.
if {[dict get $reset_tap polarity] eq "low"} {
  set reset [add_cell eco_reset INVx2 Y [list A [dict get $reset_tap net]]]
} else {
  set reset [dict get $reset_tap net]
}

# address 0x050 or 0x054
set upper_zero [add_cell eco_address_upper_zero AND5x1 Y [list A $not_address(11) B $not_address(10) \
  C $not_address(9) D $not_address(8) E $not_address(7)]]
set lower_zero [add_cell eco_address_lower_zero AND4x1 Y [list A $not_address(5) B $not_address(3) \
  C $not_address(1) D $not_address(0)]]
set ones [add_cell eco_address_ones NOR2x1 Y [list A $not_address(6) B $not_address(4)]]
set status_hit [add_cell eco_address_hit AND3x1 Y [list A $upper_zero B $lower_zero C $ones]]

# load enable, on an underflow while ERROR[0] is clear or being cleared
set clear_hit [add_cell eco_clear_hit AND3x1 Y [list A $status_hit B $not_address(2) C $access]]
set write_one [add_cell eco_write_one NOR2x1 Y [list A $not_write B $not_write_data]]
set error_kept [add_cell eco_error_kept AOI21x1 Y [list A1 $clear_hit A2 $write_one B $not_error]]
set load [add_cell eco_load NOR2x1 Y [list A $not_underflow B $error_kept]]
set hold_select [add_cell eco_hold_select OR3x2 Y [list A $not_underflow B $error_kept C $reset]]
set load_select [add_cell eco_load_select OR2x4 Y [list A $load B $reset]]

# UNDERFLOW_FUNC, each bit an OAI22 of the inverted outputs
set scan_enable [[[register {u_status.error_q[0]}] findITerm SE] getNet]
set new_flops {}
set function_bits {}
for {set bit 0} {$bit < 11} {incr bit} {
  set flop [add_cell "u_status.underflow_func_q\\\[$bit\\\]\$_SDFFE_PN0P_" SDFHx1 "" \
    [list CLK $clock_leaf SE $scan_enable]]
  set not_function [odb::dbNet_create $block "eco_underflow_func_n_$bit"]
  [$flop findITerm QN] connect $not_function
  set next [add_cell "eco_underflow_func_next_$bit" OAI22x1 Y [list A1 $hold_select \
    A2 [inverted_output "u_dma.update_func\[$bit\]"] B1 $load_select B2 $not_function]]
  [$flop findITerm D] connect $next
  lappend new_flops $flop
  lappend function_bits $not_function
}

# read of 0x054, whose bits 10 to 0 join the read mux
set address_bit_2 [add_cell eco_address_bit_2 INVx1 Y [list A $not_address(2)]]
set read_miss [add_cell eco_read_miss NAND3x2 Y [list A $status_hit B $address_bit_2 C $not_write]]
for {set bit 0} {$bit < 11} {incr bit} {
  set data_pin [[register "u_status.response_q\[$bit\]"] findITerm D]
  set read_data [$data_pin getNet]
  $data_pin disconnect
  set term [add_cell "eco_read_term_$bit" NOR2x1 Y [list A $read_miss B [lindex $function_bits $bit]]]
  $data_pin connect [add_cell "eco_read_data_$bit" OR2x2 Y [list A $read_data B $term]]
}

# 0x054 is now a legal read, so the error bit of the response falls
set data_pin [[register {u_status.response_q[32]}] findITerm D]
set read_error [$data_pin getNet]
$data_pin disconnect
$data_pin connect [add_cell eco_read_error AND2x2 Y [list A $read_error B $read_miss]]

# The flops start at the status registers and every other new cell at the
# mean place of the cells on its nets. Nets of more than 20 pins (scan
# enable, reset, clock) would pull them away and are left out.
foreach flop $new_flops {
  $flop setLocation $anchor_x $anchor_y
  $flop setPlacementStatus PLACED
}
foreach round {1 2} {
  foreach inst $added {
    if {$inst in $new_flops} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      $inst setLocation $anchor_x $anchor_y
    } else {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    $inst setPlacementStatus PLACED
  }
}

# Lock every cell of the routed top and legalize, so that only the new
# cells move, then give the placer's status back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 3] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved {}
foreach inst $added {
  dict set moved [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 3]
  }
  if {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
check_placement -verbose

# Scan: the new flops join the chain of the status register nearest to
# them on the same clock leaf, ahead of it, in order of distance.
lassign [[lindex $new_flops 0] getLocation] first_x first_y
set follower NULL
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  set scan_input [$inst findITerm SI]
  if {$inst in $new_flops || $scan_input eq "NULL"} {
    continue
  }
  set leader NULL
  foreach other [[$scan_input getNet] getITerms] {
    if {[$other isOutputSignal] && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
      set leader [$other getInst]
    }
  }
  if {$leader eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
  if {$follower eq "NULL" || $distance < $nearest} {
    set follower $inst
    set chain_leader $leader
    set nearest $distance
  }
}
set scan_net [[$follower findITerm SI] getNet]
lassign [$chain_leader getLocation] x y
set remaining $new_flops
while {[llength $remaining]} {
  set next [lindex [lsort -integer -index 1 [lmap flop $remaining {
    lassign [$flop getLocation] flop_x flop_y
    list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  }]] 0 0]
  [$next findITerm SI] connect $scan_net
  set scan_net [[$next findITerm QN] getNet]
  lassign [$next getLocation] x y
  set remaining [lsearch -all -inline -not -exact $remaining $next]
}
[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $scan_net
puts "eco: scan flops between [$chain_leader getName] and [$follower getName]"

# Kept wires that cross a pin of a new cell on M1 or M2 go, so that the
# router can reach the pin, and so do kept wires broken on one of their own
# pins, which the router reads as a pin connection (DRT-1231 in the repair
# stage).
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
puts "eco: [llength $added] cells added, [expr {[dict size $moved] - [llength $added]}] cells moved, [llength $rerouted] nets to route"

# routing layers and their reserved capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# As in the repair stage, every net is routed globally again, which keeps
# the wires of the untouched ones.
global_route -congestion_iterations 50 -congestion_report_file [file join $build_dir reports congestion_eco.rpt]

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
      lappend rerouted [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# fill in the gaps of the rows, as in the final stage
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage final.odb
write_verilog [file join $build_dir final.v]
file mkdir [file join $build_dir orfs results]
write_def [file join $build_dir orfs results 6_final.def]

# Extraction leaves data in the database that upsets a later detailed
# route, so it runs in a session of its own on the saved database.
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

# figures of the change
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0]} {
    incr resized
  }
}
set removed 0
dict for {name entry} $placed {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]} {
    incr removed
  }
}
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
report_check_types -max_slew -max_capacitance -violators -scenes slow \
  > [file join $build_dir reports eco_slew.rpt]
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
  [llength $added] $removed $resized [expr {[dict size $moved] - [llength $added]}] \
  [llength [lsort -unique $rerouted]]]
puts [format "eco: setup slow %.1f ps, hold fast %.1f ps, slew misses %d" \
  $setup $hold [sta::max_slew_violation_count]]

group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports eco_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > [file join $build_dir reports eco_hold.rpt]
set new_nets [get_nets eco_*]
report_checks -path_delay max -corner slow -through $new_nets -fields {fanout capacitance slew} \
  > [file join $build_dir reports eco_setup_new.rpt]
report_checks -path_delay min -corner fast -through $new_nets -fields {fanout capacitance slew} \
  > [file join $build_dir reports eco_hold_new.rpt]
report_design_area
