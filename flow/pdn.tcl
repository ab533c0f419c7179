add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, tied by sparse M5 straps, then M6 and M7 up to the
# main mesh on M8 and M9. The block's power pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4

# M8 straps of 0.96 um keep to the 0.5 um spacing of their width class, and
# the 1.6 um M9 straps to 1.0 um. At a 5.4 um pitch every 6 um macro row has
# an M8 strap of each net across it.
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing of the kit's deck, so their
# pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Both macros bring VDD and VSS as M4 bars across their width. Over each
# macro the grid climbs on its own M5, M6 and M7 straps to the core M8, so
# that no macro current runs along the core M6 and M7 to reach the mesh. The
# grid has no halo: with one, the lower snapshot row lost the top of its
# straps to the upper row's halo.
define_pdn_grid -name macros -macro -cells {fakeram7_64x28 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
