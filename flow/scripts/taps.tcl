source [file join [file dirname [info script]] open.tcl]
open_stage 2_3_pins.odb

# rows are cut around every macro and its halo
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 2_4_taps.odb
