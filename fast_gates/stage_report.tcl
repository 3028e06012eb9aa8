# difference stage and accumulator controls between each group's stage gate and its engine gates
# Setup is read at SS and hold at FF. The skew of an engine is the mean clock arrival of its
# registers less the mean arrival of its group's stage registers, at SS.
set setup_scene [expr {[info exists ::stage_setup_scene] ? $::stage_setup_scene : {}}]
set hold_scene [expr {[info exists ::stage_hold_scene] ? $::stage_hold_scene : {}}]

proc stage_mean {pins} {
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
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# registers of each group's stage and of each engine, by name
set stage_cells [dict create]
set engine_cells [dict create]
foreach cell [all_registers -cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^u_search/u_distribution/g_group\[([0-9]+)\]\.(operand|partial)_} $name -> group]} {
    dict lappend stage_cells $group $cell
  } elseif {[regexp {^u_search/g_engine\[([0-9]+)\]\.u_engine/(difference|partial_low|partial_high|sad)(\[|\$|$)} $name -> engine]} {
    dict lappend engine_cells $engine $cell
  }
}

set stage_worst_setup 1e30
set stage_worst_hold 1e30
set stage_skews {}
for {set group 0} {$group < 4} {incr group} {
  if {![dict exists $stage_cells $group]} {
    error "no stage register of group $group"
  }
  set launch [dict get $stage_cells $group]
  set stage_pins [get_pins -of_objects $launch -filter "name == CLK"]
  lassign [stage_mean $stage_pins] stage_arrival stage_low stage_high
  set line [format "group %d: stage %d registers at %.1f ps (%.1f to %.1f)," $group [llength $stage_pins] \
    $stage_arrival $stage_low $stage_high]
  for {set member 0} {$member < 4} {incr member} {
    set engine [expr {4 * $group + $member}]
    if {![dict exists $engine_cells $engine]} {
      error "no register of engine $engine"
    }
    set capture [dict get $engine_cells $engine]
    lassign [stage_mean [get_pins -of_objects $capture -filter "name == CLK"]] engine_arrival
    set skew [expr {$engine_arrival - $stage_arrival}]
    lappend stage_skews $skew
    set data [get_pins -of_objects $capture -filter "direction == input && name != CLK"]
    set setup [get_property [lindex [find_timing_paths -from $launch -to $data -path_delay max {*}$setup_scene] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $launch -to $data -path_delay min {*}$hold_scene] 0] slack]
    set stage_worst_setup [expr {min($stage_worst_setup, $setup)}]
    set stage_worst_hold [expr {min($stage_worst_hold, $hold)}]
    append line [format " engine %d %+.1f ps (setup %+.1f, hold %+.1f)" $engine $skew $setup $hold]
  }
  utl::info FLW 960 $line
}
utl::info FLW 961 [format "difference stage and accumulator controls: setup %+.1f ps, hold %+.1f ps, engine skew %+.1f to %+.1f ps" \
  $stage_worst_setup $stage_worst_hold [tcl::mathfunc::min {*}$stage_skews] [tcl::mathfunc::max {*}$stage_skews]]
