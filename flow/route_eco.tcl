# Routing ECO after detailed routing: the router stops after its last pass with whatever markers
# are left (one M2 spacing marker at a bank's edge in the route of run signoff-2). Each net named
# in the report loses its wiring, a routing obstruction covers the marker on its layer, the router
# runs again, and the obstructions are taken away, so that the new wiring keeps clear of the spot.
# The router has no local mode: its first passes rip up and route the whole block again from the
# guides (seen on the signoff-2 database), so the round costs about as much as the first route.
# One round only; markers left after it stay in the report for sign-off.
# The hook is sourced inside a procedure, so the flow's router arguments are read as globals.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

proc eco_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2 $nets]
    }
  }
  close $handle
  return $markers
}

for {set round 1} {$round <= 1} {incr round} {
  set markers [eco_markers $report]
  if {![llength $markers]} {
    utl::info FLW 951 "routing ECO: no router marker left"
    break
  }
  set obstructions {}
  set nets {}
  foreach marker $markers {
    lassign $marker layer x1 y1 x2 y2 names
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} {
      set margin 0.05
      lappend obstructions [odb::dbObstruction_create $block $tech_layer \
        [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
        [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    utl::warn FLW 952 "routing ECO: [llength $markers] markers name no signal net to route again"
    break
  }
  utl::info FLW 953 "routing ECO round $round: [llength $markers] markers, [llength $nets] nets routed again: [lmap net $nets { $net getName }]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$::all_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
set left [llength [eco_markers $report]]
if {$left} {
  utl::warn FLW 954 "routing ECO: $left router markers left"
}
