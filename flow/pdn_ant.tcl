# csp_ant grid: M1/M2 rails, M5/M6 straps, a macro grid on the banks, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32

# M6 offset
# The strap pattern is centred on the core, and so on the die, so that an MX copy at the top
# shows its straps where an R0 copy does. The offset names the first strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
set core_height [expr {double([$core dy]) / $dbu}]
set pair [expr {2 * $m6_width + $m6_spacing}]
set m6_count [expr {int(floor(($core_height - $pair) / $m6_pitch)) + 1}]
set m6_offset [expr {round((($core_height - ($m6_count - 1) * $m6_pitch - $pair) / 2 + $m6_width / 2) * 1000) / 1000.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.30
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
    -number_of_straps $m6_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# The banks' supply pins are M4 bars across the whole macro, so M5 straps over them reach the M6 grid.
# The grid's halo stays inside the cut rows, or the rails along the cut get no via.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.54 0.27 0.54 0.27}
add_pdn_stripe -grid banks -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
