# Top power grid

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan
run_hook pdn

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps from M1 to M9, supply pins on M8 and M9
# M7 straps also carry routing, so they stay narrow; M8 and M9 are power only.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch $upper_strap_pitch -offset 1.0
# Straps of 1.6 um on M8 and M9 need 1.0 um to the next one, by the wide-metal spacing table.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants the V6 and V8 cuts further apart than the default via arrays put them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join the slices' M6 supply pins from the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fre_slice \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# join the FIFO macros' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid fifo -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
