source [file join [file dirname [info script]] .. flow scripts open.tcl]
set corner $::env(FLOW_CORNERS)
set out [file normalize $::env(HANDOFF_DIR)]

# the top reads the slice's hand-off view of the same corner, in place of
# the view or the budget copies that its flow reads
if {[info exists ::env(HANDOFF_SLICE_LIB)]} {
  set libs [string toupper $corner]_LIBS
  set ::env($libs) [lmap file $::env($libs) {
    expr {[regexp "^ctx_slice_${corner}(_budget_max|_budget)?\\.lib\$" [file tail $file]]
          ? $::env(HANDOFF_SLICE_LIB) : $file}
  }]
  if {$::env(HANDOFF_SLICE_LIB) ni $::env($libs)} {
    error "no view of the slice in $libs to replace by the hand-off view"
  }
}

# The views are written without the port drivers and loads, so the SDC's
# set_driving_cell and set_load are skipped here. write_timing_model counts
# a driver into every arc, and a load that reaches the reduced nets stays in
# every clock to output arc, where the top adds its own load again.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
rename set_load skipped_set_load
proc set_load {args} {}
set ::clock_tree_built 1
open_stage final.odb
set_propagated_clock [all_clocks]

# Extraction alone does not annotate timing: without the SPEF the model
# holds the delays of pins alone, and its clock tree is a third short.
read_spef $::env(HANDOFF_SPEF)
set model [file join $out ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $model.raw

# registers' mean clock arrival, without the memories and slices
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
set tree {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set mean [mean_clock_arrival $name]
  dict set tree $name min_clock_tree_path $mean
  dict set tree $name max_clock_tree_path $mean
  puts $arrivals "$name $mean"
}
close $arrivals

# The model's clock tree paths end at the sinks with the least and greatest
# latency counted with their own insertion delay, but leave that delay out:
# at the top the latest is a slice's clk pin, 100 ps before the top's mean
# register. They are set to the level's mean register arrival, the reference
# of the port budgets that the integration notes state, as the flow's slice
# views have it. Supplies come out as signal inputs and become supply pins.
set raw [open $model.raw]
set lib [open $model w]
set pin ""
set type ""
foreach line [split [string trimright [read $raw] \n] \n] {
  if {[regexp {^    pin\("(.*)"\) \{} $line -> pin]} {
    set type ""
  }
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^  nom_voltage\s*: ([0-9.]+);} $line -> voltage]} {
    append line "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"
  }
  if {[dict exists $tree $pin $type] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    set line "$head[format %.5f [dict get $tree $pin $type]]$tail"
  }
  if {$line eq "    pin(\"VDD\") \{" || $line eq "    pin(\"VSS\") \{"} {
    set supply $pin
    continue
  }
  if {[info exists supply]} {
    if {$line eq "    \}"} {
      set use [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
      puts $lib "    pg_pin($supply) \{\n      pg_type : $use;\n      voltage_name : $supply;\n    \}"
      unset supply
    }
    continue
  }
  puts $lib $line
}
close $raw
close $lib
file delete $model.raw
