source [file join [file dirname [info script]] .. fast_lp tree.tcl]

# gate subtrees against their aims
# The tree builder balances a gate's subtree against the free registers coarsely. In release 2.2's
# first trees the aligner's subtree came 41 ps and the filter's work gate 35 ps ahead of the mean
# of all registers, the early subtrees pulled the mean down so that the port registers stood up to
# 41 ps behind it, and the engine gates came 15 to 78 ps late against their stage gates (run
# gates-signoff-1). Each register gate is moved toward an aim for the mean clock arrival of its
# registers at SS. A gate more than its tolerance late is tapped again from the tree net whose
# driver switches nearest the arrival that cancels the error, with each um from the gate to the
# net counted as 0.5 ps, as the macro gates are tapped. A gate more than its tolerance early gets
# one or two buffers in front of its clock pin, placed at the gate and sized to bring it nearest
# the aim. The macro gates keep their taps.
# The flow sources this hook inside a procedure, so what move_gate reads is global.
set ::delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::tap_nets $tree_nets

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# companions are clock pins on the gate's net that move with it
proc move_gate {gate pins aim tolerance {companions {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [string map {\\ ""} [$gate getName]]
  regsub -all {[^A-Za-z0-9]+} [string map {/u_icg ""} $name] _ label
  set start [expr {[mean_arrival $pins] - $aim}]
  set error $start
  set steps {}

  # late: an earlier tap
  if {$error > $tolerance} {
    set clock_iterm [$gate findITerm CLK]
    set target [expr {[get_property [pin_of $clock_iterm] arrival_max_rise] - $error}]
    lassign [$gate getLocation] x y
    set best ""
    set best_cost 1e30
    foreach net $::tap_nets {
      set arrival [get_property [pin_of [$net getFirstOutput]] arrival_max_rise]
      set distance 1e30
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $gate} {
          lassign [[$iterm getInst] getLocation] pin_x pin_y
          set distance [expr {min($distance, (abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0)}]
        }
      }
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set old_net [$clock_iterm getNet]
    if {$best ne $old_net} {
      foreach iterm [concat [list $clock_iterm] $companions] {
        $iterm disconnect
        $iterm connect $best
      }
      estimate_parasitics -placement
      set tapped [expr {[mean_arrival $pins] - $aim}]
      if {abs($tapped) < abs($error) - 2.0} {
        set error $tapped
        lappend steps "tapped from [$best getName]"
      } else {
        foreach iterm [concat [list $clock_iterm] $companions] {
          $iterm disconnect
          $iterm connect $old_net
        }
        estimate_parasitics -placement
      }
    }
  }

  # early: one or two buffers
  for {set stage 0} {$stage < 2 && $error < -$tolerance} {incr stage} {
    set clock_iterm [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $::delay_masters 0]] clock_delay_${stage}_$label]
    set net [odb::dbNet_create $block clock_delay_${stage}_${label}_clk]
    $net setSigType CLOCK
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$clock_iterm getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm [concat [list $clock_iterm] $companions] {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set best ""
    set best_error 1e30
    foreach master $::delay_masters {
      $buffer swapMaster [$db findMaster $master]
      set trial [expr {[mean_arrival $pins] - $aim}]
      if {abs($trial) < abs($best_error)} {
        set best $master
        set best_error $trial
      }
    }
    # a second buffer that overshoots further than the first falls short is taken out again
    if {$stage > 0 && abs($best_error) >= abs($error)} {
      set upstream [[$buffer findITerm A] getNet]
      foreach iterm [concat [list $clock_iterm] $companions] {
        $iterm disconnect
        $iterm connect $upstream
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [$db findMaster $best]
    set error $best_error
    lappend steps "behind $best"
  }

  if {[llength $steps]} {
    utl::info FLW 967 [format "%s: %d registers %+.1f ps from the aim, %+.1f ps %s" $name [llength $pins] $start \
      $error [join $steps ", "]]
  }
  return [llength $steps]
}

# registers of every gate, through the tree's buffers and inverters
set gate_pins [dict create]
set register_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [pin_of [$inst findITerm CLK]]
  lappend register_pins $pin
  set iterm [$inst findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[regexp {^ICG} [[$driver_inst getMaster] getName]]} {
      dict lappend gate_pins [$driver_inst getName] $pin
      break
    }
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
      break
    }
    set iterm [$driver_inst findITerm A]
  }
}

# every register gate but the groups' stage and engine gates, to the mean of all registers
set mean [mean_arrival $register_pins]
set moved 0
foreach gate_name [lsort [dict keys $gate_pins]] {
  if {[regexp {u_stage_gate|g_engine} $gate_name]} {
    continue
  }
  incr moved [move_gate [$block findInst $gate_name] [dict get $gate_pins $gate_name] $mean 10.0]
}
utl::info FLW 968 [format "%d register gates moved toward the mean of %.1f ps" $moved $mean]

# engine gates against their group's stage gate
# The difference stage launches on the stage gate's tree and captures on each engine gate's tree,
# and the accumulator's controls cross the same way. Every engine gate is hung beside its group's
# stage gate through a buffer of its own, placed at the engine gate, and each buffer is then sized
# to bring the mean arrival of its engine's registers nearest its group's stage registers, twice
# over, since each buffer's size moves the stage net's load. The specification's window is -10
# to +10 ps.
set ::stage_setup_scene {-scenes slow}
set ::stage_hold_scene {-scenes fast}
set db [ord::get_db]
set engine_buffers {}
for {set group 0} {$group < 4} {incr group} {
  set stage_gate [$block findInst "u_search/u_distribution/g_group\\\[$group\\\].u_stage_gate/u_icg"]
  set stage_net [[$stage_gate findITerm CLK] getNet]
  for {set member 0} {$member < 4} {incr member} {
    set engine [expr {4 * $group + $member}]
    set gate [$block findInst "u_search/u_distribution/g_group\\\[$group\\\].g_engine\\\[$member\\\].u_gate/u_icg"]
    if {$gate eq "NULL"} {
      utl::error FLW 962 "clock gate of engine $engine not found"
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] engine_clock_delay_$engine]
    set net [odb::dbNet_create $block engine_clock_delay_${engine}_clk]
    $net setSigType CLOCK
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm Y] connect $net
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $net
    lappend engine_buffers [list $engine $buffer [dict get $gate_pins [$gate getName]] \
      [dict get $gate_pins [$stage_gate getName]]]
  }
}
estimate_parasitics -placement

# stage gates just ahead of their row gates
# The stage registers load the row registers' words directly, so a stage subtree later than its
# row subtree costs a hold buffer on every bit: with the stage gates on the mean, 438 buffers
# went in front of the stage registers, against 86 in release 2.1. Each stage gate aims 8 ps
# ahead of its group's row registers, within 5 ps, and its engine gates' buffers move with it.
for {set group 0} {$group < 4} {incr group} {
  set row_gate [$block findInst "u_search/u_distribution/g_group\\\[$group\\\].u_gate/u_icg"]
  set stage_gate [$block findInst "u_search/u_distribution/g_group\\\[$group\\\].u_stage_gate/u_icg"]
  if {$row_gate eq "NULL" || $stage_gate eq "NULL"} {
    utl::error FLW 965 "row or stage clock gate of group $group not found"
  }
  set row_arrival [mean_arrival [dict get $gate_pins [$row_gate getName]]]
  set companions {}
  foreach entry $engine_buffers {
    if {[lindex $entry 0] / 4 == $group} {
      lappend companions [[lindex $entry 1] findITerm A]
    }
  }
  move_gate $stage_gate [dict get $gate_pins [$stage_gate getName]] [expr {$row_arrival - 8.0}] 5.0 $companions
}

# engine buffers sized against the stage registers
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach entry $engine_buffers {
    lassign $entry engine buffer pins stage_pins
    set best ""
    set best_skew 1e30
    foreach master $::delay_masters {
      $buffer swapMaster [$db findMaster $master]
      set skew [expr {[mean_arrival $pins] - [mean_arrival $stage_pins]}]
      if {abs($skew) < abs($best_skew)} {
        set best $master
        set best_skew $skew
      }
    }
    $buffer swapMaster [$db findMaster $best]
    if {$pass == 2} {
      utl::info FLW 963 [format "engine %d gate behind %s, %+.1f ps from its stage registers" $engine $best $best_skew]
    }
  }
}

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] .. fast tree_report.tcl]
