# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: cell rails on M1 and M2, straps on M8 and M9, fed from above at the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# The M8 straps lie midway between cell rails, one to every rail gap, since pdngen drops a stacked
# via from a rail that meets any M8 shape. At 0.14 um they keep the deck's 40 nm from the 40 nm
# high M8 landing of those stacks (45 nm is left).
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.13 -pitch 0.54 -offset 0.135

# Each net has three M9 straps in every 8 um, 1.333 um from the other net's, so that no rail runs
# more than 2.7 um to a stack. With one strap of each net every 8 um, rails ran up to 12 um to
# their last stack at the core edges and 7 um beside the macros, and the drop peaked there. The
# straps at offsets 8.0 (VDD) and 4.0 (VSS) lie under the bumps' feed points as before. All are
# 0.48 um wide, because pdngen keeps M9 straps of 0.5 um and wider at least 1.0 um apart.
add_pdn_stripe -grid core -layer M9 -nets VDD -width 0.48 -pitch 8.0 -offset 8.0
add_pdn_stripe -grid core -layer M9 -nets VDD -width 0.48 -pitch 8.0 -offset 2.667
add_pdn_stripe -grid core -layer M9 -nets VDD -width 0.48 -pitch 8.0 -offset 5.333
add_pdn_stripe -grid core -layer M9 -nets VSS -width 0.48 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -nets VSS -width 0.48 -pitch 8.0 -offset 1.333
add_pdn_stripe -grid core -layer M9 -nets VSS -width 0.48 -pitch 8.0 -offset 6.667

# The stacks from the rails to M9 are two cuts wide to leave M3, M5 and M7 tracks free under the
# straps. Cut pitches keep V6 and V8 apart as the design rules need.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins join the M8 straps through upright M7 straps over each macro. A connect from
# the pins up to M9 would pass through M8, and pdngen then clears M8 over the whole macro. The M7
# straps are 0.288 um wide, an odd multiple of the 0.032 um line, and lie on the M7 tracks, which
# keeps every via array within the deck's crosswise M7 width of 0.64 um.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_2048x39} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 1.5 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.114 0.114}
