# SUPPLIES
# Every cell and SRAM of the partition is on the switched rail.
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# M1 and M2 rails, M5 and M7 straps upright, M6 across. The M7 straps are the partition's pins, which the top
# joins from M8; they are wide, as the core holds only 0.6% of drop. The M5 straps feed the rails every 2.7 um:
# at 5.4 um the rails of the short rows beside the register files, 5 um from their last via, dropped 0.61% of
# ground.
define_pdn_grid -name core_grid -pins $grid_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The deck wants wider spacing between V6 cuts than the default via arrays give.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, which M5 straps at 2.7 um join.
define_pdn_grid -name macro_grid -macro -cells [lsearch -all -inline $macro_masters fakeram*] -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

# REGISTER-FILE GRID
# A register file draws about 7.7 mA a rail through 18 M4 bars, and on the SRAMs' straps it dropped 7 mV (1.0%)
# against the partition's 0.6%; straps of 0.216 um at 1.35 um left 4.3 mV (0.61%), most of it in the vias
# from the bars to M5. The straps are as narrow as the SRAMs' and 0.54 um apart, about fifteen two-cut vias a
# bar and rail: wider straps got vias with M4 pads as tall as the bars (96 nm), which the deck's M4.W.3 rule
# flags in the top's layout, where the register file is no black box of its own.
define_pdn_grid -name register_file_grid -macro -cells [lsearch -all -inline $macro_masters fakeregfile*] -grid_over_boundary
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -pitch 0.54 -offset 0.3
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}

pdngen
