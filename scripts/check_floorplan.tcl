# usage: ODB=placed.odb CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
# Holds a floorplanned or placed database and the flow settings to the floorplan and scan rules.
# Any rule that fails, or any error on the way, ends the run with a non-zero status.

set failures 0
proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc near {a b {tolerance 0.1}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# flow settings
set names {CORE_AREA DIE_AREA SYNTH_CELL_AREA KEEPOUT_SIZE SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X}
set printed [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$::env(CONFIG) \
  {*}[lmap name $names { string cat print- $name }] 2>@1]
foreach line [split $printed \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    set setting($name) [string trim $value]
  }
}
foreach name $names {
  if {![info exists setting($name)] || $setting($name) eq ""} {
    error "flow setting $name is not set"
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::units}]
}

# outline and utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set spacers 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # fill and decap cells of a routed layout fill what is left, and are not counted
    incr spacers
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect [expr {[$core dy] / double([$core dx])}]
rule outline [near $aspect 1.5 0.01] [format "core %.2f x %.2f um, %.3f:1 tall" [um [$core dx]] [um [$core dy]] $aspect]
set starting [expr {($setting(SYNTH_CELL_AREA) + $macro_area) / $core_area}]
rule starting_utilization [near $starting 0.54 0.01] \
  [format "%.1f%% from %.0f um2 of synthesized cells and %.0f um2 of macros" [expr {100 * $starting}] $setting(SYNTH_CELL_AREA) $macro_area]
set placed [expr {($cell_area + $macro_area) / $core_area}]
rule utilization [expr {$placed <= 0.70}] [format "%.1f%% with taps, scan, buffers and macros, %d fill cells left out (at most 70%%)" [expr {100 * $placed}] $spacers]

# keep-out at the northeast corner of the die
set size [expr {round($setting(KEEPOUT_SIZE) * $units)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
proc inside_keepout {box} {
  lassign $::keepout x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box yMax] > $y1 && [$box xMin] < $x2 && [$box yMin] < $y2}]
}
proc wire_in_keepout {wire} {
  lassign $::keepout x1 y1 x2 y2
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2}} {
      set previous {}
    } elseif {$opcode in {4 5}} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lassign $previous px py
        if {max($x, $px) > $x1 && max($y, $py) > $y1 && min($x, $px) < $x2 && min($y, $py) < $y2} {
          return 1
        }
      } elseif {$x > $x1 && $y > $y1 && $x < $x2 && $y < $y2} {
        return 1
      }
      set previous [list $x $y]
    }
  }
  return 0
}
set intruders {}
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[inside_keepout $wire]} {
        lappend intruders "[$net getName] grid shape"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_in_keepout $wire]} {
    lappend intruders "[$net getName] wire"
  }
}
rule keepout_empty [expr {![llength $intruders]}] "[llength $intruders] objects in the [format %.0f $setting(KEEPOUT_SIZE)] um square [lrange $intruders 0 4]"
proc covers_keepout {box} {
  lassign $::keepout x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set blocked 1
  }
}
set layers {}
foreach obstruction [$block getObstructions] {
  if {[covers_keepout [$obstruction getBBox]]} {
    lappend layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $layers} {
    lappend missing $layer
  }
}
rule keepout_blockages [expr {$blocked && ![llength $missing]}] "hard placement blockage $blocked, routing blockage missing on {$missing}"

# pins: streams, scan, clock and reset west on M4, state in north on M5 west of the keep-out,
# results east on M4 below it
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch -glob $name {
    state_* {
      set ok [expr {$layer eq "M5" && [$box yMax] == [$die yMax] && [$box xMax] <= [lindex $keepout 0]}]
    }
    res_* {
      set ok [expr {$layer eq "M4" && [$box xMax] == [$die xMax] && [$box yMax] <= [lindex $keepout 1]}]
    }
    default {
      set ok [expr {$layer eq "M4" && [$box xMin] == [$die xMin]}]
    }
  }
  if {!$ok} {
    lappend misplaced "$name on $layer at [um [$box xMin]] [um [$box yMin]]"
  }
}
rule pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# macros: two bank columns facing the hub, the state macro on the south edge facing east
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}

set banks {}
set states {}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[inside_keepout $box]} {
    lappend problems "[$inst getName] in the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [list [$box xMin] [$box yMin] $inst] }
    fakeram7_2048x39 { lappend states $inst }
    default { lappend problems "unexpected macro [$inst getName]" }
  }
}
rule macros_legal [expr {![llength $problems]}] "[llength $macros] macros [lrange $problems 0 3]"

set columns [lsort -integer -unique [lmap bank $banks { lindex $bank 0 }]]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set layout_ok [expr {[llength $banks] == 8 && [llength $columns] == 2 && [llength $states] == 1}]
set detail "[llength $banks] banks in [llength $columns] columns, [llength $states] state macro"
set wrong {}
if {$layout_ok} {
  lassign $columns west_x east_x
  set bank_width [um [[[lindex $banks 0 2] getMaster] getWidth]]
  foreach {x orient side} [list $west_x MY east $east_x R0 west] {
    # stacked banks stand about one row apart, never abutted
    set column [lsort -integer -index 1 [lsearch -all -inline -index 0 $banks $x]]
    set top {}
    foreach bank $column {
      set inst [lindex $bank 2]
      set gap [expr {$top eq "" ? $row_step : [lindex $bank 1] - $top}]
      if {[llength $column] != 4 || [$inst getOrient] ne $orient || [pin_side $inst] ne $side
          || $gap <= 0 || $gap > 2 * $row_step} {
        lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst] gap [um $gap]"
      }
      set top [[$inst getBBox] yMax]
    }
  }
  set hub [expr {[um $east_x] - [um $west_x] - $bank_width}]
  set west_strip [expr {[um $west_x] - [um [$core xMin]]}]
  set stack_south [expr {[um [lindex [lsort -integer -index 1 $banks] 0 1]] - [um [$core yMin]]}]
  set stack_north [expr {[um [$core yMax]] - [um [[[lindex [lsort -integer -index 1 $banks] end 2] getBBox] yMax]]}]
  set state [lindex $states 0]
  set state_box [$state getBBox]
  set east_strip [expr {[um [$core xMax]] - [um [$state_box xMax]]}]
  if {[$state getOrient] ne "MY" || [pin_side $state] ne "east" || ![near [um [$state_box yMin]] [um [$core yMin]]]
      || [$state_box yMax] >= [lindex $keepout 1] || [$state_box xMin] <= $east_x} {
    lappend wrong "[$state getName] [$state getOrient] pins [pin_side $state]"
  }
  set layout_ok [expr {![llength $wrong] && [near $hub 18.0] && $west_strip >= 14 && $east_strip >= 14
    && $stack_south >= 14 && $stack_north >= 14}]
  set detail [format "%s; strips %.2f west, %.2f hub, %.2f east; stack %.2f from the south and %.2f from the north %s" \
    $detail $west_strip $hub $east_strip $stack_south $stack_north $wrong]
}
rule macro_columns $layout_ok $detail

# rows: every segment wide enough to get taps, and rows beside every macro side that faces a strip
set narrow {}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  if {[um [$box dx]] < 14.0} {
    lappend narrow "[$row getName] [format %.2f [um [$box dx]]] um"
  }
}
set halo [expr {round($setting(MACRO_ROWS_HALO_X) * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east} {
    set edge [expr {$side eq "west" ? [$box xMin] - $halo : [$box xMax] + $halo}]
    if {$edge <= [$core xMin] || $edge >= [$core xMax]} {
      continue
    }
    set missing 0
    dict for {y spans} $segments {
      if {$y < [$box yMin] || $y + $row_height > [$box yMax]} {
        continue
      }
      set found 0
      foreach span $spans {
        lassign $span x1 x2
        if {($side eq "west" && abs($x2 - $edge) < $halo) || ($side eq "east" && abs($x1 - $edge) < $halo)} {
          set found 1
        }
      }
      if {!$found} {
        incr missing
      }
    }
    set slots [expr {int(([$box yMax] - [$box yMin]) / $row_height)}]
    if {$missing > $slots / 10} {
      lappend bare "[$inst getName] $side"
    }
  }
}
rule row_width [expr {![llength $narrow] && ![llength $bare]}] \
  "[llength [$block getRows]] rows, [llength $narrow] narrower than 14 um [lrange $narrow 0 3]; [llength $bare] macro sides without rows [lrange $bare 0 3]"

# routing layers: signals on M1 to M7 only
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      lappend high [$net getName]
      break
    }
  }
}
rule routing_layers [expr {$setting(MIN_ROUTING_LAYER) eq "M2" && $setting(MAX_ROUTING_LAYER) eq "M7" && ![llength $high]}] \
  "signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), [llength $high] nets above M7"

# scan chains, once the flops are placed and stitched: each scan_in reaches its scan_out through
# a chain of scan flops, with buffers and delay cells allowed between them
set flops {}
set cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
if {$placed_cells < 0.9 * $cells} {
  puts "skip  scan_chains            the cells are not placed yet, so the chains are not stitched"
} else {
  set lengths {}
  set broken {}
  set visited 0
  for {set chain 0} {$chain < $setting(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set next [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [sinks [$port getNet]]}]
    set length 0
    while {[llength $next] == 1 && [lindex $next 0 0] eq "flop" && $length <= [llength $flops]} {
      set flop [lindex $next 0 1]
      incr length
      set next [sinks [[$flop findITerm QN] getNet]]
      set chain_sinks [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $next port] scan_out*]
      set next [expr {[llength $chain_sinks] ? $chain_sinks : $ports}]
    }
    if {[llength $next] != 1 || [lindex $next 0 1] ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain after $length flops"
    }
    lappend lengths $length
    incr visited $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  rule scan_chains [expr {![llength $broken] && $longest - $shortest <= 1 && $visited == [llength $flops]}] \
    "[llength $lengths] chains of $shortest to $longest, $visited of [llength $flops] scan flops [lrange $broken 0 3]"
}

if {$failures} {
  puts "$failures floorplan rules failed"
  exit 1
}
puts "every floorplan rule holds"
