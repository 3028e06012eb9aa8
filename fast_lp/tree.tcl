source [file join [file dirname [info script]] .. fast tree.tcl]

# port registers on trunk nets
# The tree builder hung 13 registers of the current buffer's low half straight on a trunk net of
# its gated tree (clknet_2_0_0_u_search/u_current_buffer/low_clk), past the leaf level, and one
# of them, a port register, arrived 61 ps ahead of the mean at global route (run lp-signoff-1),
# where sign-off allows 41.7 ps. A port register beyond the aim on a trunk net moves to the
# nearest leaf net of the same tree, as the grade's hook does for far registers.
set late_moves 0
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $arrivals $cell] || abs([dict get $arrivals $cell] - $mean) <= $port_aim} {
    continue
  }
  # odb keeps the brackets of the netlist's names escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "port register $cell not found in the database"
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {![regexp {^clknet_[0-9_]+_(.+)$} [$net getName] -> root] || [string match clknet_leaf_* [$net getName]]
      || ![dict exists $leaves $root]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr late_moves
  utl::info FLW 950 [format "port register %s moved from %s to %s, %.1f ps from the mean" $cell [$net getName] \
    [$best getName] [expr {[dict get $arrivals $cell] - $mean}]]
}
utl::info FLW 951 "$late_moves port registers moved from trunk nets to leaf nets"
if {$late_moves} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] .. fast tree_report.tcl]
}
