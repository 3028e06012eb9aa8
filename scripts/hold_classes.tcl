#!/bin/sh
# usage: [FUNC_SDC=constraints/func.sdc] scripts/hold_classes.tcl DATABASE SPEF CORNER OUTPUT \
DATABASE="$1" SPEF="$2" CORNER="$3" OUTPUT="$4" timeout 3600 openroad -no_init -no_splash -exit -threads 4 "$0"; exit $?

# A figure, not a check: every endpoint behind a hold buffer (hold* cells of the flow's repair),
# with its class, its hold slack at one corner and the delay of the hold buffers on its worst hold
# path. Both modes are timed together, as in the flow: scan_en is left free. The flow's two-cycle
# setup from scan_en leaves its hold check on the launch edge, as here without the exception.
if {[catch {
  foreach name {DATABASE SPEF CORNER OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "no [string tolower $name] given"
    }
  }
  foreach name {DATABASE SPEF} {
    if {![file isfile $::env($name)]} {
      error "$::env($name) not found"
    }
  }
  set corner $::env(CORNER)
  if {$corner ni {SS TT FF}} {
    error "corner $corner is none of SS, TT, FF"
  }

  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  read_db $::env(DATABASE)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  set sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
  read_sdc [file join [file dirname [info script]]/.. $sdc]
  unset_case_analysis [get_ports scan_en]

  # endpoints behind hold buffers
  set block [ord::get_db_block]
  set buffers 0
  set ends {}
  foreach inst [$block getInsts] {
    if {![string match hold* [file tail [$inst getName]]]} {
      continue
    }
    incr buffers
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match hold* [file tail [$load getName]]]} {
        dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
      }
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      dict set ends [$bterm getName] 1
    }
  }
  if {!$buffers} {
    error "no hold buffer in $::env(DATABASE)"
  }

  set output [open $::env(OUTPUT) w]
  puts $output [join {endpoint class startpoint slack_ps hold_delay_ps buffers launch_ps capture_ps required_ps} \t]
  proc master_of {name} {
    if {[string first / $name] < 0} {
      return port
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    }
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    return [[$inst getMaster] getName]
  }

  # gates first, then every register, macro and port endpoint in one search
  set timed {}
  foreach end [dict keys $ends] {
    set master [master_of $end]
    if {$master eq "port"} {
      lappend timed [get_ports $end]
    } elseif {[string match *fakeram* $master] || [llength [get_pins -quiet [file dirname $end]/CLK]]} {
      lappend timed [get_pins $end]
    } else {
      set class [expr {[string match input* [file tail [file dirname $end]]] ? "input_port" : "logic_input"}]
      puts $output [join [list $end $class - [format %.1f [get_property [get_pins $end] slack_min]] - - - - -] \t]
    }
  }
  set rows {}
  foreach path_end [find_timing_paths -path_delay min -to $timed -group_path_count [llength $timed] \
                      -endpoint_path_count 1 -slack_max 1e9] {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set pins {}
    set arrivals {}
    foreach point $points {
      lappend pins [get_full_name [get_property $point pin]]
      lappend arrivals [get_property $point arrival]
    }
    lappend rows [list $slack $pins $arrivals]
  }
  if {[llength $rows] != [llength $timed]} {
    error "[llength $rows] paths for [llength $timed] endpoints"
  }

  foreach row $rows {
    lassign $row slack pins arrivals
    set end [lindex $pins end]
    set master [master_of $end]
    set start_name [lindex $pins 0]
    set start_master [master_of $start_name]

    # hold buffer delay: arrival behind each hold buffer less the arrival at its input
    set hold_delay 0.0
    set count 0
    foreach pin $pins arrival $arrivals previous [concat 0 $arrivals] {
      if {[string match hold*/Y [file tail [file dirname $pin]]/[file tail $pin]]} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
        incr count
      }
    }

    # class by the endpoint's pin and the startpoint
    set pin_name [file tail $end]
    if {$master eq "port"} {
      set class output_port
    } elseif {[string match *fakeram* $master]} {
      set class macro_input
    } elseif {$start_name eq "scan_en"} {
      set class scan_enable
    } elseif {$start_master eq "port"} {
      set class input_port
    } elseif {$pin_name eq "SI" && [llength $pins] - 2 * $count <= 2} {
      set class scan_hop
    } elseif {$pin_name eq "SI"} {
      set class scan_via_logic
    } elseif {[string match *fakeram* $start_master]} {
      set class macro_output
    } elseif {[string match ICG* $master]} {
      set class clock_gate_enable
    } else {
      set class register
    }

    set launch -
    set capture -
    if {$start_master ne "port"} {
      set clock_pin [get_pins -quiet [file dirname $start_name]/CLK]
      if {![llength $clock_pin]} {
        set clock_pin [get_pins -quiet [file dirname $start_name]/clk]
      }
      if {[llength $clock_pin]} {
        set launch [format %.1f [get_property $clock_pin arrival_min_rise]]
      }
    }
    if {$master ne "port"} {
      set clock_pin [get_pins -quiet [file dirname $end]/CLK]
      if {![llength $clock_pin]} {
        set clock_pin [get_pins -quiet [file dirname $end]/clk]
      }
      if {[llength $clock_pin]} {
        set capture [format %.1f [get_property $clock_pin arrival_max_rise]]
      }
    }
    puts $output [join [list $end $class $start_name [format %.1f $slack] [format %.1f $hold_delay] \
      $count $launch $capture [format %.1f [expr {[lindex $arrivals end] - $slack}]]] \t]
  }
  close $output
  puts "hold_classes: $buffers hold buffers, [dict size $ends] endpoints at $corner, written to $::env(OUTPUT)"
} message]} {
  puts stderr "hold_classes: $message"
  exit 1
}
