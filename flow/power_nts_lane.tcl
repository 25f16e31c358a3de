# ============================================================================
# power_nts_lane.tcl : supply grid of the lane partition
# ============================================================================
# Sourced by power.tcl.

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M5 straps are the supply pins of the partition, and the only supply
# metal that crosses the SRAMs.
set strap_layer $::settings(power.strap_layer)
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer

# A ring in the die margin joins the strap groups that the full-height macro
# columns would otherwise leave apart.
add_pdn_ring -grid core -layers [list M4 $strap_layer] \
    -widths [list $::settings(power.ring_width) $::settings(power.ring_width)] \
    -spacings [list $::settings(power.ring_spacing) $::settings(power.ring_spacing)] \
    -core_offsets [list $::settings(power.ring_offset) $::settings(power.ring_offset)]
add_pdn_stripe -grid core -layer M1 -width $::settings(power.rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $::settings(power.rail_width) -followpins
add_pdn_stripe -grid core -layer $strap_layer \
    -width $::settings(power.strap_width) \
    -spacing $::settings(power.strap_spacing) \
    -pitch $::settings(power.strap_pitch) \
    -offset $::settings(power.strap_offset) \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list M4 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM hookup
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across each macro, joined to the straps
# above them.
set srams [list $::settings(macros.latent_master) $::settings(macros.weight_master)]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
    -halo [list $::settings(macros.halo) $::settings(macros.halo) \
                $::settings(macros.halo) $::settings(macros.halo)]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]
