# Chains are stitched by location once the cells have places. SDFH has only
# QN, so every stage inverts. A chain never mixes clock domains and never
# ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port behind the clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}

# clock domains of the registers within a few gates ahead of a net
proc source_clocks {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    return [expr {$clock_pin eq "NULL" ? {} : [list [clock_root $clock_pin]]}]
  }
  if {$depth == 0} {
    return {}
  }
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clocks {*}[source_clocks [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $clocks]
}

# first stages of synchronizers: D fed from a register of another domain
set first_stages {}
dict for {clock members} $flops {
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    if {[llength [lsearch -all -inline -not -exact [source_clocks $net 3] $clock]]} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "synchronizer first stages: [llength $first_stages]"

# Chains of one domain split the domain's flops into slabs by x, each
# walked in bands of rows, alternating direction.
set band [expr {5.0 * $dbu}]
set chains {}
foreach clock [lsort -unique [lmap chain $scan_chain_clocks {lindex $chain 1}]] {
  if {![dict exists $flops $clock]} {
    error "no scan flops clocked from $clock"
  }
  set indices [lmap chain $scan_chain_clocks {
    expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]}
  }]
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {
    list $inst {*}[$inst getLocation]
  }]]
  set count [llength $members]
  set slabs [llength $indices]
  set slab 0
  foreach index $indices {
    set first [expr {$slab * $count / $slabs}]
    set last [expr {($slab + 1) * $count / $slabs - 1}]
    set keyed [lmap entry [lrange $members $first $last] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      list $inst $row [expr {$row % 2 ? -$x : $x}]
    }]
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
    for {set turn 0} {$turn < [llength $ordered] && [[lindex $ordered end] getName] in $first_stages} {incr turn} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    dict set chains $index $ordered
    incr slab
  }
}
set unassigned [expr {[llength [concat {*}[dict values $flops]]] - [llength [concat {*}[dict values $chains]]]}]
if {$unassigned != 0} {
  error "$unassigned scan flops belong to no chain"
}

set scan_port_buffer BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# a buffer beside a port, between the port's net and a new net
proc port_buffer {bterm name} {
  global block scan_port_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch, scan_in through its port buffer. The scan inputs are unread in
# the RTL, so port buffering left them without one, and one is added here.
dict for {index members} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [output_net [$iterm getInst] Y]
      set buffered 1
    }
  }
  if {!$buffered} {
    set buffer [port_buffer $scan_in scan_in_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
  }

  # scan_out left tied low in the netlist, or its port buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver [expr {[$scan_out getNet] eq "NULL" ? "NULL" : [net_driver [$scan_out getNet]]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    # a port that port buffering left without a buffer gets one here
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set buffer [port_buffer $scan_out scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
  }

  # the tie cell that held the output low would otherwise stay on a net named after the port
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $index: [llength $members] flops"
}

# The scan enable pins hang on the scan_en port's net since the scan flops
# were swapped in, and port buffering leaves that port without a buffer, so
# only the fanout and hold buffers of repair stood between the port and the
# flops. In release 1.4's first full run the slice's repair left scan enable
# pins on the port's net, and sign-off's electrical check failed. Every load
# that is not a buffer moves behind a port buffer here.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend scan_enable_loads $iterm
  }
}
if {[llength $scan_enable_loads]} {
  set buffer [port_buffer $scan_enable_port scan_en_buffer]
  [$buffer findITerm A] connect $scan_enable_net
  set net [odb::dbNet_create $block scan_en_buffered]
  [$buffer findITerm Y] connect $net
  foreach iterm $scan_enable_loads {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "scan enable: [llength $scan_enable_loads] loads behind the port buffer"
