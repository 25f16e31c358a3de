# ============================================================================
# power_nts.tcl : supply grid of the block
# ============================================================================
# Sourced by power.tcl. M8 and M9 carry power alone, and the M9 straps are
# the supply pins under the bumps.

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and M5 straps serve the cells of the spine and the margins.
add_pdn_stripe -grid core -layer M1 -width $::settings(power.rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $::settings(power.rail_width) -followpins
add_pdn_stripe -grid core -layer M5 \
    -width $::settings(power.strap_width) \
    -spacing $::settings(power.strap_spacing) \
    -pitch $::settings(power.strap_pitch) \
    -offset $::settings(power.strap_offset)

# M6 and M7 straps cover the whole block, lanes included.
add_pdn_stripe -grid core -layer M6 \
    -width $::settings(power.m6_width) \
    -spacing $::settings(power.m6_spacing) \
    -pitch $::settings(power.m6_pitch) \
    -offset $::settings(power.m6_offset)
add_pdn_stripe -grid core -layer M7 \
    -width $::settings(power.m7_width) \
    -spacing $::settings(power.m7_spacing) \
    -pitch $::settings(power.m7_pitch) \
    -offset $::settings(power.m7_offset)

# The mesh on M8 and M9
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer \
        -width $::settings(power.mesh_width) \
        -spacing $::settings(power.mesh_spacing) \
        -pitch $::settings(power.mesh_pitch) \
        -offset $::settings(power.mesh_offset)
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the kit, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::settings(power.m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::settings(power.m9_cut_pitch)

# ----------------------------------------------------------------------------
# Lane hookup
# ----------------------------------------------------------------------------
# Each lane's M5 supply straps join the M6 straps that cross it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::settings(macros.lane_master) \
    -halo [lrepeat 4 $::settings(macros.halo)]
add_pdn_connect -grid lanes -layers {M5 M6}
