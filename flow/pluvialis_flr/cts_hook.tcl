# The tree builder leaves its branch buffers in the channel between the
# slices, and a branch whose loads lie beyond a slice ends in one long wire
# to a lone repair buffer, which repair leaves on the route rather than at
# its loads. At the west band such a wire ran 230 um round the north-west
# slice and clocked the DMA and quiesce port registers 75 ps after the mean.
# The lone wire's driver is removed, the far buffer goes to the centre of its
# loads, and a new buffer feeds it from the nearest branch one level above
# the net that fed the removed driver. That path has one buffer fewer than
# its neighbours, which the 80 to 90 um of wire left to the band makes up.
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

# lone loads far from their driver and from their own loads
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set source [driver $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$source eq "" || ![is_buffer $source] || [llength $loads] != 1} continue
  set far [[lindex $loads 0] getInst]
  if {![is_buffer $far]} continue
  lassign [[$source findITerm Y] getAvgXY] found x y
  lassign [[$far findITerm A] getAvgXY] found far_x far_y
  if {abs($x - $far_x) + abs($y - $far_y) <= $reach} continue
  set far_loads [lmap iterm [[[$far findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $far_loads]} continue
  lassign [centre $far_loads] centre_x centre_y
  set parent [[$source findITerm A] getNet]
  set above [driver $parent]
  if {abs($centre_x - $far_x) + abs($centre_y - $far_y) > $span && $above ne "" && [is_buffer $above]} {
    lappend branches [list $source $far $centre_x $centre_y]
  }
}

set count 0
foreach branch $branches {
  lassign $branch source far x y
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
    in place of [$source getName]"

  set idle [[$source findITerm Y] getNet]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $idle
  incr count
}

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
