#!/bin/sh
# usage: [FUNC_SDC=constraints/func.sdc] scripts/macro_lead.tcl NETLIST SPEF \
NETLIST="$1" SPEF="$2" timeout 1800 sta -no_init -no_splash -exit -threads 3 "$0"; exit $?

# A figure, not a check: for each macro, the mean clock arrival at SS of the registers that drive
# its inputs, less the arrival at the macro's own clock pin, on the final netlist with its
# parasitics. The plan taps each macro's clock gate for a lead of about 50 ps.
if {[catch {
  foreach name {NETLIST SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      error "no [string tolower $name] given or found"
    }
  }
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  read_verilog $::env(NETLIST)
  link_design baffin_jnd
  set ::clock_tree_built 1
  set sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
  read_sdc [file join [file dirname [info script]]/.. $sdc]
  read_spef $::env(SPEF)
  set_case_analysis 0 [get_ports scan_en]
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  if {![llength $macros]} {
    error "no macro in $::env(NETLIST)"
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set arrivals {}
    foreach cell [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals]} {
      error "no register drives $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock [get_property [get_pins $name/clk] arrival_max_rise]
    puts [format "macro_lead: %s clock %.1f ps, %d driving registers at %.1f ps on average, lead %.1f ps" \
      $name $clock [llength $arrivals] $mean [expr {$mean - $clock}]]
  }
} message]} {
  puts "macro_lead: FAIL, $message"
  exit 1
}
