# Sourced by flat_timing.tcl once the flat design is timed. Splits the flat
# slack of every slice pin of every placement into the slice side's slack
# against its budget and the top side's slack against the budget's complement,
# with the budget as the slice's own sign-off of the mode and corner read it
# (its port delays, their reference register and the uncertainty), and fails
# where either side overruns its share on any pin.
#
# The slice side is the slice's own sign-off slack of the pin: every output,
# and an input whose endpoint's worst path starts there. A timed pin without
# one fails, since an estimate at the slice's edge was found up to 90 ps off
# either way (the runs record, section R16). The top side is the flat slack
# less the slice side, so the top's tree, its variation and every difference
# between the slice in place and the slice alone fall to the top.
#
# Needs: slices, mode, corner, FLAT_SLICE, FLAT_SHARES (report path) and the
# procedure failure. Returns one dict a placement, group and check.

namespace eval ::shares {}

proc ::shares::number {text where} {
  if {![string is double -strict $text]} {
    ::failure "unparsed number '$text' in $where"
    return 0.0
  }
  return [expr {1000.0 * $text}]
}

# the slice's own sign-off facts: budgets by port, reference pin, period, uncertainty
proc ::shares::read_budgets {facts} {
  set budgets {}
  set reference ""
  set period ""
  set uncertainty {}
  set own {}
  set stream [open $facts]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      reference {
        if {[llength $fields] != 4 || [lindex $fields 1] ne "clk"} {
          ::failure "unparsed reference line in $facts: $line"
          continue
        }
        set reference [lindex $fields 2]
      }
      slack {
        # the slice's own slack of each port, as the start or end of an endpoint's worst path
        lassign $fields - side check flag value end start
        if {[llength $fields] != 7 || $side ni {max min}} {
          ::failure "unparsed slack line in $facts: $line"
          continue
        }
        foreach name [list $end $start] {
          if {[string first / $name] >= 0} continue
          set slack [number $value $facts]
          if {![dict exists $own $name $side] || $slack < [dict get $own $name $side]} {
            dict set own $name $side $slack
          }
        }
      }
      sdc {
        set command [lindex $fields 1]
        if {$command eq "create_clock" && [lindex $fields 3] eq "clk"} {
          set period [number [lindex $fields 5] $facts]
        } elseif {$command eq "set_clock_uncertainty"} {
          dict set uncertainty [string trimleft [lindex $fields 2] -] [number [lindex $fields 3] $facts]
        } elseif {$command in {set_input_delay set_output_delay}} {
          set value [number [lindex $fields 2] $facts]
          set side [lsearch -inline -regexp [lrange $fields 3 end] {^-(min|max)$}]
          set port [lindex $fields end]
          if {$side eq "" || ![string match ports:* $port]} {
            ::failure "unparsed port delay in $facts: $line"
            continue
          }
          set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
          dict set budgets [string range $port 6 end] [string trimleft $side -] $value
          dict set budgets [string range $port 6 end] direction $direction
        }
      }
    }
  }
  close $stream
  if {$reference eq "" || $period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    ::failure "$facts lacks the reference register, the period or the uncertainty"
  }
  return [list $budgets $reference $period $uncertainty $own]
}

# the slice's leaf pin on a boundary net: a load inside the slice for an
# input, the driver inside it for an output
proc ::shares::edge_pins {slice pin direction} {
  set found {}
  foreach net [get_nets -quiet -of_objects $pin] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf] || ![string match $slice/* [get_full_name $leaf]]} continue
      set pin_direction [sta::pin_direction $leaf]
      if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
        lappend found $leaf
      }
    }
    $connected finish
  }
  return $found
}

proc ::shares::value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc ::shares::worst {pins side} {
  set kind [expr {$side eq "max" ? "max" : "min"}]
  set arrival ""
  set slack ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set a [value $pin arrival_${kind}_$edge]
      if {$a ne "" && ($arrival eq "" || ($side eq "max" ? $a > $arrival : $a < $arrival))} {
        set arrival $a
      }
    }
    set s [value $pin slack_$kind]
    if {$s ne "" && ($slack eq "" || $s < $slack)} {
      set slack $s
    }
  }
  return [list $arrival $slack]
}

proc ::shares::clock_arrival {pin side} {
  set kind [expr {$side eq "late" ? "max" : "min"}]
  set value [value $pin arrival_${kind}_rise]
  if {$value eq ""} {
    ::failure "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

# the top's register on the worst path through an edge pin: its clock arrival
# against the reference, and the top side's delay from its clock pin to the
# edge (input) or from the edge to its data pin (output)
proc ::shares::top_register {edge direction side ref} {
  set kind [expr {$side eq "max" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 1]
  if {![llength $ends]} {
    return {- -}
  }
  set end [lindex $ends 0]
  if {$direction eq "input"} {
    set start [get_property $end startpoint]
    set instance [get_cells -of_objects $start]
    set clock [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock"]
    set data_from $clock
    set data_to $edge
  } else {
    set data_pin [get_property $end endpoint]
    set instance [get_cells -of_objects $data_pin]
    set clock [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock"]
    set data_from $edge
    set data_to $data_pin
  }
  if {$clock eq "" || [string match */* [get_full_name $instance]] && [string match u_slice* [get_full_name $instance]]} {
    return {- -}
  }
  set clock_arrival [value [lindex $clock 0] arrival_${kind}_rise]
  set from [expr {$direction eq "input" ? $clock_arrival : [lindex [worst $data_from $side] 0]}]
  set to [lindex [worst $data_to $side] 0]
  if {$clock_arrival eq "" || $from eq "" || $to eq ""} {
    return {- -}
  }
  return [list [format %+.1f [expr {$clock_arrival - $ref}]] [format %.1f [expr {$to - $from}]]]
}

proc ::shares::run {slices mode corner slice_dir report_path} {
  set facts [file join $slice_dir timing $mode $corner sta.tsv]
  if {![file exists $facts]} {
    ::failure "missing $facts"
    return {}
  }
  lassign [read_budgets $facts] budgets reference period uncertainty own_slack
  set groups {req_* scrub_req_* rst_n scan_in* scan_en test_mode crd_* rsp_* scrub_done_* stat_* scan_out*}
  set rows {}
  set report [open $report_path w]
  puts $report "$mode $corner: shares of each slice pin group against the slice's budgets (its own sign-off's port delays, reference register $reference, period [format %.1f $period] ps, uncertainty setup [format %.1f [dict get $uncertainty setup]] hold [format %.1f [dict get $uncertainty hold]] ps)"
  puts $report "slack in ps, worst pin of the group for each column; clock/inside: flat clock arrival at the slice's clock pin (late for setup, early for hold) and the reference register's latency from it; top reg: clock arrival at the top's register on that pin's worst path against the reference; top path: its delay from that clock pin to the edge (input) or from the edge to its data pin (output)"
  puts $report [format "%-9s %-13s %-6s %4s %13s %8s %8s %8s  %-24s %8s %8s  %s" placement group check "pins" clock/inside flat slice top "worst top-side pin" "top reg" "top path" verdict]
  set overruns 0
  set pin_report [open $report_path.pins w]
  puts $pin_report "placement\tport\tcheck\tflat\tslice\ttop"
  foreach slice $slices {
    set ref_pin [get_pins -quiet $slice/$reference]
    if {$ref_pin eq ""} {
      ::failure "$slice has no reference register pin $reference"
      continue
    }
    set clock_pins [edge_pins $slice [get_pins $slice/clk] input]
    if {![llength $clock_pins]} {
      ::failure "$slice/clk has no leaf load inside the slice"
      continue
    }
    set pin_late [tcl::mathfunc::max {*}[lmap pin $clock_pins {clock_arrival $pin late}]]
    set pin_early [tcl::mathfunc::min {*}[lmap pin $clock_pins {clock_arrival $pin early}]]
    set inside_late [expr {[clock_arrival $ref_pin late] - $pin_late}]
    set inside_early [expr {[clock_arrival $ref_pin early] - $pin_early}]
    # path's clock kind at the slice pin, and the reference's kind inside it
    set reference_of [dict create \
      input,max [expr {$pin_early + $inside_late}] input,min [expr {$pin_late + $inside_early}] \
      output,max [expr {$pin_late + $inside_late}] output,min [expr {$pin_early + $inside_early}]]
    foreach group $groups {
      set ports [dict keys [dict filter $budgets key $group]]
      foreach {check side} {setup max hold min} {
        set worst_flat ""
        set worst_slice ""
        set worst_top ""
        set worst_top_pin ""
        set counted 0
        set from_signoff 0
        set held 0
        set unread 0
        foreach port $ports {
          set direction [dict get $budgets $port direction]
          if {![dict exists $budgets $port $side]} {
            ::failure "$port has no $side budget in $facts"
            continue
          }
          set budget [dict get $budgets $port $side]
          set pin [get_pins -quiet $slice/$port]
          if {$pin eq ""} {
            ::failure "$slice has no pin $port"
            continue
          }
          set edges [edge_pins $slice $pin $direction]
          if {![llength $edges] && $direction eq "input" && ![dict exists $own_slack $port]} {
            # an input that nothing inside the slice reads, and that its own sign-off times nowhere
            incr unread
            continue
          } elseif {![llength $edges]} {
            ::failure "$slice/$port has no leaf $direction pin inside the slice"
            continue
          }
          lassign [worst $edges $side] arrival flat
          if {$arrival eq "" || $flat eq ""} {
            # no timed path through the pin: held by case analysis, or unconstrained
            if {[::held $pin]} {
              incr held
              continue
            }
            ::failure "$slice/$port $check: no arrival or slack at its edge, and not held constant"
            continue
          }
          set ref [dict get $reference_of $direction,$side]
          if {![dict exists $own_slack $port $side]} {
            ::failure "$slice/$port $check: the slice's sign-off gives no slack of the pin, so its share is undecided"
            continue
          }
          set own [dict get $own_slack $port $side]
          set top [expr {$flat - $own}]
          incr from_signoff
          incr counted
          puts $pin_report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $slice $port $check $flat $own $top]
          if {$worst_flat eq "" || $flat < $worst_flat} { set worst_flat $flat }
          if {$worst_slice eq "" || $own < $worst_slice} { set worst_slice $own }
          if {$worst_top eq "" || $top < $worst_top} {
            set worst_top $top
            set worst_top_pin $port
            set worst_top_edges $edges
            set worst_top_ref $ref
            set worst_top_direction $direction
          }
        }
        if {!$counted} {
          set verdict [expr {$held ? "held constant" : $unread ? "unread in the slice" : "no pins"}]
          if {!$held && !$unread} {
            ::failure "$slice $group $check: no pin of the group is timed, held or unread"
          }
          puts $report [format "%-9s %-13s %-6s %4d %13s %8s %8s %8s  %-24s %8s %8s  %s" $slice $group $check [expr {$held + $unread}] - - - - - - - $verdict]
          continue
        }
        set verdict within
        if {$worst_slice < 0 && $worst_top < 0} {
          set verdict "BOTH SIDES OVERRUN"
        } elseif {$worst_slice < 0} {
          set verdict "SLICE SIDE OVERRUNS"
        } elseif {$worst_top < 0} {
          set verdict "TOP SIDE OVERRUNS"
        }
        if {$verdict ne "within"} {
          incr overruns
          ::failure "$mode $corner $slice $group $check: [string tolower $verdict] its share (slice [format %.1f $worst_slice] ps, top [format %.1f $worst_top] ps, flat [format %.1f $worst_flat] ps)"
        }
        # a path that starts or ends at a top port has no top register
        if {[catch {top_register $worst_top_edges $worst_top_direction $side $worst_top_ref} found]} {
          set found {port -}
        }
        lassign $found skew delay
        set ref [format %.1f/%.1f [expr {$side eq "max" ? $pin_late : $pin_early}] [expr {$side eq "max" ? $inside_late : $inside_early}]]
        puts $report [format "%-9s %-13s %-6s %4s %13s %8.1f %8.1f %8.1f  %-24s %8s %8s  %s" $slice $group $check $from_signoff/$counted $ref $worst_flat $worst_slice $worst_top $worst_top_pin $skew $delay $verdict]
        lappend rows [dict create placement $slice group $group check $check flat $worst_flat slice $worst_slice top $worst_top pin $worst_top_pin ref $ref]
      }
    }
  }
  puts $report "$mode $corner: $overruns pin groups where a side overruns its share"
  close $report
  close $pin_report
  puts "$mode $corner: $overruns pin groups where a side overruns its share"
  return $rows
}
