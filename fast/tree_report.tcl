# clock arrival of the port registers against the mean of every register, at SS
# Sign-off holds the registers on port paths within 5% of the period of the mean arrival
# (41.7 ps at 833 ps), and the tree step aims at 35 ps. The figure is printed, not enforced:
# with the placement's wire estimate it read 121 ps on the release 1.0 tree, where sign-off
# measured 34 ps on the routed block.
set port_aim 35.0
set port_bound [expr {0.05 * [get_property [get_clocks clk] period]}]

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# registers that a port reaches or that reach a port, scan ends included
set port_cells {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
  lappend port_cells [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  lappend port_cells [get_full_name $cell]
}
set worst 0.0
set worst_cell ""
set outside_aim 0
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $arrivals $cell]} {
    continue
  }
  set offset [expr {[dict get $arrivals $cell] - $mean}]
  if {abs($offset) > $port_aim} {
    incr outside_aim
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_cell $cell
  }
}
utl::info FLW 946 [format "%d port registers, mean arrival of %d registers %.1f ps, worst offset %+.1f ps at %s, %d beyond %.0f ps, bound %.1f ps" \
  [llength [lsort -unique $port_cells]] [dict size $arrivals] $mean $worst $worst_cell $outside_aim $port_aim $port_bound]

# macro leads over the registers that drive each macro, at SS
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set drivers {}
  foreach cell [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend drivers [get_property $clock_pin arrival_max_rise]
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
  set macro_arrival [get_property [get_pins [get_full_name $macro]/clk] arrival_max_rise]
  utl::info FLW 947 [format "%s lead %.1f ps over %d driving registers" [get_full_name $macro] \
    [expr {$register_arrival - $macro_arrival}] [llength $drivers]]
}
