#!/usr/bin/env tclsh

proc fail {message} {
  puts "check-vt: $message"
  exit 1
}

if {![llength $argv]} { fail "usage: check_vt.tcl NETLIST \[LIMIT_PCT\]" }
lassign $argv netlist limit
if {$limit eq ""} { set limit 28.0 }
if {![file isfile $netlist]} { fail "missing netlist $netlist" }

set channel [open $netlist]
set state top
set line_number 0
set modules 0
set spares 0
array set count {}
while {[gets $channel line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string match //* $text]} continue
  switch $state {
    header {
      if {[regexp {\);$} $text]} { set state top }
      continue
    }
    instance {
      if {![regexp {^\.[A-Za-z_][A-Za-z0-9_]*\s*\(} $text] && ![regexp {^(\\\S+|[A-Za-z0-9_'$\[\]:]+)\s*(,|\})} $text]} {
        fail "$netlist:$line_number: unparsed line in an instance: $text"
      }
      incr depth [expr {[regexp -all {\(} $text] - [regexp -all {\)} $text]}]
      if {$depth <= 0} {
        if {![regexp {;$} $text]} { fail "$netlist:$line_number: an instance ends without ';': $text" }
        set state top
      }
      continue
    }
  }
  if {[regexp {^module\s+(\S+)\s*\(} $text]} {
    incr modules
    set state [expr {[regexp {\);$} $text] ? "top" : "header"}]
  } elseif {[regexp {^(input|output|inout|wire)\s.*;$} $text] || [regexp {^assign\s.*;$} $text] || $text eq "endmodule"} {
    continue
  } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text -> cell name]} {
    incr count($cell)
    if {[regexp {^spare_[0-9]{3}_} $name]} { incr spares }
    set depth [expr {[regexp -all {\(} $text] - [regexp -all {\)} $text]}]
    if {$depth > 0} {
      set state instance
    } elseif {![regexp {;$} $text]} {
      fail "$netlist:$line_number: unparsed instance: $text"
    }
  } else {
    fail "$netlist:$line_number: unparsed line: $text"
  }
}
close $channel
if {$state ne "top"} { fail "$netlist ends inside a statement" }
if {$modules != 1} { fail "$netlist holds $modules modules, not one flat level" }

# physical-only cells (taps, fill, decap) are left out of the count
set flavours [dict create R 0 L 0 SL 0]
set macros 0
set physical 0
foreach cell [array names count] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical $count($cell)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr flavours $flavour $count($cell)
  } elseif {[string match fakeram* $cell]} {
    incr macros $count($cell)
  } else {
    fail "$netlist: cell $cell is neither a kit cell nor a macro"
  }
}
set instances [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] + $macros}]
if {$instances == 0} { fail "$netlist holds no instance" }
set share [expr {100.0 * [dict get $flavours SL] / $instances}]

puts [format "%-10s %8s" vt instances]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "%-10s %8d" $label [dict get $flavours $flavour]]
}
puts [format "%-10s %8d" macros $macros]
puts [format "%-10s %8d" total $instances]
puts "left out: $physical tap, fill and decap cells"

# spare cells leak like any other and an eco may use them, so they stay in the counts
puts "spare cells: $spares, counted with the rest"
puts [format "slvt_share_pct %.2f (limit %.0f)" $share $limit]
if {$share > $limit} {
  puts [format "MISS slvt_share %.2f%%" $share]
  exit 1
}
