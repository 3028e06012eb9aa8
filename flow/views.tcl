source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set view_corner $::env(CORNERS)

# one corner a session, so that each view keeps its own clock-to-output
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef
read_sdc $results/6_final.sdc
set_case_analysis 0 [get_ports scan_en]
# write_timing_model moves the outputs' loads aside, but once the session has timed the block with
# them (as it does below, to find the clock's arrival), its clock-to-output tables kept the
# constraints' 10 fF, about 28 ps at SS, and so did the session's own arrivals after a later
# set_load 0; the view check caught it (output setup 28.5 ps worse than flat, views-5). The loads
# are taken off before any timing.
set_load -pin_load 0 [all_outputs]
set_load -wire_load 0 [all_outputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# port slews
# The chip drives the ports with its own cells, whose delay must not be in the model: the driving
# cell on clk alone put 31 to 34 ps into every arc of the SS view in views-1.
#
# Data inputs keep the slew that BUFx4_ASAP7_75t_R gives them, as an input transition, since a
# port without one is timed with a step.
#
# The clock keeps the constraints' driving cell, so that the tree is timed from the waveform that
# a cell gives it through the block's own net, as in flat timing, and the cell's delay is taken out
# of the written model afterwards (below). An input transition on clk in place of the cell, as in
# views-1 to views-4, is an ideal ramp: OpenSTA delays it about 3 ps at the pin and degrades it
# along the net (at SS, 60.95 ps at the pin and 70.12 ps at the tree's first buffer, against
# 61.73 ps there from the cell), which made the SS view's clock 4.66 ps later than flat timing and
# its input setup arcs as much optimistic (run views-5).
#
# OpenSTA has no command that removes a driving cell, so the constraints' cells are cleared
# through the command behind set_driving_cell.
set inputs [get_ports [all_inputs]]
foreach port $inputs {
  foreach side {min max} {
    foreach edge {rise fall} {
      set slew([get_full_name $port],$side,$edge) [get_property $port slew_${side}_$edge]
    }
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
  foreach side {min max} {
    foreach edge {rise fall} {
      set_input_transition -$side -$edge $slew($name,$side,$edge) $port
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {abs([get_property $port slew_${side}_$edge] - $slew($name,$side,$edge)) > 0.01} {
        utl::error FLW 960 "$name keeps no slew of its own once its driving cell is cleared"
      }
    }
  }
}
utl::info FLW 961 [format "clk slew at the pin from the driving cell %.1f to %.1f ps rising, %.1f to %.1f ps falling" $slew(clk,min,rise) $slew(clk,max,rise) $slew(clk,min,fall) $slew(clk,max,fall)]

# The clock's arrival at the first load of the clk net, without derates (write_timing_model
# writes the model without them): the driving cell's delay and the few um of net up to the tree's
# first buffer. OpenSTA puts the driving cell's delay on the net's edges, so the pin itself reads
# 0. The net's other loads keep their extra wire delay in the model.
unset_timing_derate
set clock [get_clocks clk]
set clock_loads [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]
if {![llength $clock_loads]} {
  utl::error FLW 963 "the clk net has no loads"
}
set edge_time(rise) 0.0
set edge_time(fall) [expr {[get_property $clock period] / 2.0}]
report_worst_slack -max > /dev/null
set first_load ""
foreach load $clock_loads {
  if {$first_load eq "" || [get_property $load arrival_min_rise] < [get_property $first_load arrival_min_rise]} {
    set first_load $load
  }
}
foreach edge {rise fall} {
  set pin_delay(early,$edge) [expr {[get_property $first_load arrival_min_$edge] - $edge_time($edge)}]
  set pin_delay(late,$edge) [expr {[get_property $first_load arrival_max_$edge] - $edge_time($edge)}]
  foreach side {early late} {
    if {$pin_delay($side,$edge) <= 0.0 || $pin_delay($side,$edge) > 100.0} {
      utl::error FLW 964 [format "clk arrives at %s %.2f ps after its %s edge, not a cell's delay" [get_full_name $first_load] $pin_delay($side,$edge) $edge]
    }
  }
}
utl::info FLW 965 [format "clk arrival at %s, the first of the %d loads of its net: early %.2f / %.2f ps, late %.2f / %.2f ps (rise / fall), taken out of the model" \
  [get_full_name $first_load] [llength $clock_loads] $pin_delay(early,rise) $pin_delay(early,fall) $pin_delay(late,rise) $pin_delay(late,fall)]

set written $work/baffin_jnd_${view_corner}_from_cell.lib
write_timing_model -library_name baffin_jnd_$view_corner -cell_name baffin_jnd $written

# The written model counts every clk arc from the driving cell's input. Each clk arc is moved by
# the cell's delay, so that it counts from the clk pin: a setup check is met against the early
# clock and a hold check against the late one, clock-to-output and the latest clock tree path
# start from the late clock, the earliest clock tree path from the early one. Any other kind of
# clk arc stops the step.
proc shifted_values {line shift} {
  if {![regexp {^(\s*values\s*\(\s*)(.*?)(\s*\)\s*;\s*)$} $line -> head body tail]} {
    utl::error FLW 966 "values of a shifted table span more than one line: $line"
  }
  set rows {}
  foreach {- row} [regexp -all -inline {"([^"]*)"} $body] {
    set numbers {}
    foreach number [split $row ,] {
      set number [string trim $number]
      if {![string is double -strict $number]} {
        utl::error FLW 967 "unparsed value in a shifted table: $line"
      }
      lappend numbers [format %.5f [expr {$number + $shift}]]
    }
    lappend rows "\"[join $numbers {,}]\""
  }
  if {![llength $rows]} {
    utl::error FLW 967 "unparsed value in a shifted table: $line"
  }
  return "$head[join $rows {, }]$tail"
}

set handle [open $written]
set lines [split [read $handle] \n]
close $handle
if {![llength [lsearch -all -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}]]} {
  utl::error FLW 968 "the written model's time unit is not 1ps"
}
set out {}
set pin ""
set related ""
set type ""
set table ""
set shifted 0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
  } elseif {[regexp {^\s*values\s*\(} $line]} {
    set shift ""
    if {$related eq "clk"} {
      switch -- $type {
        setup_rising { set shift $pin_delay(early,rise) }
        hold_rising { set shift [expr {-$pin_delay(late,rise)}] }
        rising_edge {
          if {$table in {cell_rise cell_fall}} {
            set shift [expr {-$pin_delay(late,rise)}]
          } else {
            set shift none
          }
        }
        default { utl::error FLW 969 "clk arc of type '$type' at pin $pin has no rule for the shift" }
      }
    } elseif {$pin eq "clk" && $type in {min_clock_tree_path max_clock_tree_path}} {
      set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
      switch -- $table {
        cell_rise { set shift [expr {-$pin_delay($side,rise)}] }
        cell_fall { set shift [expr {-$pin_delay($side,fall)}] }
        default { utl::error FLW 969 "clock tree path table '$table' has no rule for the shift" }
      }
    } elseif {$pin eq "clk"} {
      utl::error FLW 969 "timing of type '$type' at pin clk has no rule for the shift"
    }
    if {$shift ne "" && $shift ne "none"} {
      set line [shifted_values $line $shift]
      incr shifted
    }
  }
  lappend out $line
}
if {!$shifted} {
  utl::error FLW 970 "no clk arc found in the written model"
}
set handle [open $views/baffin_jnd_$view_corner.lib w]
puts $handle [format "/* Written by write_timing_model in flow/views.tcl, then every clk arc moved by the driving\n   cell's delay up to %s (early %.3f / %.3f ps, late %.3f / %.3f ps, rise / fall)\n   so that it counts from the clk pin. Generated: do not edit. */" [get_full_name $first_load] $pin_delay(early,rise) $pin_delay(early,fall) $pin_delay(late,rise) $pin_delay(late,fall)]
puts -nonewline $handle [join $out \n]
close $handle
utl::info FLW 971 "$shifted clk tables moved to count from the clk pin"

# abstract, once
# -bloat_occupied_layers covers each layer with one obstruction over the whole die. The monitor
# square at the northeast corner is cut out of every obstruction, so that the chip can place the
# monitor there and route to it.
proc outside_keepout {x1 y1 x2 y2} {
  global keepout_x keepout_y
  if {$x2 <= $keepout_x || $y2 <= $keepout_y} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$x1 < $keepout_x} {
    lappend pieces [list $x1 $y1 $keepout_x $y2]
  }
  if {$y1 < $keepout_y} {
    lappend pieces [list [expr {$x1 < $keepout_x ? $keepout_x : $x1}] $y1 $x2 $keepout_y]
  }
  return $pieces
}

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/baffin_jnd_bloated.lef

  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set keepout_x [format %.3f [expr {[$die xMax] / $units - $::env(KEEPOUT_SIZE)}]]
  set keepout_y [format %.3f [expr {[$die yMax] / $units - $::env(KEEPOUT_SIZE)}]]

  set bloated [open $work/baffin_jnd_bloated.lef]
  set abstract [open $views/baffin_jnd.lef w]
  set in_obstruction 0
  foreach line [split [string trimright [read $bloated] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      foreach piece [outside_keepout $x1 $y1 $x2 $y2] {
        puts $abstract "${indent}RECT  [join $piece { }] ;"
      }
      continue
    } elseif {$in_obstruction && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      utl::error FLW 962 "unexpected line in the abstract's obstructions: $line"
    }
    puts $abstract $line
  }
  close $bloated
  close $abstract
}
