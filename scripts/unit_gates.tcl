#!/bin/sh
# usage: scripts/unit_gates.tcl NETLIST.v|DATABASE.odb \
DESIGN="$1" timeout 600 openroad -exit -no_init -no_splash -threads 3 "$0"; status=$?; [ $status -le 1 ] || echo "unit_gates: FAIL, openroad ended with status $status"; exit $status

# Each SAD engine, the aligner and the masking filter must have a clock gate of its own. An engine
# is the difference, adder-tree and accumulator registers of its instance, wherever its operand
# register sits, and the aligner and the filter are every register of their instances. An engine
# has 98 registers and none on clk. The aligner's gate enable and the filter's enables and
# sequence counters see every edge, so at most 1 and 18 of their registers may be on clk.
set engines 16
set engine_registers 98
set free_limit {aligner 1 "masking filter" 18}

if {[catch {
  source [file dirname [info script]]/read_design.tcl

  proc unit_of {name} {
    if {[regexp {^u_search/g_engine\[([0-9]+)\]\.u_engine/(difference|partial_low|partial_high|sad)(\[|\$|$)} $name -> engine]} {
      return "engine $engine"
    }
    if {[string match u_search/u_aligner/* $name]} {
      return aligner
    }
    if {[string match u_masking_filter/* $name]} {
      return "masking filter"
    }
    return ""
  }

  # clock source of every flop, through the buffers and inverters of the tree
  set gate_units [dict create]
  set unit_gates [dict create]
  set unit_flops [dict create]
  set free [dict create]
  set example [dict create]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $cell]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set unit [unit_of $name]
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      error "$name ($cell) has no CLK pin"
    }
    set source ""
    while {[set net [$pin getNet]] ne "NULL"} {
      if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] clk] >= 0} {
        set source clk
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_cell [[$driver getInst] getMaster]
      if {[regexp {^ICG} [$driver_cell getName]] && [[$driver getMTerm] getName] eq "GCLK"} {
        set source [string map {\\ ""} [[$driver getInst] getName]]
        break
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} [$driver_cell getName]]} {
        break
      }
      set pin [[$driver getInst] findITerm A]
    }
    if {$unit eq ""} {
      continue
    }
    dict incr unit_flops $unit
    if {$source eq ""} {
      error "$name of the $unit has a clock from neither clk nor a clock gate"
    }
    if {$source eq "clk"} {
      dict lappend free $unit $name
      continue
    }
    if {![dict exists $gate_units $source] || [lsearch -exact [dict get $gate_units $source] $unit] < 0} {
      dict lappend gate_units $source $unit
      dict set example $source $unit $name
    }
    if {![dict exists $unit_gates $unit] || [lsearch -exact [dict get $unit_gates $unit] $source] < 0} {
      dict lappend unit_gates $unit $source
    }
  }

  # flops of every unit found
  set units {aligner "masking filter"}
  for {set engine 0} {$engine < $engines} {incr engine} {
    lappend units "engine $engine"
  }
  foreach unit $units {
    if {![dict exists $unit_flops $unit]} {
      error "no register of the $unit found in $design"
    }
  }

  # a unit passes with a gate of its own and no gate shared with another unit
  set misses {}
  foreach unit $units {
    set gates [expr {[dict exists $unit_gates $unit] ? [dict get $unit_gates $unit] : {}}]
    set free_count [expr {[dict exists $free $unit] ? [llength [dict get $free $unit]] : 0}]
    set shared 0
    foreach gate $gates {
      set others [lsearch -all -inline -exact -not [dict get $gate_units $gate] $unit]
      if {[llength $others]} {
        incr shared
        lappend misses [format "%s: %s shares %s with %s" $unit [dict get $example $gate $unit] $gate [join [lsort -dictionary $others] ", "]]
      }
    }
    if {![llength $gates]} {
      lappend misses "$unit: no clock gate"
    }
    if {[string match engine* $unit]} {
      if {[dict get $unit_flops $unit] != $engine_registers} {
        lappend misses "$unit: [dict get $unit_flops $unit] registers, not $engine_registers"
      }
      if {$free_count} {
        lappend misses "$unit: $free_count registers on clk"
      }
    } elseif {$free_count > [dict get $free_limit $unit]} {
      lappend misses "$unit: $free_count registers on clk, more than [dict get $free_limit $unit]"
    }
    puts [format "  %-16s %4d registers, %d behind %d gates (%s), %d on clk" $unit [dict get $unit_flops $unit] \
      [expr {[dict get $unit_flops $unit] - $free_count}] [llength $gates] [join $gates " "] $free_count]
  }

  # registers of the units on the free clock, by name
  foreach unit $units {
    if {[dict exists $free $unit]} {
      puts "  on clk in the $unit: [join [lsort [dict get $free $unit]] " "]"
    }
  }

  if {[llength $misses]} {
    foreach miss $misses {
      puts "  $miss"
    }
    set failing [lsort -unique [lmap miss $misses { lindex [split $miss :] 0 }]]
    puts "unit_gates: FAIL, [llength $failing] of [llength $units] units without clock gates of their own"
    exit 1
  }
  puts "unit_gates: PASS, each of [llength $units] units (16 engines, the aligner and the masking filter) has clock gates of its own"
} message]} {
  puts "unit_gates: FAIL, $message"
  exit 1
}
