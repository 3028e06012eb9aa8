#!/bin/sh
# usage: scripts/check_abstract.tcl ABSTRACT.lef NETLIST.v KEEPOUT_UM \
exec tclsh "$0" "$@"

proc fail {message} {
  puts "check_abstract: FAIL, $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  set text [read $handle]
  close $handle
  return $text
}

if {[llength $argv] != 3} {
  fail "usage: scripts/check_abstract.tcl ABSTRACT.lef NETLIST.v KEEPOUT_UM"
}
lassign $argv lef_path netlist_path keepout_size
if {![string is double -strict $keepout_size] || $keepout_size <= 0} {
  fail "keep-out size '$keepout_size' is not a length in um"
}

# edge of each interface
set edges {
  clk west
  rst_n west
  cur_* west
  ref_* west
  scan_* west
  state_* north
  res_* east
}

# ports of the netlist
set netlist [read_text $netlist_path]
set start [string first "module baffin_jnd " $netlist]
set end [string first endmodule $netlist $start]
if {$start < 0 || $end < 0 || ![regexp {^module\s+baffin_jnd\s*\(([^;]*)\);} [string range $netlist $start $end] -> port_list]} {
  fail "no module baffin_jnd in $netlist_path"
}
set body [string range $netlist $start $end]
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $body] {
  if {$msb eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
set declared [llength [regexp -all -inline {\w+} $port_list]]
if {![llength $ports] || [llength [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]] != $declared} {
  fail "the port declarations of $netlist_path do not match its port list"
}

# abstract
# Each statement that OpenROAD's writer puts out stands on its own line. Any other line fails the
# check, so that nothing that bears on the keep-out or the pins is skipped unread.
set pins {}
set obstructions {}
set size {}
set section top
set line_number 0
foreach line [split [read_text $lef_path] \n] {
  incr line_number
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq ""} {
    continue
  }
  switch -regexp -matchvar word -- $line {
    {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA\w*)\s.*;$} {}
    {^(UNITS|END UNITS|END LIBRARY)$} {}
    {^MACRO (\S+)$} {
      if {[lindex $word 1] ne "baffin_jnd"} {
        fail "line $line_number: macro [lindex $word 1] is not baffin_jnd"
      }
    }
    {^SIZE (\S+) BY (\S+) ;$} {
      set size [lrange $word 1 2]
    }
    {^PIN (\S+)$} {
      set section pin
      set pin [lindex $word 1]
      dict set pins $pin {}
    }
    {^PORT$} {}
    {^OBS$} {
      set section obstruction
    }
    {^LAYER (\S+) ;$} {
      set layer [lindex $word 1]
    }
    {^RECT (\S+) (\S+) (\S+) (\S+) ;$} {
      set box [lrange $word 1 4]
      foreach value $box {
        if {![string is double -strict $value]} {
          fail "line $line_number: '$line' is no rectangle"
        }
      }
      switch $section {
        pin { dict lappend pins $pin [list $layer {*}$box] }
        obstruction { lappend obstructions [list $layer {*}$box] }
        default { fail "line $line_number: rectangle outside a pin or the obstructions" }
      }
    }
    {^END(\s+\S+)?$} {}
    default {
      fail "line $line_number: unparsed statement '$line'"
    }
  }
}
if {[llength $size] != 2} {
  fail "no SIZE in $lef_path"
}
lassign $size width height
set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
set tolerance 0.0005

proc inside_keepout {box} {
  lassign $::keepout kx1 ky1 kx2 ky2
  lassign $box x1 y1 x2 y2
  expr {$x2 > $kx1 + $::tolerance && $y2 > $ky1 + $::tolerance && $x1 < $kx2 - $::tolerance && $y1 < $ky2 - $::tolerance}
}

proc on_edge {box edge} {
  lassign $box x1 y1 x2 y2
  switch $edge {
    west { expr {abs($x1) <= $::tolerance} }
    east { expr {abs($x2 - $::width) <= $::tolerance} }
    north { expr {abs($y2 - $::height) <= $::tolerance} }
  }
}

set failures {}

# keep-out square
foreach shape $obstructions {
  if {[inside_keepout [lrange $shape 1 4]]} {
    lappend failures "obstruction on [lindex $shape 0] at [lrange $shape 1 4] reaches into the keep-out"
  }
}
dict for {pin shapes} $pins {
  foreach shape $shapes {
    if {[inside_keepout [lrange $shape 1 4]]} {
      lappend failures "pin $pin on [lindex $shape 0] at [lrange $shape 1 4] reaches into the keep-out"
    }
  }
}

# ports and edges
foreach port $ports {
  if {![dict exists $pins $port] || ![llength [dict get $pins $port]]} {
    lappend failures "port $port has no pin in the abstract"
    continue
  }
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $port]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend failures "port $port belongs to no interface"
    continue
  }
  foreach shape [dict get $pins $port] {
    if {![on_edge [lrange $shape 1 4] $edge]} {
      lappend failures "pin $port at [lrange $shape 1 4] is not on the $edge edge"
    }
  }
}
dict for {pin shapes} $pins {
  if {$pin ni $ports && $pin ni {VDD VSS}} {
    lappend failures "pin $pin is no port of the netlist"
  }
}

set summary [format "%d pins, %d obstruction rectangles, keep-out x %.3f to %.3f, y %.3f to %.3f um" [dict size $pins] [llength $obstructions] {*}[lmap index {0 2 1 3} { lindex $keepout $index }]]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  fail "[llength $failures] faults, $summary"
}
puts "check_abstract: PASS, $summary"
