#!/bin/sh
# usage: [CHECKS_DIR=build/own_checks] [FUNC_SDC=constraints/func.sdc] scripts/power_summary.tcl NETLIST ACTIVITY_DIRECTORY [SPEF] \
NETLIST="$1" ACTIVITY="$2" SPEF="$3" timeout 3600 sta -no_init -no_splash -exit -threads 3 "$0"; status=$?; [ $status -le 1 ] || echo "power_summary: FAIL, sta ended with status $status"; exit $status

set idle_limit 15.0
set quarter_limit 40.0
set loads {workload quarter idle}
set project [file normalize [file dirname [info script]]/..]
set checks [expr {[info exists ::env(CHECKS_DIR)] && $::env(CHECKS_DIR) ne "" ? $::env(CHECKS_DIR) : "build/own_checks"}]
set work [file join $project $checks power]
set sdc [file join $project [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]]

# one load, in a session of its own so that no activity of another load is left behind
if {[info exists ::env(LOAD)]} {
  set load $::env(LOAD)
  set spef $::env(SPEF)
  suppress_msg 1212

  # typical corner, every threshold voltage
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  read_verilog $::env(NETLIST)
  link_design baffin_jnd

  # the constraints propagate the clock once the tree is built, which a parasitics file implies
  set ::clock_tree_built [expr {$spef ne ""}]
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  }

  # The bench clock is missing from Verilator's trace, so the clock root takes its activity
  # from the constraints, as it would anyway.
  suppress_msg 1453
  read_vcd -scope activity_tb/bench/dut $::env(ACTIVITY)/$load.vcd
  report_activity_annotation > $work/$load.annotation
  report_power -digits 5 > $work/$load.power
  exit 0
}

if {[catch {
  foreach name {NETLIST ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "no [string tolower $name] given"
    }
  }
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  foreach file [concat $sdc $::env(NETLIST) [lmap load $loads { string cat $::env(ACTIVITY)/$load.vcd }] $spef] {
    if {![file isfile $file]} {
      error "$file not found"
    }
  }
  file mkdir $work

  foreach load $loads {
    file delete $work/$load.annotation $work/$load.power
    if {[catch {exec env LOAD=$load SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit -threads 3 [info script] \
        > $work/$load.log 2>@1}]} {
      error "sta stopped on the $load load, see $work/$load.log"
    }

    set text [read [set handle [open $work/$load.annotation]]]
    close $handle
    if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
      error "no annotation counts in $work/$load.annotation"
    }
    set coverage($load) [expr {100.0 * $annotated / ($annotated + $unannotated)}]

    set text [read [set handle [open $work/$load.power]]]
    close $handle
    foreach group {Macro Pad Total} {
      if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)] || ![string is double -strict $watts($group)]} {
        error "no $group line in $work/$load.power"
      }
    }
    set total($load) [expr {1000.0 * $watts(Total)}]
    set macro($load) [expr {1000.0 * $watts(Macro)}]
    set cells($load) [expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
  }
  if {$cells(workload) <= 0.0} {
    error "no standard-cell power at full load"
  }

  # per-load summary
  set summary [open $work/summary.txt w]
  puts $summary [format "%-10s %10s %10s %14s %8s %10s" load total_mW macro_mW std_cell_mW of_full annotated]
  foreach load $loads {
    puts $summary [format "%-10s %10.3f %10.3f %14.3f %7.1f%% %9.1f%%" $load $total($load) $macro($load) $cells($load) \
      [expr {100.0 * $cells($load) / $cells(workload)}] $coverage($load)]
  }
  close $summary
  puts -nonewline [read [set handle [open $work/summary.txt]]]
  close $handle

  set notes {}
  if {$spef eq ""} {
    lappend notes "no parasitics"
  }
  set lowest [tcl::mathfunc::min {*}[lmap load $loads { set coverage($load) }]]
  if {$lowest < 95.0} {
    lappend notes [format "activity read for %.0f%% of pins" $lowest]
  }
  set estimate [expr {[llength $notes] ? " (estimate: [join $notes {, }])" : ""}]
  set idle [expr {100.0 * $cells(idle) / $cells(workload)}]
  set quarter [expr {100.0 * $cells(quarter) / $cells(workload)}]
  set figure [format "idle %.1f%% (at most %.0f%%) and quarter %.1f%% (at most %.0f%%) of full-load standard-cell power, %.3f mW" \
    $idle $idle_limit $quarter $quarter_limit $cells(workload)]
  if {$idle <= $idle_limit && $quarter <= $quarter_limit} {
    puts "power_summary: PASS$estimate, $figure"
  } else {
    puts "power_summary: FAIL$estimate, $figure"
    exit 1
  }
} message]} {
  puts "power_summary: FAIL, $message"
  exit 1
}
