# usage: ODB=placed.odb OUT=folder [PAD=um] [PERIOD=ns] [BANK_POWER=mW] [STATE_POWER=mW] [BOUND=%]
#   openroad -exit -no_init scripts/early_ir.tcl
# Static IR drop of the grid at the planned full load, typical corner, before any activity is
# known. The loads and feed points are those of the specification, section Power grid.
if {[info exists ::env(BOUND)] && ![string is double -strict $::env(BOUND)]} {
  error "BOUND must be a percentage, not '$::env(BOUND)'"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
read_db $::env(ODB)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# Loads: each bank 2.9 mW, the state macro 0.6 mW, and 25 mW of cells spread evenly over the
# placed cells. The clock of 1 ms and no switching leave the cells' own Liberty power at leakage.
# A clock PERIOD other than 0.941 ns scales the cells and the banks' own 1.1 mW of Liberty power
# with the frequency. BANK_POWER and STATE_POWER replace sign-off's additions of 1.8 and 0.6 mW.
set scale [expr {[info exists ::env(PERIOD)] ? 0.941 / $::env(PERIOD) : 1.0}]
set bank_power [expr {1.1e-3 * $scale + ([info exists ::env(BANK_POWER)] ? $::env(BANK_POWER) * 1e-3 : 1.8e-3)}]
set state_power [expr {[info exists ::env(STATE_POWER)] ? $::env(STATE_POWER) * 1e-3 : 0.6e-3}]
create_clock -name clk -period 1e9 [get_ports clk]
set_power_activity -global -activity 0
set_power_activity -input -activity 0
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power $bank_power }
    fakeram7_2048x39 { set_pdnsim_inst_power -inst [$inst getName] -power $state_power }
    TAPCELL* - FILLER* - DECAP* {}
    default { lappend cells [$inst getName] }
  }
}
set cell_power [expr {25e-3 * $scale / [llength $cells]}]
foreach name $cells {
  set_pdnsim_inst_power -inst $name -power $cell_power
}
puts [format "loads: 8 banks at %.3g mW, state macro %.3g mW, %d cells at %.3f uW" \
  [expr {$bank_power * 1e3}] [expr {$state_power * 1e3}] [llength $cells] [expr {$cell_power * 1e6}]]

# Feed points: bumps at a 40 um pitch, VSS offset by 20 um in both directions, none outside the
# core or in the keep-out. Each bump feeds the straps of its net beneath its pad (16 um square).
set pad [expr {[info exists ::env(PAD)] ? $::env(PAD) : 16.0}]
set units [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] / $units - 24}]
set keepout_y [expr {[$die yMax] / $units - 24}]
set west [expr {[$core xMin] / $units}]
set south [expr {[$core yMin] / $units}]
set east [expr {[$core xMax] / $units}]
set north [expr {[$core yMax] / $units}]
set result {}
foreach {net x0 y0 volts} {VDD 16 20 0.7 VSS 36 40 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $::env(OUT)/$net.sources
  set file [open $sources w]
  set points 0
  for {set x [expr {$west + $x0}]} {$x < $east} {set x [expr {$x + 40}]} {
    for {set y [expr {$south + $y0}]} {$y < $north} {set y [expr {$y + 40}]} {
      if {$x >= $keepout_x && $y >= $keepout_y} {
        continue
      }
      puts $file "$x,$y,$pad,$volts"
      incr points
    }
  }
  close $file
  tee -variable report [list analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(OUT)/$net.voltage.csv]
  lappend result "$net $points feed points"
  regexp {Percentage drop\s*:\s*([0-9.]+) %} $report -> drop($net)
}
puts [join $result \n]

# bound on either rail
if {[info exists ::env(BOUND)]} {
  set failed 0
  foreach net {VDD VSS} {
    if {![info exists drop($net)]} {
      puts "early IR: no drop reported for $net"
      set failed 1
    } elseif {$drop($net) > $::env(BOUND)} {
      puts "early IR: $net drop $drop($net)% is over the bound of $::env(BOUND)%"
      set failed 1
    } else {
      puts "early IR: $net drop $drop($net)% is within the bound of $::env(BOUND)%"
    }
  }
  if {$failed} {
    exit 1
  }
}
