source [file join [file dirname [info script]] open.tcl]
set corner $::env(FLOW_CORNERS)

# The view is written without the port drivers and loads, so the SDC's
# set_driving_cell and set_load are skipped here. write_timing_model counts
# a driver into every arc. A load read after the parasitics stays in the
# reduced nets once the port budgets have asked for arrivals: each clock to
# output arc of the R10 views carried the 5 fF of its port, 10 to 16 ps at
# SS, besides the load that the top gives it.
rename set_driving_cell skipped_set_driving_cell
proc set_driving_cell {args} {}
rename set_load skipped_set_load
proc set_load {args} {}
set stage $::env(FLOW_VIEW_STAGE)
if {$stage eq "final"} {
  set ::clock_tree_built 1
  open_stage final.odb -defer
  set_propagated_clock [all_clocks]
  # Extraction alone leaves the timing on ideal wires: the R6 views carried
  # 60% of the slice's clock insertion, so the top's tree clocked the slices
  # late. The final stage's SPEF is read instead.
  read_spef [file join $build_dir final.spef]
  read_port_budgets
} else {
  open_stage $stage.odb -defer
  estimate_parasitics -placement
  read_port_budgets
}

file mkdir [file join $build_dir views]
set view [file join $build_dir views ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# The top's tree builder balances the slice's clock pin by the view's
# max_clock_tree_path, which write_timing_model takes from the latest
# register (on the R6 slice with its SPEF, 273 ps at SS against a mean of
# 210), and would clock the slices early. The view carries the mean register
# arrival instead, min and max, the reference of the slice's port budgets.
if {$stage eq "final"} {
  set mean [format %.5f [mean_clock_arrival clk]]
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"}
  if {[regsub -all $pattern $text "\\1$mean\\2$mean\"" text] != 2} {
    error "the clock tree paths of $view were not found"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
  puts "clock tree path of the view: $mean, the mean register arrival"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir views $level.lef]
}
