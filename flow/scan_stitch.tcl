set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_root.tcl

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# scan flops by clock domain
array unset domain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port reaches [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set gate [clock_root [$inst findITerm CLK] 1]
  lappend domain($root) [list $inst $x $y [string map {\\ {}} [$inst getName]] $gate]
}

# chains divided by domain size, at least one for each domain
set chains $::env(SCAN_CHAINS)
set total 0
foreach root [array names domain] { incr total [llength $domain($root)] }
set roots [lsort -command {apply {{a b} {
  expr {[llength $::domain($b)] - [llength $::domain($a)]}
}}} [array names domain]]
set assigned 0
foreach root $roots {
  set count($root) [expr {max(1, round(double($chains) * [llength $domain($root)] / $total))}]
  incr assigned $count($root)
}
set largest [lindex $roots 0]
incr count($largest) [expr {$chains - $assigned}]
if {$count($largest) < 1} {
  error "[llength $roots] clock domains need more than $chains scan chains"
}

# each chain takes a vertical strip of its domain, up the west half and down the east half in
# bands of eight rows, so that both of its ends lie at the south edge near the scan pins
set band [expr {round(2.16 * $dbu)}]
set ordered {}
foreach root $roots {
  set flops [lsort -integer -index 1 $domain($root)]
  set size [llength $flops]
  for {set strip 0} {$strip < $count($root)} {incr strip} {
    set part [lrange $flops [expr {$strip * $size / $count($root)}] [expr {($strip + 1) * $size / $count($root) - 1}]]
    set half [expr {[llength $part] / 2}]
    set chain {}
    foreach side {up down} members [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] {
      set keyed {}
      foreach flop $members {
        set row [expr {[lindex $flop 2] / $band}]
        set across [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
        lappend keyed [list $row $across $flop]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 [expr {$side eq "up" ? "-increasing" : "-decreasing"}] $keyed]
      foreach item $keyed { lappend chain [lindex $item 2] }
    }

    # the flops of one clock gate follow each other, with the gates in the mean order of their flops along
    # the strip, because a link between the trees of two gates meets the derates of both branches at hold
    # and most such links took a hold buffer
    set by_gate [dict create]
    set places [dict create]
    set position 0
    foreach flop $chain {
      dict lappend by_gate [lindex $flop 4] $flop
      dict lappend places [lindex $flop 4] [incr position]
    }
    set gates {}
    set first_gate [lindex $chain 0 4]
    set last_gate [lindex $chain end 4]
    dict for {gate numbers} $places {
      set mean [expr {double([tcl::mathop::+ {*}$numbers]) / [llength $numbers]}]

      # the gates of the first and last flops keep the ends of the chain near the scan pins
      if {$first_gate ne $last_gate} {
        if {$gate eq $first_gate} { set mean 0 }
        if {$gate eq $last_gate} { set mean [expr {$position + 1}] }
      }
      lappend gates [list $mean $gate]
    }
    set chain {}
    foreach entry [lsort -real -index 0 $gates] {
      lappend chain {*}[dict get $by_gate [lindex $entry 1]]
    }

    # no chain ends on a synchronizer flop, nor on a spare one, since a spare stays as placed and sized and could
    # not drive the way to the scan_out pin
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && ([regexp $::env(SCAN_SYNC_PATTERN) [lindex $chain $last 3]] ||
                          [string match spare_* [lindex $chain $last 3]])} { incr last -1 }
    if {$last < 0} {
      error "a scan chain of $root holds synchronizer and spare flops only"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set middle 0
    foreach flop $chain { incr middle [lindex $flop 1] }
    lappend ordered [list [expr {$middle / [llength $chain]}] $root $chain]
  }
}

# each domain takes the next indices, the largest first, so the pix_clk chains come first; within a
# domain the chains go to its scan ports in the order of the pins along the south edge
set pairs {}
set first 0
foreach root $roots {
  set pins {}
  for {set index $first} {$index < $first + $count($root)} {incr index} {
    lappend pins [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  set strips [lsearch -all -inline -index 1 -exact $ordered $root]
  foreach entry [lsort -integer -index 0 $strips] pin [lsort -integer -index 1 $pins] {
    lappend pairs [list [lindex $pin 0] {*}[lrange $entry 1 2]]
  }
  incr first $count($root)
}

set stale {}
set scan_summary {}
set listing [open $::env(FLOW_DIR)/3_gpl.chains w]
foreach entry [lsort -integer -index 0 $pairs] {
  lassign $entry index root chain
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  set position 0
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $listing "$index [incr position] [lindex $flop 3]"
  }

  # the netlist holds scan_out low until the chain reaches it
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[$port getNet] ne "NULL"} {
    lappend stale [$port getNet]
    $port disconnect
  }
  $port connect $net
  lappend scan_summary "scan_chain $index $root [llength $chain]"
}
close $listing

foreach net [lsort -unique $stale] {
  if {[llength [$net getBTerms]] > 0} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}
