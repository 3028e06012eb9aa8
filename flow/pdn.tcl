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

# The M8 straps lie midway between cell rails, one to every rail gap. pdngen drops a stacked
# via that meets any M8 shape, so a wide M8 strap would cut every rail beneath it off the grid.
add_pdn_stripe -grid core -layer M8 -width 0.1 -spacing 0.17 -pitch 0.54 -offset 0.135
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 3.0 -pitch 8.0 -offset 8.0 -starts_with POWER

# The stacks from the rails to M9 are two cuts wide, so that they block few M3, M5 and M7
# tracks under the straps. Cut pitches keep V6 and V8 apart as the design rules need.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins join the M8 straps above them through upright M7 straps over each macro,
# which then cross the macros and carry a bank column's current sideways to both nets' feed
# points. A macro connect up to M9 would pass through M8, and pdngen then clears M8 over the
# whole macro (a bank's far net read 14% of drop). Joined straight from M4 to M8, the via arrays
# spanned the whole overlap of a pin and a strap, and their M7 layer stood as wide as the macro,
# past the deck's largest crosswise M7 width of 0.64 um (46 M7.W.2 markers in run signoff-1).
# The M7 straps are 0.288 um wide, an odd multiple of the 0.032 um line as the deck wants, and
# on the M7 tracks, so that every stack is one pin high and one strap wide.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_2048x39} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 2.712 -pitch 6.0 -offset 1.5 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.114 0.114}
