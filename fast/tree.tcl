# sinks left on trunk nets
# The tree builder hung a few registers straight on nets that drive leaf buffers, up to 74 um
# from the net's driver, and their clock slew reached 110 ps at TT against the limit of 60 (run
# fast-signoff-1). A register on such a net, more than 20 um from its driver, moves to the
# nearest leaf net of the same tree. Clock gates stay, since the macro gates are tapped from
# trunk nets on purpose. Repair after this hook times the moved registers on their new nets.
set block [ord::get_db_block]
set units [$block getDefUnits]
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves $root [list $net {*}[[$driver getInst] getLocation]]
    }
  }
}

set moved 0
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9_]+_(?:leaf_)?(.+)$} [$net getName] -> root] || [string match clknet_leaf_* [$net getName]]
      || ![dict exists $leaves $root]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || [string match {clk*} [$inst getName]]
        || [string match {delaybuf*} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $units} {
      continue
    }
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
    incr moved
    utl::info FLW 948 [format "%s moved from %s to %s, %.1f um from its driver" [$inst getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($units)}]]
  }
}
utl::info FLW 949 "$moved registers moved from trunk nets to leaf nets"
estimate_parasitics -placement

source [file join [file dirname [info script]] tree_report.tcl]
