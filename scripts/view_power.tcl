#!/bin/sh
# usage: scripts/view_power.tcl VIEWS_DIRECTORY NETLIST SPEF ACTIVITY_DIRECTORY POWER_DIRECTORY \
exec tclsh "$0" "$@"

# Writes the per-load power summary of the hand-off views from what make power-summary left in
# POWER_DIRECTORY, after checking that it was computed on the netlist and parasitics of the views.
set loads {workload full quarter quarter idle idle}

proc fail {message} {
  puts "view_power: FAIL, $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  fconfigure $handle -translation binary
  set text [read $handle]
  close $handle
  return $text
}

if {[llength $argv] != 5} {
  fail "usage: scripts/view_power.tcl VIEWS_DIRECTORY NETLIST SPEF ACTIVITY_DIRECTORY POWER_DIRECTORY"
}
lassign $argv views netlist spef activity power
set project [file normalize [file dirname [info script]]/..]

# same netlist and parasitics as the views
foreach {source view} [list $netlist $views/baffin_jnd.v $spef $views/baffin_jnd.spef] {
  if {[read_text $source] ne [read_text $view]} {
    fail "$source is not the view [file tail $view]"
  }
}

# corner of the power analysis
set script [read_text $project/scripts/power_summary.tcl]
set corners [regexp -all -inline {_\$\{vt\}_([A-Z]+)_nldm} $script]
if {[llength $corners] != 2} {
  fail "cannot find the corner that scripts/power_summary.tcl reads"
}
set corner [lindex $corners 1]

# one load: window, annotation and power groups, each newer than what it was computed from
foreach {load label} $loads {
  set vcd $activity/$load.vcd
  foreach path [list $vcd $activity/$load.log $power/$load.power $power/$load.annotation] {
    if {![file isfile $path]} {
      fail "$path not found"
    }
  }
  foreach {later earlier} [list $vcd $netlist $power/$load.power $vcd $power/$load.power $spef] {
    if {[file mtime $later] < [file mtime $earlier]} {
      fail "$later is older than $earlier"
    }
  }

  set log [read_text $activity/$load.log]
  if {![regexp -line {^BENCH PASS$} $log] || ![regexp -line {^FIGURE window_start_ns (\d+)$} $log -> start($load)] ||
      ![regexp -line {^FIGURE window_end_ns (\d+)$} $log -> end($load)]} {
    fail "no passing run with a power window in $activity/$load.log"
  }

  set text [read_text $power/$load.annotation]
  if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    fail "no annotation counts in $power/$load.annotation"
  }
  set coverage($load) [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  set text [read_text $power/$load.power]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total] ||
        ![string is double -strict $total]} {
      fail "no $group line in $power/$load.power"
    }
    set milliwatts($load,$group) [expr {1000.0 * $total}]
  }
  set milliwatts($load,cells) [expr {$milliwatts($load,Total) - $milliwatts($load,Macro) - $milliwatts($load,Pad)}]
}
if {$milliwatts(workload,cells) <= 0.0 || $milliwatts(workload,Total) <= 0.0} {
  fail "no power at full load"
}

set summary [open $views/baffin_jnd_power.txt w]
puts $summary "Baffin-JND power at full load, quarter load and idle"
puts $summary ""
puts $summary "corner       $corner Liberty of every threshold voltage and the fakeram views, which are typical only"
puts $summary "parasitics   baffin_jnd.spef of these views"
puts $summary "activity     simulation of baffin_jnd.v without delays, testbench runs +test=workload (full),"
puts $summary "             +test=quarter (a block every 2,048 cycles) and +test=idle, each over its own window"
puts $summary ""
puts $summary [format "%-8s %-14s %9s %9s %12s %9s %9s %13s %13s" load window_ns annotated total_mW std_cell_mW clock_mW macro_mW \
  std_cell_ratio total_ratio]
foreach {load label} $loads {
  puts $summary [format "%-8s %-14s %8.1f%% %8.3f* %11.3f* %9.3f %8.3f* %12.1f%%* %12.1f%%*" $label $start($load)-$end($load) \
    $coverage($load) $milliwatts($load,Total) $milliwatts($load,cells) $milliwatts($load,Clock) $milliwatts($load,Macro) \
    [expr {100.0 * $milliwatts($load,cells) / $milliwatts(workload,cells)}] \
    [expr {100.0 * $milliwatts($load,Total) / $milliwatts(workload,Total)}]]
}
puts $summary ""
puts $summary "Standard cells include the clock network. Ratios are to full load."
puts $summary "* estimate: macro power rests on the typical-only SRAM views, standard-cell power leaves glitch"
puts $summary "  power out because the simulation has no delays, and totals and ratios carry both."
close $summary
puts -nonewline [read_text $views/baffin_jnd_power.txt]
puts "view_power: PASS, $views/baffin_jnd_power.txt"
