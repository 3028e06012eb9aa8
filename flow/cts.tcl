# constraints against the built tree
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
source $::env(BACKEND_SCAN_TCL)
estimate_parasitics -placement

# leaf buffers beside their registers
# The tree builder left leaf buffers of the gated trees 40 to 75 um from their registers (the
# window writer's tree in run signoff-2), and a leaf net routes on the signal layers, so that
# those registers' clock slew reached 79 ps at TT against the limit of 60. A leaf buffer standing
# more than 15 um outside the box of its registers moves to the box's centre, with the tree's
# dummy loads on its net. The longer net above it routes on the clock layers. The repair's
# detailed placement below legalises them.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[string match clkbuf_* [$load getName]] || [$load isBlock]} {
      set leaf 0
      break
    } else {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] x y
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set outside [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
  if {$outside > 15 * [$block getDefUnits]} {
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
utl::info FLW 945 "$moved leaf buffers moved beside their registers"
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# clock tree nets, from the port through the tree's buffers
set block [ord::get_db_block]
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
        lappend queue $output
      }
    }
  }
}
utl::info FLW 942 "[llength $tree_nets] nets in the clock tree above the registers and gates"

# macro clock gates
# Each macro's gate is tapped where its macro clock comes 50 ps before the mean clock of the
# registers that drive the macro. The macro inputs then meet their 50 ps hold with few buffers,
# and the macro outputs gain the same time.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set macro_lead [expr {[info exists ::env(MACRO_LEAD)] ? $::env(MACRO_LEAD) : 50}]
set tap_passes [expr {[info exists ::env(MACRO_TAP_PASSES)] ? $::env(MACRO_TAP_PASSES) : 2}]
set tap_tolerance [expr {[info exists ::env(MACRO_TAP_TOLERANCE)] ? $::env(MACRO_TAP_TOLERANCE) : 8}]
set gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  foreach load [[$gated getNet] getITerms] {
    if {[[$load getInst] isBlock]} {
      lappend gates [list $inst $load]
    }
  }
}

for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  foreach gate $gates {
    lassign $gate inst load
    set macro [get_cells [[$load getInst] getName]]
    set macro_clock [pin_of $load]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set drivers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        lappend drivers [get_property $clock_pin arrival_max_rise]
      }
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
    set clock_iterm [$inst findITerm CLK]

    # the first pass guesses the gate's own delay, the later ones measure it
    if {$pass == 1} {
      set gate_delay 25.0
      set target [expr {$register_arrival - $macro_lead - $gate_delay}]
    } else {
      set error [expr {[get_property $macro_clock arrival_max_rise] - ($register_arrival - $macro_lead)}]
      if {abs($error) < $tap_tolerance} {
        continue
      }
      set target [expr {[get_property [pin_of $clock_iterm] arrival_max_rise] - $error}]
      $clock_iterm disconnect
    }

    # The tree net whose driver switches nearest the target, with each um from the gate to the
    # net's nearest pin counted as 0.5 ps: in run signoff-2, taps chosen within 10 ps of the
    # target by driver distance alone hung two gates 110 um from a trunk net.
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 1e30
    foreach net $tree_nets {
      set driver [$net getFirstOutput]
      set arrival [get_property [pin_of $driver] arrival_max_rise]
      set distance 1e30
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0)}]
      }
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $clock_iterm connect $best
  }
  estimate_parasitics -placement
}

foreach gate $gates {
  lassign $gate inst load
  set macro_clock [pin_of $load]
  if {![llength [get_property $macro_clock clocks]]} {
    utl::error FLW 943 "[get_full_name $macro_clock] has no clock"
  }
  utl::info FLW 944 [format "%s clock at %.1f ps slow, %.1f ps fast, tapped from %s" \
    [get_full_name $macro_clock] [get_property $macro_clock arrival_max_rise] \
    [get_property $macro_clock arrival_min_rise] [[[$inst findITerm CLK] getNet] getName]]
}

# optional hook on the built tree, ahead of the repair
if {[info exists ::env(CTS_TREE_TCL)]} {
  source $::env(CTS_TREE_TCL)
}

# The port budgets count from the mean arrival of the registers, which the macros do not move,
# but the constraints are read once more so that they see the final tree.
source $::env(BACKEND_SDC)
source $::env(BACKEND_SCAN_TCL)
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_checks -path_delay min -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout}
report_design_area
