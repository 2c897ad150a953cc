# Top supply above M6

# Land M7 straps on the partitions' M6 supply pins
# pdngen puts V6 cuts 34 nm apart, and the deck wants 45 between them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ssb_part -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 1.0 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# Carry the bumps' supply on M8 and M9 over the whole L
# Both layers hold power alone, in wide straps a few microns apart, so
# every bump pad covers straps of its own net. M8 to M9 cuts need 114 nm.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $m7_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
