# TOP POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS ON FREE TRACKS
# A strap of the least M7 width sits on a free track with its partner on the
# next one, and the pair repeats every twelve tracks, so both rails keep off
# the reserved tracks. The stripe offset counts to the strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_lx [microns [$core xMin]]
set track_pitch [microns $m7_pitch]
set first_free [microns [expr {$m7_origin + $m7_pitch}]]
set free_x [expr {$first_free + 3 * $track_pitch * ceil(($core_lx + 1.0 - $first_free) / (3 * $track_pitch))}]
set m7_width 0.032
set m7_offset [format %.3f [expr {$free_x - $core_lx}]]
set m7_strap_pitch [expr {12 * $track_pitch}]

# Standard cell rails, M5 and M6 in the top's own regions, M8 and M9 over the
# whole outline. The partitions' M6 supply pins join the M7 straps that cross
# them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$track_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the partitions, which hold every macro, M8 and M9 take their widest
# straps, since the macros draw most of the current.
define_pdn_grid -name partitions -macro -cells {riu_bank riu_fabric} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid partitions -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid partitions -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
