# usage: make views-check [VIEWS=DIRECTORY]; the flow's run target supplies libraries and LEFs
set tolerance 6.0
set corners {slow fast}
set interfaces {cur cur_* ref ref_* state state_* res res_* reset rst_n scan scan_*}
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set marker "constraints from here on"

proc libraries {corner} {
  return $::env([string toupper $corner]_LIB_FILES)
}

proc read_netlist {corner} {
  foreach library [libraries $corner] {
    read_liberty $library
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_DIR)/baffin_jnd.v
  link_design baffin_jnd
}

# worst slack of each interface, from and to its ports
proc figures {channel tag} {
  foreach {name pattern} $::interfaces {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    foreach {check side} {setup max hold min} {
      foreach {direction ports key} [list in $inputs -from out $outputs -to] {
        if {![llength $ports]} {
          continue
        }
        set path [lindex [find_timing_paths $key $ports -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path ne ""} {
          puts $channel [list $tag $name $direction $check [get_property $path slack]]
        }
      }
    }
  }
}

proc ports_of_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "module baffin_jnd " $text]
  set end [string first endmodule $text $start]
  if {$start < 0 || $end < 0} {
    error "no module baffin_jnd in $path"
  }
  return [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} [string range $text $start $end]]
}

# The outside registers of the port budgets are clocked at the mean arrival of the block's
# registers, so the budgets of the one-instance top count from the early and late arrival of the
# reference register that the block's constraints chose.
proc shifted_budget {command args} {
  set at [lsearch -regexp $args {^-(min|max)$}]
  if {$at < 0} {
    error "$command without -min or -max: $args"
  }
  set side [string range [lindex $args $at] 1 end]
  set budget [lindex $args $at+1]
  set reference $::reference($side)
  set value [expr {$command eq "set_input_delay" ? $budget + $reference : $budget - $reference}]
  $command {*}[lreplace $args $at+1 $at+1 $value]
}

switch [expr {[info exists ::env(PART)] ? $::env(PART) : ""}] {
  names {
    read_netlist slow
    puts $marker
    set ::clock_tree_built 1
    read_sdc -mode func $views/baffin_jnd_func.sdc
    read_sdc -mode shift $views/baffin_jnd_shift.sdc
    exit 0
  }
  flat {
    set corner $::env(CORNER)
    read_netlist $corner
    puts $marker
    read_spef $views/baffin_jnd.spef
    set ::clock_tree_built 1
    read_sdc $views/baffin_jnd_func.sdc
    set_operating_conditions -analysis_type on_chip_variation
    set out [open $work/flat_$corner.txt w]
    lassign [at_mean_arrival clk] - - - reference_pin
    foreach tag {derated nominal} {
      if {$tag eq "nominal"} {
        unset_timing_derate
      }
      puts $out [list $tag reference clk max [get_property $reference_pin arrival_max_rise]]
      puts $out [list $tag reference clk min [get_property $reference_pin arrival_min_rise]]
      figures $out $tag
    }
    close $out
    exit 0
  }
  top {
    set corner $::env(CORNER)
    foreach library [libraries $corner] {
      read_liberty $library
    }
    read_liberty $views/baffin_jnd_$corner.lib
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $views/baffin_jnd.lef] {
      read_lef $lef
    }
    set names {}
    set declarations {}
    foreach {line direction range name} [ports_of_netlist $views/baffin_jnd.v] {
      lappend names $name
      lappend declarations "  $direction $range $name;"
    }
    set top [open $work/top_$corner.v w]
    puts $top "module views_top ([join $names {, }]);"
    puts $top [join $declarations \n]
    puts $top "  baffin_jnd u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $top endmodule
    close $top
    read_verilog $work/top_$corner.v
    link_design views_top
    puts $marker

    set handle [open $work/flat_$corner.txt]
    set flat [split [string trim [read $handle]] \n]
    close $handle
    proc take_reference {flat tag} {
      foreach line $flat {
        if {[lindex $line 0] eq $tag && [lindex $line 1] eq "reference"} {
          set ::reference([lindex $line 3]) [lindex $line 4]
        }
      }
    }

    # the block's own constraints, with the chip's clock tree in place of the helper that finds
    # the block's reference register
    take_reference $flat derated
    set ::clock_tree_built 1
    set budgets {}
    set handle [open $views/baffin_jnd_func.sdc]
    set command ""
    foreach line [split [read $handle] \n] {
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      set command [string trim $command]
      if {[regexp {^set outside } $command]} {
        set outside {-clock clk}
      } elseif {[regexp {^set_(input|output)_delay } $command]} {
        lappend budgets $command
        eval shifted_budget $command
      } elseif {$command ne "" && ![string match "#*" $command] && ![string match "source *" $command]} {
        eval $command
      }
      set command ""
    }
    close $handle
    set_operating_conditions -analysis_type on_chip_variation
    set out [open $work/top_$corner.txt w]
    figures $out derated

    unset_timing_derate
    take_reference $flat nominal
    foreach command $budgets {
      eval shifted_budget $command
    }
    figures $out nominal
    close $out
    exit 0
  }
}

# Each part runs in a session of its own and fails on a warning or an error once the constraints
# are read, so that a name that matches nothing stops the check.
proc part {name log args} {
  global work marker
  set status [catch {exec env PART=$name {*}$args [info nameofexecutable] -no_init -no_splash -exit -threads 4 \
    [info script] > $work/$log 2>@1}]
  set handle [open $work/$log]
  set text [read $handle]
  close $handle
  set at [string first $marker $text]
  if {$status || $at < 0} {
    error "the $name session stopped, see $work/$log"
  }
  set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} [string range $text $at end]]
  if {[llength $complaints]} {
    error "the $name session complains, see $work/$log: [lindex $complaints 0]"
  }
}

proc read_figures {path} {
  set figures {}
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      error "unparsed line in $path: $line"
    }
    dict set figures [lrange $line 0 3] [lindex $line 4]
  }
  close $handle
  return $figures
}

if {[catch {
  foreach name {VIEWS_DIR VIEWS_WORK SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat baffin_jnd.v baffin_jnd.spef baffin_jnd_func.sdc baffin_jnd_shift.sdc [lmap corner $corners { string cat baffin_jnd_$corner.lib }]] {
    if {![file isfile $views/$file]} {
      error "$views/$file not found"
    }
  }
  file mkdir $work

  part names names.log
  set table [open $work/timing.txt w]
  puts $table [format "%-6s %-6s %-4s %-6s %10s %10s %8s %10s %10s %8s" corner ports dir check flat view diff flat_nom view_nom diff_nom]
  set faults {}
  foreach corner $corners {
    file delete $work/flat_$corner.txt $work/top_$corner.txt
    part flat flat_$corner.log CORNER=$corner
    part top top_$corner.log CORNER=$corner
    set flat [read_figures $work/flat_$corner.txt]
    set view [read_figures $work/top_$corner.txt]
    foreach key [dict keys $flat] {
      lassign $key tag name direction check
      if {$tag ne "derated" || $name eq "reference"} {
        continue
      }
      set nominal [list nominal $name $direction $check]
      foreach wanted [list $key $nominal] {
        if {![dict exists $view $wanted] || ![dict exists $flat $wanted]} {
          error "no figure for $wanted at $corner"
        }
      }
      set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
      set nominal_difference [expr {[dict get $view $nominal] - [dict get $flat $nominal]}]
      puts $table [format "%-6s %-6s %-4s %-6s %10.2f %10.2f %8.2f %10.2f %10.2f %8.2f" $corner $name $direction $check \
        [dict get $flat $key] [dict get $view $key] $difference [dict get $flat $nominal] [dict get $view $nominal] $nominal_difference]

      # The view's clock-to-output arcs are the latest arrival, so hold at the outputs reads
      # better in the view than flat by the spread of early and late arrival, and only a view
      # that reads worse fails.
      set spread [expr {$direction eq "out" && $check eq "hold"}]
      if {($spread && $nominal_difference < -$tolerance) || (!$spread && abs($nominal_difference) > $tolerance)} {
        lappend faults [format "%s %s %s %s differs by %.1f ps without derates" $corner $name $direction $check $nominal_difference]
      }
    }
  }
  close $table
  puts -nonewline [read [set handle [open $work/timing.txt]]]
  close $handle
  if {[llength $faults]} {
    error "[llength $faults] figures beyond $tolerance ps: [join [lrange $faults 0 4] {; }]"
  }
  puts "check_views: PASS, every interface within $tolerance ps of flat timing without derates (hold at the outputs at most $tolerance ps worse), both SDC views read on the netlist view without a warning"
} message]} {
  puts "check_views: FAIL, $message"
  exit 1
}
