#!/bin/sh
# usage: [CHECKS_DIR=build/own_checks] [FUNC_SDC=constraints/func.sdc] scripts/power_breakdown.tcl NETLIST ACTIVITY_DIRECTORY [SPEF] \
NETLIST="$1" ACTIVITY="$2" SPEF="$3" timeout 3600 sta -no_init -no_splash -exit -threads 3 "$0"; status=$?; [ $status -le 1 ] || echo "power_breakdown: FAIL, sta ended with status $status"; exit $status

set sum_tolerance 0.1
set remainder_limit 5.0
set loads {workload quarter idle}
set project [file normalize [file dirname [info script]]/..]
set checks [expr {[info exists ::env(CHECKS_DIR)] && $::env(CHECKS_DIR) ne "" ? $::env(CHECKS_DIR) : "build/own_checks"}]
set work [file join $project $checks power_breakdown]
set sdc [file join $project [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]]

# top-level instances of baffin_jnd in data-flow order, the reset tree apart
set units {u_cur_slice u_ref_slice u_state_slice u_picture_sync u_config u_search u_sensitivity u_masking_filter
  u_state_store u_result_queue u_res_slice}
set search_parts {u_current_buffer u_window_writer u_sequencer g_bank u_aligner u_distribution g_engine u_min_select}
set cell_rows [concat $units {{reset tree} {clock gates} {clock tree} {repair buffers} {port buffers} remainder}]
set clock_rows {{root buffers} {root delay buffers} {root dummy loads} {gated buffers} {gated dummy loads} {clock gates}}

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

  set ::clock_tree_built [expr {$spef ne ""}]
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  }

  # The bench clock is missing from Verilator's trace, so the clock root takes its activity
  # from the constraints.
  suppress_msg 1453
  read_vcd -scope activity_tb/bench/dut $::env(ACTIVITY)/$load.vcd
  report_activity_annotation > $work/$load.annotation
  report_power -digits 5 > $work/$load.power

  # cells by kind and unit
  set cells [get_cells *]
  set reset_tree {}
  foreach inst $cells {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set kind($inst) [lindex [split $name /] 0]
    if {[regexp {^fakeram} $cell]} {
      set kind($inst) macros
    } elseif {[regexp {^ICG} $cell]} {
      set kind($inst) {clock gates}
    } elseif {[regexp {(^|/)(clkbuf|clkload|clkinv|delaybuf)_?(leaf_|regs_)?[0-9]} $name]} {
      set kind($inst) {clock tree}
    } elseif {$kind($inst) eq "u_reset_tree"} {
      set kind($inst) {reset tree}
      lappend reset_tree $inst
    } elseif {[lsearch -exact $units $kind($inst)] >= 0} {
      if {$kind($inst) eq "u_search"} {
        set part [regsub {\[[0-9]+\]$} [lindex [split [lindex [split $name /] 1] .] 0] {}]
        set detail($inst) [expr {[lsearch -exact $search_parts $part] >= 0 ? $part : "other"}]
      }
    } elseif {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer_[0-9]+$} $name]} {
      set kind($inst) {port buffers}
    } elseif {[regexp {^(hold|place|wire|rebuffer|split|max_cap|max_length)[0-9_]+$} $name]} {
      set kind($inst) {repair buffers}
    } else {
      set kind($inst) remainder
    }
  }

  # Repair hangs buffers on the reset tree's outputs under names of its own, so the buffers
  # fed from the tree's flops join the tree.
  set front $reset_tree
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == output"]] {
        foreach load_inst [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]] {
          if {[lsearch -exact {{repair buffers} remainder} $kind($load_inst)] >= 0
              && [regexp {^(BUF|INV|HB)} [get_property $load_inst ref_name]]} {
            set kind($load_inst) {reset tree}
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }

  # clock network by the clock that each cell carries, walking up to a gate or the clock port
  foreach inst $cells {
    if {$kind($inst) eq "clock gates"} {
      set clock($inst) {clock gates}
      continue
    }
    if {$kind($inst) ne "clock tree"} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    set source unknown
    set driver_inst $inst
    while {$source eq "unknown"} {
      set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $driver_inst -filter "direction == input"]]
      if {[llength $net] != 1} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        set source root
        break
      }
      set driver_inst [get_cells -of_objects $driver]
      set driver_cell [get_property $driver_inst ref_name]
      if {[regexp {^ICG} $driver_cell]} {
        set source gated
        set gate [split [string map {\\ {}} [get_full_name $driver_inst]] /]
        set owner [lindex $gate 0]
        if {$owner eq "u_search"} {
          append owner / [regsub {\[[0-9]+\]$} [lindex [split [lindex $gate 1] .] 0] {}]
        }
        set gated_tree($inst) $owner
      } elseif {![regexp {^(BUF|INV|CKINV|HB)} $driver_cell]} {
        break
      }
    }
    if {$source eq "unknown"} {
      error "no clock source found for $name"
    }
    if {[regexp {(^|/)clkload} $name]} {
      set clock($inst) "$source dummy loads"
    } elseif {[regexp {(^|/)delaybuf} $name] && $source eq "root"} {
      set clock($inst) {root delay buffers}
    } else {
      set clock($inst) "$source buffers"
    }
  }

  # power by row, with the flops' part
  set scene [sta::cmd_scene]
  set rows [dict create]
  foreach inst $cells {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set register [expr {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [get_property $inst ref_name]] ? $total : 0.0}]
    set keys [list [list cells $kind($inst)]]
    if {[info exists detail($inst)]} {
      lappend keys [list search $detail($inst)]
    }
    if {[info exists clock($inst)]} {
      lappend keys [list clock $clock($inst)]
    }
    if {[info exists gated_tree($inst)]} {
      lappend keys [list gated $gated_tree($inst)]
    }
    foreach key $keys {
      if {![dict exists $rows $key]} {
        dict set rows $key {0 0.0 0.0 0.0 0.0 0.0}
      }
      dict set rows $key [lmap sum [dict get $rows $key] value [list 1 $internal $switching $leakage $total $register] {
        expr {$sum + $value}
      }]
    }
  }
  set handle [open $work/$load.rows w]
  dict for {key figures} $rows {
    puts $handle [list {*}$key {*}$figures]
  }
  close $handle
  exit 0
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc row_line {row figures base {split 1}} {
  lassign $figures count internal switching leakage total register
  set line [format "%-26s %6d %11.3f %12.3f %10.4f %9.3f" $row $count [expr {1000.0 * $internal}] \
    [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $total}]]
  if {$base > 0.0} {
    append line [format " %5.1f%%" [expr {100.0 * $total / $base}]]
  }
  if {$base > 0.0 && $split} {
    append line [format " %12.3f %9.3f" [expr {1000.0 * $register}] [expr {1000.0 * ($total - $register)}]]
  }
  return $line
}

proc add_figures {first second} {
  lmap a $first b $second { expr {$a + $b} }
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
  set header [format "%-26s %6s %11s %12s %10s %9s %6s" row cells internal_mW switching_mW leakage_mW total_mW share]
  set split_header [format "%s %12s %9s" $header registers_mW logic_mW]

  foreach load $loads {
    file delete $work/$load.annotation $work/$load.power $work/$load.rows $work/$load.txt
    if {[catch {exec env LOAD=$load SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit -threads 3 [info script] \
        > $work/$load.log 2>@1}] || ![file isfile $work/$load.rows]} {
      error "sta stopped on the $load load, see $work/$load.log"
    }

    set text [read_file $work/$load.annotation]
    if {![regexp -line {^vcd\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
      error "no annotation counts in $work/$load.annotation"
    }
    set coverage($load) [expr {100.0 * $annotated / ($annotated + $unannotated)}]

    # report_power groups
    set text [read_file $work/$load.power]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
          || ![string is double -strict $total]} {
        error "no $group line in $work/$load.power"
      }
      set group_figures($group) [list 0 $internal $switching $leakage $total 0.0]
    }
    set group_figures(cells) [lmap a $group_figures(Total) b $group_figures(Macro) c $group_figures(Pad) { expr {$a - $b - $c} }]
    set cells($load) [expr {1000.0 * [lindex $group_figures(cells) 4]}]
    set load_total($load) [expr {1000.0 * [lindex $group_figures(Total) 4]}]
    if {$cells($load) <= 0.0} {
      error "no standard-cell power on the $load load"
    }

    # rows of the cells
    foreach table {cells search clock gated} {
      set rows($table) [dict create]
    }
    foreach line [split [string trim [read_file $work/$load.rows]] \n] {
      dict set rows([lindex $line 0]) [lindex $line 1] [lrange $line 2 end]
    }
    foreach unit [concat $units {{reset tree} {clock tree} {clock gates} macros}] {
      if {![dict exists $rows(cells) $unit]} {
        error "no cells of $unit on the $load load"
      }
    }
    if {![dict exists $rows(cells) remainder]} {
      dict set rows(cells) remainder {0 0.0 0.0 0.0 0.0 0.0}
    }
    set standard {0 0.0 0.0 0.0 0.0 0.0}
    dict for {row figures} $rows(cells) {
      if {[lsearch -exact [concat $cell_rows macros] $row] < 0} {
        error "row $row on the $load load is not in the table"
      }
      if {$row ne "macros"} {
        set standard [add_figures $standard $figures]
      }
    }
    set everything [add_figures $standard [dict get $rows(cells) macros]]
    set miss($load) 0.0
    foreach {row figure reference} [list {all rows} [lindex $everything 4] [lindex $group_figures(Total) 4] \
        {standard-cell rows} [lindex $standard 4] [lindex $group_figures(cells) 4] \
        macros [lindex [dict get $rows(cells) macros] 4] [lindex $group_figures(Macro) 4] \
        {clock tree and gates} [expr {[lindex [dict get $rows(cells) {clock tree}] 4] + [lindex [dict get $rows(cells) {clock gates}] 4]}] \
        [lindex $group_figures(Clock) 4]] {
      set apart [expr {100.0 * abs($figure - $reference) / $reference}]
      if {$apart > $sum_tolerance} {
        error [format "%s of the %s load add up to %.4f mW, report_power has %.4f mW (%.3f%% apart, at most %.1f%%)" \
          $row $load [expr {1000.0 * $figure}] [expr {1000.0 * $reference}] $apart $sum_tolerance]
      }
      set miss($load) [expr {max($miss($load), $apart)}]
    }
    foreach row $cell_rows {
      set row_total($load,$row) [expr {1000.0 * [lindex [dict get $rows(cells) $row] 4]}]
    }
    set remainder($load) [expr {100.0 * $row_total($load,remainder) / $cells($load)}]
    set remainder_cells($load) [lindex [dict get $rows(cells) remainder] 0]

    # table of the load
    set base [lindex $group_figures(cells) 4]
    set handle [open $work/$load.txt w]
    puts $handle "$load load, standard-cell power [format %.3f $cells($load)] mW, total [format %.3f $load_total($load)] mW\n"
    puts $handle "by group"
    puts $handle [format "%-26s %11s %12s %10s %9s %6s" group internal_mW switching_mW leakage_mW total_mW share]
    foreach {group label} {Clock {clock network} Sequential registers Combinational combinational cells {standard cells}
        Macro macros Total total} {
      lassign $group_figures($group) count internal switching leakage figure
      puts $handle [format "%-26s %11.3f %12.3f %10.4f %9.3f %6s" $label [expr {1000.0 * $internal}] \
        [expr {1000.0 * $switching}] [expr {1000.0 * $leakage}] [expr {1000.0 * $figure}] \
        [expr {$group in {Macro Total} ? "-" : [format "%.1f%%" [expr {100.0 * $figure / $base}]]}]]
    }
    puts $handle "\nby top-level instance"
    puts $handle $split_header
    foreach row $cell_rows {
      puts $handle [row_line $row [dict get $rows(cells) $row] $base]
    }
    puts $handle [row_line {standard cells} $standard $base]
    puts $handle [row_line macros [dict get $rows(cells) macros] 0.0]
    puts $handle [row_line total $everything 0.0]
    puts $handle "\nu_search by instance"
    puts $handle $split_header
    foreach part [concat $search_parts other] {
      if {[dict exists $rows(search) $part]} {
        puts $handle [row_line $part [dict get $rows(search) $part] $base]
      }
    }
    puts $handle "\nclock network by the clock it carries"
    puts $handle $header
    foreach row $clock_rows {
      if {[dict exists $rows(clock) $row]} {
        puts $handle [row_line $row [dict get $rows(clock) $row] $base 0]
      }
    }
    puts $handle "\ngated clock trees by the unit of their gate, largest first"
    puts $handle $header
    foreach {row figures} [lsort -stride 2 -index {1 4} -real -decreasing $rows(gated)] {
      puts $handle [row_line $row $figures $base 0]
    }
    close $handle
  }

  # combined summary
  puts [format "%-26s %11s %6s %11s %6s %11s %6s" row workload_mW share quarter_mW share idle_mW share]
  foreach row [concat $cell_rows {{standard cells}}] {
    set line [format "%-26s" $row]
    foreach load $loads {
      set figure [expr {$row eq "standard cells" ? $cells($load) : $row_total($load,$row)}]
      append line [format " %11.3f %5.1f%%" $figure [expr {100.0 * $figure / $cells($load)}]]
    }
    puts $line
  }
  puts "tables in $work"

  set notes {}
  if {$spef eq ""} {
    lappend notes "no parasitics"
  }
  set lowest [tcl::mathfunc::min {*}[lmap load $loads { set coverage($load) }]]
  if {$lowest < 95.0} {
    lappend notes [format "activity read for %.0f%% of pins" $lowest]
  }
  set estimate [expr {[llength $notes] ? " (estimate: [join $notes {, }])" : ""}]
  set worst_miss [tcl::mathfunc::max {*}[lmap load $loads { set miss($load) }]]
  set worst_remainder [tcl::mathfunc::max {*}[lmap load $loads { set remainder($load) }]]
  set figure [format "standard cells %.3f mW at full load, quarter %.1f%% and idle %.1f%% of it, rows within %.4f%% of\
    report_power (at most %.1f%%), remainder at most %.2f%% of standard-cell power (%d cells, at most %.0f%%)" \
    $cells(workload) [expr {100.0 * $cells(quarter) / $cells(workload)}] [expr {100.0 * $cells(idle) / $cells(workload)}] \
    $worst_miss $sum_tolerance $worst_remainder $remainder_cells(workload) $remainder_limit]
  if {$worst_remainder <= $remainder_limit} {
    puts "power_breakdown: PASS$estimate, $figure"
  } else {
    puts "power_breakdown: FAIL$estimate, $figure"
    exit 1
  }
} message]} {
  puts "power_breakdown: FAIL, $message"
  exit 1
}
