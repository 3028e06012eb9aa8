#!/bin/sh
# usage: fast_gates/stage_timing.tcl DATABASE.odb SPEF SS|FF \
DATABASE="$1" SPEF="$2" CORNER="$3" timeout 1800 openroad -exit -no_init -no_splash -threads 3 "$0"; exit $?

# the difference stage on a routed database at one corner, with the parasitics that sign-off
# extracted for it
if {[catch {
  foreach name {DATABASE SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "no [string tolower $name] given or found"
    }
  }
  set corner $::env(CORNER)
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  read_db $::env(DATABASE)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. fast func.sdc]
  set_case_analysis 0 [get_ports scan_en]
  source [file join [file dirname [info script]] stage_report.tcl]

  # the specification's window for the engine skews at SS, setup at SS and hold at FF
  set low [tcl::mathfunc::min {*}$stage_skews]
  set high [tcl::mathfunc::max {*}$stage_skews]
  if {$corner eq "SS"} {
    set slack $stage_worst_setup
    set figure [format "SS: engine skew %+.1f to %+.1f ps (window -10 to +10 ps), stage setup %+.1f ps" $low $high $slack]
  } else {
    set slack $stage_worst_hold
    set low 0.0
    set high 0.0
    set figure [format "FF: stage hold %+.1f ps" $slack]
  }
  if {$low < -10.0 || $high > 10.0 || $slack < 0.0} {
    puts "stage_timing: FAIL, $figure"
    exit 1
  }
  puts "stage_timing: PASS, $figure"
} message]} {
  puts "stage_timing: FAIL, $message"
  exit 1
}
