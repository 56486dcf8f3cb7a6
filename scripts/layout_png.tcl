read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_GEOMETRY) w]

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}
}

puts $out "die [microns [$block getDieArea]]"

# A macro whose master has its own flow is a partition, any other a memory.
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[file isdirectory [file join flow [$master getName]]] ? "partition" : "memory"}]
    lassign [$inst getOrigin] x y
    puts $out "$kind [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox]]\
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        puts $out "macro_pin [$inst getName] [microns [$iterm getBBox]]"
      }
    }
    incr macros
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    puts $out "cell [microns [$inst getBBox]]"
  }
}
if {$macros == 0} {
  error "no macro or partition in $::env(PICTURE_DB)"
}

# cells to mark, by name pattern (an ECO's new cells); a pattern that
# matches nothing is an error
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        puts $out "highlight [microns [$inst getBBox]]"
        incr found
      }
    }
    if {$found == 0} {
      error "no cell matches $pattern in $::env(PICTURE_DB)"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
close $out
