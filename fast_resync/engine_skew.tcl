# Engine skew repair of release 2.3's timing ECO, on the routed block as fast/timing_eco.tcl read it
#
# The specification (section Clock tree of release 2.2) holds each engine's skew against its
# group's stage registers within -10 to +10 ps at SS on the routed block. Release 2.3's first
# routed block read -10.5 ps (engine 11) and +10.4 to +11.6 ps (engines 12 to 15) in sign-off's
# parasitics (run held-signoff-1). The tree's skew is set by cells whose Vt can change on the
# routed database without moving a wire: an engine that is late gets its engine gate one Vt
# faster, and one that is early gets the buffer in front of its engine gate one Vt slower. The
# swaps are added to the timing ECO's list, which fast/timing_eco_swap.tcl makes on the routed
# database. The skews are read again with the swaps made, and the stage fails if any engine lies
# outside the window or if a swap is not possible.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RESULTS_DIR)
set steps $::env(ECO_STEPS)
# an engine further than this from its stage registers is moved (the window is 10 ps; the rest
# is room for the difference between the flow's extraction and sign-off's)
set limit 8.0

if {[file exists $steps/eco_route.odb]} {
  utl::error FLW 980 "engine skew: the timing ECO routed nets again, and the swaps apply only to the routed database as read"
}
foreach name {6_final.odb 6_final.sdc} {
  if {![file isfile $results/$name]} {
    utl::error FLW 981 "engine skew: no $results/$name"
  }
}
if {![file isfile $steps/eco_before.spef]} {
  utl::error FLW 982 "engine skew: no parasitics $steps/eco_before.spef from the timing ECO"
}

read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $steps/eco_before.spef
}
set_case_analysis 0 [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]

# the timing ECO's own swaps, made first, so that the skews are read on the block as it will be
set swaps {}
if {[file exists $steps/vt_swaps.txt]} {
  set handle [open $steps/vt_swaps.txt r]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master]} {
      utl::error FLW 983 "engine skew: unparsed swap line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
      utl::error FLW 995 "engine skew: cannot make the timing ECO's swap of $name to $master"
    }
    dict set swaps $name $master
  }
  close $handle
}

proc vt_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    utl::error FLW 984 "engine skew: $master has no Vt suffix"
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    utl::error FLW 985 "engine skew: $master has no Vt one step [expr {$direction > 0 ? "faster" : "slower"}]"
  }
  return $stem[lindex $order $index]
}

source [file join $project fast_gates stage_report.tcl]
set before $stage_skews
set added {}
for {set engine 0} {$engine < 16} {incr engine} {
  set skew [lindex $before $engine]
  if {abs($skew) <= $limit} {
    continue
  }
  set group [expr {$engine / 4}]
  set member [expr {$engine % 4}]
  # the buffer that the tree step put in front of the engine's gate, and the gate that it drives
  set buffer [$block findInst engine_clock_delay_$engine]
  if {$buffer eq "NULL"} {
    utl::error FLW 986 "engine skew: no cell engine_clock_delay_$engine for engine $engine"
  }
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $buffer} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] != 1 || ![string match ICG* [[[lindex $loads 0] getMaster] getName]]} {
    utl::error FLW 992 "engine skew: engine_clock_delay_$engine drives [llength $loads] cells, not one clock gate"
  }
  set gate [lindex $loads 0]
  if {![string match "*g_group\\\[$group\\\].g_engine\\\[$member\\\].u_gate/*" [string map {\\ ""} [$gate getName]]]} {
    utl::error FLW 993 "engine skew: engine_clock_delay_$engine drives [$gate getName], not engine $engine's gate"
  }
  if {$skew > 0} {
    set inst $gate
    set direction 1
  } else {
    set inst $buffer
    set direction -1
  }
  set name [$inst getName]
  if {[dict exists $swaps $name]} {
    utl::error FLW 987 "engine skew: $name is already in the timing ECO's swaps"
  }
  set master [vt_step [[$inst getMaster] getName] $direction]
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 988 "engine skew: no master $master"
  }
  if {![$inst swapMaster [$db findMaster $master]]} {
    utl::error FLW 994 "engine skew: swapMaster failed on $name"
  }
  dict set swaps $name $master
  lappend added "$name $master"
  utl::info FLW 989 [format "engine skew: engine %d at %+.1f ps, %s to %s" $engine $skew $name $master]
}

source [file join $project fast_gates stage_report.tcl]
set low [tcl::mathfunc::min {*}$stage_skews]
set high [tcl::mathfunc::max {*}$stage_skews]
utl::info FLW 990 [format "engine skew: %d swaps, engine skew %+.1f to %+.1f ps before, %+.1f to %+.1f ps after" \
  [llength $added] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $low $high]
if {$low < -10.0 || $high > 10.0} {
  utl::error FLW 991 [format "engine skew: %+.1f to %+.1f ps after the swaps, outside the window of -10 to +10 ps" $low $high]
}
report_worst_slack -max
report_worst_slack -min

if {[llength $added]} {
  set handle [open $steps/vt_swaps.txt a]
  puts $handle [join $added \n]
  close $handle
}
