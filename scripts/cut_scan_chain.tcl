#!/usr/bin/env tclsh

proc fail {message} {
  puts "cut-scan-chain: $message"
  exit 1
}

if {[llength $argv] != 4} { fail "usage: cut_scan_chain.tcl NETLIST CHAINS CHAIN OUT" }
lassign $argv netlist chain_list chain out
foreach path [list $netlist $chain_list] {
  if {![file isfile $path]} { fail "missing input $path" }
}

set members {}
set channel [open $chain_list]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 3} { fail "unparsed line in $chain_list: $line" }
  lassign $line index position name
  if {$index == $chain} { lappend members $name }
}
close $channel
if {[llength $members] < 3} { fail "chain $chain has [llength $members] flops" }
# the flop halfway along the chain takes its scan input from a constant
set victim [lindex $members [expr {[llength $members] / 2}]]

set input [open $netlist]
set output [open $out w]
set inside 0
set cut 0
while {[gets $input line] >= 0} {
  if {!$cut && [string first "\\$victim " $line] >= 0} { set inside 1 }
  if {$inside && [regsub {\.SI\([^)]*\)} $line {.SI(1'b0)} line]} {
    set inside 0
    set cut 1
  }
  puts $output $line
}
close $input
close $output
if {!$cut} { fail "no scan input of $victim found in $netlist" }
puts "cut-scan-chain: chain $chain, $victim takes its scan input from 1'b0 in $out"
