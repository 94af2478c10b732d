#!/usr/bin/env tclsh

proc fail {message} {
  puts "check-grade: $message"
  exit 1
}

proc read_file {path} {
  if {![file isfile $path]} { fail "missing input $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc number {text where} {
  if {![string is double -strict $text]} { fail "$where: '$text' is not a number" }
  return $text
}

if {[llength $argv] < 3} { fail "usage: check_grade.tcl GRADE_TCL GRADE_RPT SDC..." }
set sdcs [lassign $argv grade_tcl grade_rpt]
set macros {fakeram_256x64 fakeram7_128x64}

# applied constraints
set number_pattern {([0-9.eE+-]+)}
set line_number 0
foreach line [split [read_file $grade_tcl] \n] {
  incr line_number
  set line [string trim $line]
  set where "$grade_tcl:$line_number"
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^set ::CLOCK_LAYERS \{([^\}]*)\}$} $line -> layers]} {
    set applied(clock_layers) $layers
  } elseif {[regexp {^set ::(MIN|MAX)_SIGNAL_LAYER (\S+)$} $line -> end layer]} {
    set applied(signal_[string tolower $end]) $layer
  } elseif {[regexp "^set_timing_derate -(early|late) -(cell|net)_delay $number_pattern\$" $line -> edge kind value]} {
    set applied(${kind}_$edge) [number $value $where]
  } elseif {[regexp "^set_timing_derate -(early|late) -cell_delay $number_pattern \\\[get_lib_cells \\*/(\\S+)\\\]\$" \
      $line -> edge value cell]} {
    set applied(macro_${edge}_$cell) [number $value $where]
  } elseif {[regexp "^set_max_transition $number_pattern \\\[current_design\\\]\$" $line -> value]} {
    set applied(data_transition) [number $value $where]
  } elseif {[regexp "^set_max_transition -clock_path $number_pattern \\\[all_clocks\\\]\$" $line -> value]} {
    set applied(clock_transition) [number $value $where]
  } else {
    fail "$where: unparsed line: $line"
  }
}

# the report must state the same values
set line_number 0
set pin_list 0
foreach line [split [read_file $grade_rpt] \n] {
  incr line_number
  set where "$grade_rpt:$line_number"
  set line [string trimright $line]
  set words [regexp -all -inline {\S+} $line]
  if {$pin_list && [regexp {^  \S+ \S+/\S+ [0-9.]+ ps$} $line]} continue
  set pin_list 0
  if {$line eq ""
      || [regexp {^slow corner: [0-9.]+ V, [0-9.]+ C, [0-9]+ libraries$} $line]
      || $words eq {derate early late}
      || $words eq {limit grade kit applied}
      || [regexp {^pin limits read from the kit: [0-9]+$} $line]
      || [regexp {^no pin of the kit has its own limit below [0-9.]+ ps$} $line]} {
    continue
  } elseif {[regexp {^pins whose own limit is below [0-9.]+ ps and stays in force: [0-9]+$} $line]} {
    set pin_list 1
  } elseif {[regexp "^cells \\(variation and aging\\) +$number_pattern +$number_pattern\$" $line -> early late]} {
    set reported(cell_early) $early
    set reported(cell_late) $late
  } elseif {[regexp "^nets \\(variation\\) +$number_pattern +$number_pattern\$" $line -> early late]} {
    set reported(net_early) $early
    set reported(net_late) $late
  } elseif {[regexp "^(.*) \\(typical only\\) +$number_pattern +$number_pattern\$" $line -> cells early late]} {
    foreach cell [split $cells ,] {
      set reported(macro_early_[string trim $cell]) $early
      set reported(macro_late_[string trim $cell]) $late
    }
  } elseif {[regexp {^max transition, (data|clock) \(ps\) +(\S+) +(\S+) +(\S+)$} $line -> kind grade kit value]} {
    set reported(${kind}_transition) $value
  } elseif {[regexp {^clock trunk layers +(\S+) +(\S+) +(\S+)$} $line -> grade kit value]} {
    set reported(clock_layers) [split $value -]
  } elseif {[regexp {^signal layers +(\S+) +(\S+) +(\S+)$} $line -> grade kit value]} {
    lassign [split $value -] reported(signal_min) reported(signal_max)
  } else {
    fail "$where: unparsed line: $line"
  }
}

# every mode sources the grade and loosens none of it
foreach sdc $sdcs {
  set sourced 0
  set line_number 0
  foreach line [split [read_file $sdc] \n] {
    incr line_number
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)$} $line -> path] && [file normalize $path] eq [file normalize $grade_tcl]} {
      set sourced 1
    } elseif {[regexp {^(set_timing_derate|set_max_transition|set_clock_transition|remove_timing_derate)\M} $line]} {
      fail "$sdc:$line_number: sets its own limit or derate beside the grade: $line"
    }
  }
  if {!$sourced} { fail "$sdc does not source $grade_tcl" }
}

# 5% OCV on cells and nets, 4% late aging on every cell, 10% on typical-only macros
set rows {
  cell_early     <= 0.95 "cell derate, early"
  cell_late      >= 1.09 "cell derate, late (5% OCV and 4% aging)"
  net_early      <= 0.95 "net derate, early"
  net_late       >= 1.05 "net derate, late"
  data_transition  <= 80 "max transition, data (ps)"
  clock_transition <= 50 "max transition, clock (ps)"
}
foreach macro $macros {
  lappend rows macro_early_$macro <= 0.90 "$macro derate, early"
  lappend rows macro_late_$macro >= 1.14 "$macro derate, late (10% and 4% aging)"
}

set misses {}
puts [format "%-48s %-8s %-8s %-8s %s" item required applied report result]
foreach {key relation bound label} $rows {
  set value [expr {[info exists applied($key)] ? $applied($key) : "missing"}]
  set stated [expr {[info exists reported($key)] ? $reported($key) : "missing"}]
  if {$value eq "missing"} {
    set result miss
  } elseif {$stated eq "missing" || $stated != $value} {
    set result "miss (report differs)"
  } else {
    set result [expr "\$value $relation $bound ? {ok} : {miss}"]
  }
  puts [format "%-48s %-8s %-8s %-8s %s" $label "$relation $bound" $value $stated $result]
  if {$result ne "ok"} { lappend misses "$key=$value" }
}

foreach {key label} {clock_layers "clock trunk layers" signal_min "lowest signal layer" signal_max "highest signal layer"} {
  set value [expr {[info exists applied($key)] ? $applied($key) : "missing"}]
  set stated [expr {[info exists reported($key)] ? $reported($key) : "missing"}]
  switch $key {
    clock_layers { set required M6-M7; set good [expr {$value eq {M6 M7}}] }
    signal_min { set required "M1+"; set good [regexp {^M[1-7]$} $value] }
    signal_max { set required "<= M7"; set good [regexp {^M[1-7]$} $value] }
  }
  set result [expr {$good && $value eq $stated ? "ok" : "miss"}]
  puts [format "%-48s %-8s %-8s %-8s %s" $label $required [join $value -] [join $stated -] $result]
  if {$result ne "ok"} { lappend misses "$key=[join $value -]" }
}
puts "modes read: [join [lmap sdc $sdcs {file tail $sdc}] {, }], each sourcing the grade"

if {[llength $misses]} {
  puts "MISS grade [join $misses ,]"
  exit 1
}
puts "check-grade: every derate and limit is at least the requirement's"
