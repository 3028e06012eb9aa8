source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set steps $::env(ECO_STEPS)
file mkdir $steps

source_env_var_if_exists PLATFORM_TCL
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics at both corners
# One SPEF read for all corners leaves fast-corner hold a few ps off sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $steps/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $steps/eco_before.spef
}

# port budgets from the mean arrival on the extracted block
# 6_final.sdc keeps the reference register that the tree step chose, whose arrival on the routed
# block can lie several ps from the mean that sign-off takes: release 2.2's first layout read
# +8.9 ps here and -0.2 ps in sign-off on a state input (run gates-signoff-1). A configuration
# that names ECO_SDC has its constraints read again here, so that the reference is chosen as
# sign-off chooses it.
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  source $::env(BACKEND_SCAN_TCL)
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# pins and places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
# A configuration that names ECO_SLEW_LIMIT has each driver of a net whose slew exceeds that
# limit swapped to the next faster Vt of the same cell, which keeps its footprint and pins, so
# that no net is routed again: release 2.2's first layout had four pins of one net 2 ps over the
# library's 320 ps in sign-off, and repair_design's buffers there sent the block to a detailed
# route that counted over a million violations (run gates-signoff-1). A resized cell that changes
# width touches its nets.
# Setup only, with 8 ps to spare for the difference between this extraction and sign-off's, and
# hold only where it fails, since the flow's 15 ps hold margin would rebuild hundreds of paths
# that sign-off passes. Unchanged cells are locked around the legalisation, so that only new and
# resized cells move.
remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set report $steps/slew_violators.rpt
  report_check_types -max_slew -violators > $report
  set drivers {}
  set handle [open $report r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin_name]} {
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  close $handle
  foreach name [lsort -unique $drivers] {
    # odb keeps the brackets of the netlist's names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 971 "timing ECO: driver $name not found in the database"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell vt]} {
      set faster [$db findMaster ${cell}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        utl::info FLW 970 "timing ECO: $name from $master to [$faster getName] for slew"
      }
    }
  }
  set_max_transition 1000 [current_design]
}
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -verbose
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $place_before($name) 1] eq [[$inst getMaster] getName]} {
    lappend statuses $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# changed nets lose their wires, so that the router routes them again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists place_before($inst_name)] || [lindex $place_before($inst_name) 0] ne [$inst getLocation]
          || [[$db findMaster [lindex $place_before($inst_name) 1]] getWidth] != [[$inst getMaster] getWidth]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 955 "timing ECO: [llength $touched] nets to route again"
set handle [open $steps/eco_nets.txt w]
puts $handle [join $touched \n]
close $handle
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/timing_eco_congestion.rpt

# A repair of Vt swaps alone changes no net and moves no cell, and the cells of each Vt have one
# footprint and one set of pins, so the wiring can stand as it is. On the unchanged block the
# detailed router reported over a million violations and crashed, and without it the database
# read as unrouted after the incremental global route (run fast-signoff-3). So the swaps are
# written out, and fast/timing_eco_swap.tcl makes them on the routed database as it was read.
file delete -force $steps/vt_swaps.txt $steps/eco_route.odb
if {[llength $touched] == 0} {
  set handle [open $steps/vt_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && [lindex $place_before($name) 1] ne [[$inst getMaster] getName]} {
      puts $handle "$name [[$inst getMaster] getName]"
    }
  }
  close $handle
  utl::info FLW 957 "timing ECO: no net changed, the repair's cell swaps go to $steps/vt_swaps.txt"
  exit 0
}

# detailed route with the flow's settings
set all_args [list -output_drc $::env(REPORTS_DIR)/timing_eco_drc.rpt -output_maze $steps/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend all_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$all_args
if {![design_is_routed]} {
  utl::error FLW 956 "timing ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $steps/eco_route.odb

# timing on the new wiring
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $steps/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $steps/eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
