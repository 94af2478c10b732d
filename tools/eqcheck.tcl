#!/usr/bin/env tclsh

set options [dict create -top "" -files "" -netlist "" -hints "" -work "" -liberty {} -clocks {} \
    -constants {} -remove_ports {} -threads 1 -wall 3600]
if {[llength $argv] % 2} { puts stderr "eqcheck.tcl: arguments come in pairs"; exit 2 }
foreach {key value} $argv {
    if {![dict exists $options $key]} { puts stderr "eqcheck.tcl: unknown argument $key"; exit 2 }
    dict set options $key $value
}
foreach key {-top -files -netlist -hints -work -liberty -clocks} {
    if {![llength [dict get $options $key]]} { puts stderr "eqcheck.tcl: $key is required"; exit 2 }
}
set top [dict get $options -top]
set netlist [dict get $options -netlist]
set hints [dict get $options -hints]
foreach path [list $netlist $hints [dict get $options -files]] {
    if {![file exists $path]} { puts stderr "eqcheck.tcl: $path is missing"; exit 2 }
}

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs in in/
file mkdir [dict get $options -work]
set work [exec realpath [dict get $options -work]]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs
foreach name {job.yaml report.json eqcheck.log} {
    file delete -force [file join $work $name]
}

# sources in the order of the list
set channel [open [dict get $options -files] r]
set sources {}
foreach line [split [read $channel] \n] {
    regsub {(#|//).*$} $line {} line
    set line [string trim $line]
    if {$line ne ""} { lappend sources [file normalize $line] }
}
close $channel

# reference from the RTL, without the scan outputs that only the netlist drives
set command [list gatesyn ref --top $top -o [file join $inputs ref.v] --findings [file join $inputs ref.findings]]
foreach path [dict get $options -liberty] { lappend command --lib $path }
foreach port [dict get $options -remove_ports] { lappend command --remove-port $port }
lappend command -I [file normalize rtl] {*}$sources
puts "reference: [file join $inputs ref.v]"
if {[catch {exec {*}$command 2>@stderr} message]} {
    puts stderr "eqcheck.tcl: the reference was not written: $message"
    exit 2
}

# an x in the reference may take any value only where the RTL leaves values open
set golden_x free
set channel [open [file join $inputs ref.findings] r]
set findings [read $channel]
close $channel
foreach line [split $findings \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "reference finding: $line"
    }
}

# netlist copy whose removed outputs become plain wires
set channel [open $netlist r]
set text [read $channel]
close $channel
foreach port [dict get $options -remove_ports] {
    if {![regexp "module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> header]} {
        puts stderr "eqcheck.tcl: $netlist has no module $top"
        exit 2
    }
    set kept [lmap name [split $header ,] {
        set name [string trim $name]
        if {$name eq $port} continue
        set name
    }]
    set count [regsub "module\\s+$top\\s*\\(\[^;\]*\\);" $text "module $top ([join $kept {, }]);" text]
    incr count [regsub -line "^(\\s*)output(\\s+wire)?(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\3 $port;" text]
    if {$count != 2} {
        puts stderr "eqcheck.tcl: could not take output $port off $netlist"
        exit 2
    }
}
set channel [open [file join $inputs net.v] w]
puts -nonewline $channel $text
close $channel

file copy $hints [file join $inputs hints]

# keys that the synthesis hints ask of the job, such as clock_gates for inferred clock gates
set needs {}
set channel [open [file join $inputs hints hints.lec] r]
foreach line [split [read $channel] \n] {
    if {[regexp {^#\s*the job needs\s+(.*)$} $line -> keys]} {
        foreach key [split $keys ,] {
            set key [string trim $key]
            if {$key ne ""} { lappend needs $key }
        }
    }
}
close $channel

# job from the template
set channel [open [file join [file dirname [info script]] eqcheck.yaml] r]
set job [read $channel]
close $channel
set quoted_libs [join [lmap path [dict get $options -liberty] { format '%s' $path }] ", "]
set constants [join [lmap {name value} [dict get $options -constants] { format "%s: %s" $name $value }] ", "]
set job [string map [list @top@ $top @liberty@ $quoted_libs @golden_x@ $golden_x \
    @clocks@ [join [dict get $options -clocks] ", "] @constants@ $constants \
    @threads@ [dict get $options -threads] @wall@ [dict get $options -wall]] $job]
foreach need $needs {
    set key [string trim [lindex [split $need :] 0]]
    if {![regsub -line "^$key:.*$" $job $need job]} {
        append job $need \n
    }
    puts "from the hints: $need"
}
set channel [open [file join $work job.yaml] w]
puts -nonewline $channel $job
close $channel

puts "proving $netlist against the RTL of [dict get $options -files] in $work"
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options_out]
set code 0
if {$status} {
    set code 5
    set error_code [dict get $options_out -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} { set code [lindex $error_code 2] }
}
if {$code == 0} {
    puts "eqcheck: equivalent ($netlist)"
} else {
    puts stderr "eqcheck: exit $code, not proved equivalent ($netlist); see [file join $work eqcheck.log]"
}
exit $code
