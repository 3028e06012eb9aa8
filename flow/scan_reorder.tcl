# Scan chains in clock tree order. The chains were stitched by placement before the tree existed,
# so that most hops ran between registers on different leaf nets, and in run signoff-3 the median
# scan hop that got hold buffers saw its capture clock 23 ps after its launch clock at FF. Each
# chain keeps its registers, and its leaf nets follow in the order that the chain first meets
# them, each leaf's registers together in their old order. Only the hops between leaves keep a
# skew.
set block [ord::get_db_block]

proc next_stops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chains $::env(SCAN_CHAINS)
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[$block findInst scan_in_buffer_$chain] findITerm Y]
  set scan_out [[$block findInst scan_out_buffer_$chain] findITerm A]

  # the chain as stitched
  set flops {}
  set stops [next_stops [$scan_in getNet]]
  while {1} {
    if {[llength $stops] != 1} {
      utl::error FLW 951 "chain $chain branches or breaks after [llength $flops] flops"
    }
    set inst [lindex $stops 0]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      break
    }
    lappend flops $inst
    set stops [next_stops [[$inst findITerm QN] getNet]]
  }

  # leaf nets in the order the chain meets them
  set leaves {}
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $leaves]]
  incr hops_after [dict size $leaves]

  # restitch
  set net [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_out disconnect
  $scan_out connect $net
}

# Buffers whose loads were all scan inputs are left without a load. The tree's dummy loads have
# no output net and stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
utl::info FLW 952 "scan chains restitched by leaf net: $hops_before changes of leaf before, $hops_after after; $removed unloaded buffers removed"
