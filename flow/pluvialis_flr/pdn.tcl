source [file join [file dirname [info script]] .. scripts open.tcl]
open_stage 2_4_taps.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells, and a mesh on M7 to M9 over the
# whole core. Vias above M6 get wider cut pitches than pdngen's default,
# which breaks the via spacing rules of the deck. M8 crosses the M7 straps
# every 5.4 um, because M7 can be no wider than 0.544 um and the slices draw
# about 2.4 W/mm2; M9 at 7.2 um puts two or three straps of each rail under
# a 16 um bump. Both keep the 1 um between rails that wide M8 and M9 need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices joined at their M6 supply pins by the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ctx_slice \
  -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories, fed from the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeregfile_128x64} -orient {R0 MY MX R180} \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage 2_5_pdn.odb
