# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and margins: rails on M1 and M2, straps on M5 and M6 as in the
# partitions, M7 straps over the whole die, and the M8 and M9 mesh whose
# M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Halve the M7 and M8 pitch to 5.4 um, because a partition's current enters
# through its M6 pins at 1.3 ohm/um, and at 10.8 um the M6 run to the nearest
# M7 strap and the M7 run to the nearest M8 strap set most of the top's drop
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
# Widen the M9 straps to the layer's 2 um, because M9's 0.4 ohm a square
# set most of the 3% drop at the partitions' supply pins. M8 straps stop at
# 1.7 um, since wires of 1 um and wider must stand 1 um apart.
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 8.8 -pitch 21.6 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Set the cuts apart by hand above M6: the default via arrays break the
# V6 spacing rule and the M8 to M9 stack in the GDS.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells sjp_partition -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
