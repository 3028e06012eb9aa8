# engine 5's difference registers moved from its gate to clk, a bad input for the unit gate check
source [file join [file dirname [info script]] .. scripts read_design.tcl]
set clock [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_search/g_engine\[5\]\.u_engine/difference\[} [string map {\\ ""} [$inst getName]]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
    incr moved
  }
}
if {$moved != 64} {
  error "$moved difference registers of engine 5 found, not 64"
}
write_db $::env(OUT)
