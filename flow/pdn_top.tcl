# csp_top grid: M1/M2 rails and M5/M6 straps in the spine, M8/M9 straps over the whole die,
# partitions joined at their M6 pins, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps
# Centres fall midway between the two free M7 tracks of each group of three, so the one-cut stacks
# down to M6 land on free tracks only.
set m7_group [expr {$M7_RESERVED_EVERY * $M7_TRACK_PITCH}]
set m9_pitch [expr {56 * $m7_group}]
set m9_offset [expr {$M7_TRACK_OFFSET + 1.5 * $M7_TRACK_PITCH + 10 * $m7_group}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch \
    -offset [expr {$m9_offset - [lindex $CORE_AREA 0]}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks' V6 and V7 cuts stand 80 nm apart: at pdngen's 66 nm the deck's 45 nm cut spacing
# (V6.S.1-2-3) failed at every stack.
add_pdn_connect -grid core -layers {M6 M9} -fixed_vias {VIA67 VIA78 VIA89} -max_columns 1 -ongrid {M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 straps are the supply pins; one-cut stacks reach them from the M9 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells csp_ant -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -fixed_vias {VIA67 VIA78 VIA89} -max_columns 1 -ongrid {M7} -cut_pitch {0.08 0.08}
