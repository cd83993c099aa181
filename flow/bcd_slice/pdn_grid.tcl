# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top lands an M7 strap of each rail every 2.7 um (VDD at x = n * 2.7 um, VSS 1.088 um right
# of it). Every landing column has an M5 strap under it, so that the landing is a straight V5/V6
# stack down to M5. A macro's current travels sideways on M6 to the nearest landing, and with
# landings every 10.8 um a tag macro dropped 12 mV (R09). With M5 under every other column (5.4 um),
# the worst nodes of run R14 were the SRAMs' clock buffers at the row ends beside the macros' halos,
# fed along 0.018 um M1 and M2 rails from a strap up to 5 um away: 3.42 mV on VDD and 3.85 mV on
# VSS against 3.15. On R14's routed slice, OpenROAD's own analysis of the same cells with the
# straps every 2.7 um read the worst drop 3.6 times lower on VDD and 3.1 times lower on VSS.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.968 -pitch 2.7 -offset 1.62 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The analysis feeds a macro's whole current in along one column at its centre, and each M4
# supply strip meets an M5 strap through a single row of V4 cuts at 11.8 ohm each. Dense M5 over
# the macros spreads that current over many cuts. The tag macros draw almost as much as a data
# macro on a third of its area, so their straps stand at 0.432 um, against 1.08 over the data
# macros. Both take 0.12 um straps: on a 0.216 um strap the generated via fills the whole
# crossing with M4, 0.096 um high, an even multiple of M4's minimum width, which the rules forbid
# (M4.W.3, R23's sign-off); the 0.12 um strap's via holds two cuts on 0.024 um of M4. The straps
# are snapped to the M5 tracks. Off the tracks, a strap edge fell 7 nm from a track, and R25's
# slice ECO put a signal wire there, 5 nm into a VDD strap over a tag macro, and kept it through
# every later iteration and through a route of that net alone.
define_pdn_grid -name tag_sram -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.432 -offset 0.1 -snap_to_grid
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

define_pdn_grid -name data_sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid data_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -snap_to_grid
add_pdn_connect -grid data_sram -layers {M4 M5}
add_pdn_connect -grid data_sram -layers {M5 M6}
