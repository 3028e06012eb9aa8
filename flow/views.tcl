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
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# port slews
# The chip drives the ports with its own cells, whose delay must not be in the model: the driving
# cell on clk alone put 31 to 34 ps into every arc of the SS view in views-1. Each input keeps the
# slew that BUFx4_ASAP7_75t_R gives it, since a port without one is timed with a step, which made
# the SS clock tree 14 ps faster. OpenSTA has no command that removes a driving cell, so the
# constraints' cells are cleared through the command behind set_driving_cell.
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
utl::info FLW 961 [format "clk slew %.1f to %.1f ps rising, %.1f to %.1f ps falling" $slew(clk,min,rise) $slew(clk,max,rise) $slew(clk,min,fall) $slew(clk,max,fall)]

write_timing_model -library_name baffin_jnd_$view_corner -cell_name baffin_jnd $views/baffin_jnd_$view_corner.lib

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
