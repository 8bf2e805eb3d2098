# TOP POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS ON FREE TRACKS
# A strap of the least M7 width sits on a free track with its partner on the
# next one, and the pair repeats every twelve tracks, so both rails keep off
# the reserved tracks. A wider strap across both free tracks of a triple does
# not serve: the technology's width table allows no M7 width between 0.032 and
# 0.160 um, and above 0.033 um it asks 0.072 um to the next wire, which a bus
# on the reserved track would not have. The stripe offset counts to the
# strap's centre line.
set core [[ord::get_db_block] getCoreArea]
set core_lx [microns [$core xMin]]
set track_pitch [microns $m7_pitch]
set first_free [microns [expr {$m7_origin + $m7_pitch}]]
set free_x [expr {$first_free + 3 * $track_pitch * ceil(($core_lx + 1.0 - $first_free) / (3 * $track_pitch))}]
set m7_width 0.032
set m7_offset [format %.3f [expr {$free_x - $core_lx}]]
set m7_strap_pitch [expr {12 * $track_pitch}]

# CORE GRID
# Standard cell rails, M5 and M6 in the top's own regions, and M7, M8 and M9
# over the whole outline, partitions included. Every M9 strap is a supply pin,
# so the chip feeds the grid along each of them. M8 straps stay inside the
# core, so that every V7 has M7 beyond it at both ends.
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

# PARTITION SUPPLY PINS
# The partitions' M6 supply pins join every M7 strap that crosses them. The
# straps above are the core grid's own, so this grid adds cuts and no shapes.
define_pdn_grid -name partitions -macro -cells {riu_bank riu_fabric} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# CUTS ON PARTITION PINS
# The V6 cuts on each partition's M6 supply pins and the V7 cuts above it,
# per instance and rail, for the run records.
source $::env(FLOW_DIR)/riu_top/grid_cuts.tcl
