set options [dict create -top "" -files "" -sdc "" -out "" -threads 1 -liberty {} -lef {} -rc "" -read_dirs {}]
foreach {key value} $argv {
    if {![dict exists $options $key]} { error "synth.tcl: unknown argument $key" }
    dict set options $key $value
}
dict for {key value} $options {
    if {$value eq ""} { error "synth.tcl: $key is required" }
}
set top [dict get $options -top]
set out_dir [dict get $options -out]
file mkdir $out_dir

# the netlist is the same at any thread count, so the count only sets the run time
set_thread_count [dict get $options -threads]

# LVT libraries first, since the first library sets the units, and the macros last
foreach path [dict get $options -liberty] {
    read_liberty $path
}

# physical views and the layout's wire values, for the wire estimate and pin access
foreach path [dict get $options -lef] {
    read_lef $path
}
flow_source [dict get $options -rc]

# cells kept out of the netlist
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, so the scan swap could not replace them
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
# scan flops come in with the scan swap after the floorplan, not from synthesis
set_dont_use {SDF*_ASAP7_75t_*}
# registers stay in LVT, as the layout flow expects, and RVT and SLVT serve the logic
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
# the platform bars the fractional-drive cells to ease routing congestion, and synthesis follows it
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# registers as written
# the rtl check of sign-off pairs registers by name, so equal and constant ones must not be joined or dropped
set_register_policy keep
set_keep_registers
# a register stores the RTL's value, never its complement, so that equivalence pairs it directly
set_design_rules -same_polarity

# inferred clock gates, in LVT like the registers
# a gate is put in only for 16 enabled bits or more, which halves the gates that 8 bits gave (348 against 710)
# at the same area and keeps the clock tree shallower
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16

# sources in the order of the list
set list_path [dict get $options -files]
set channel [open $list_path r]
set sources {}
foreach line [split [read $channel] \n] {
    regsub {(#|//).*$} $line {} line
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $channel
if {![llength $sources]} { error "synth.tcl: $list_path lists no source" }
read_rtl -top $top -include rtl {*}$sources
link_design $top

# the ICG cells that the RTL places stay, also those whose enable is always on
set placed_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

# the constraints source the grade and the port budget helper from these folders
set read_dirs {}
foreach folder [dict get $options -read_dirs] {
    lappend read_dirs -read_dir $folder
}
read_sdc {*}$read_dirs [dict get $options -sdc]

# the statistics macros hang below their wrapper gates, so after the tree their clock comes about 60 ps before that
# of the registers that write them, which the ideal clocks of synthesis leave out. Built without this margin, the
# write adders missed by 22 to 47 ps after layout in three builds out of four.
set_path_margin -to [get_pins {u_stats.g_part*.u_ram.u_macro/wd_in*}] 60

# high effort also builds at medium effort and keeps the better netlist
# the stages and hints guide the equivalence check, including the inferred clock gates
synthesize -effort high -stages [file join $out_dir stages]
write_hints [file join $out_dir hints]

write_netlist -flat [file join $out_dir $top.v]
write_register_record -flat [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.txt]
report_estimate >> [file join $out_dir results.txt]
report_self_check >> [file join $out_dir results.txt]

# instances by cell type and Vt
set vt_names {L LVT R RVT SL SLVT}
set counts [dict create]
set totals [dict create LVT 0 RVT 0 SLVT 0 other 0]
set instances 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> type tag]} {
        set vt [dict get $vt_names $tag]
    } else {
        set type $master
        set vt other
    }
    dict incr counts $type,$vt
    dict incr totals $vt
    incr instances
}
set types [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set lines [list [format "%-28s %7s %7s %7s %7s %7s" cell LVT RVT SLVT other total]]
foreach type $types {
    set row [list $type]
    set sum 0
    foreach vt {LVT RVT SLVT other} {
        set count [expr {[dict exists $counts $type,$vt] ? [dict get $counts $type,$vt] : 0}]
        lappend row $count
        incr sum $count
    }
    lappend row $sum
    lappend lines [format "%-28s %7d %7d %7d %7d %7d" {*}$row]
}
set row [list total]
foreach vt {LVT RVT SLVT other} { lappend row [dict get $totals $vt] }
lappend lines [format "%-28s %7d %7d %7d %7d %7d" {*}$row $instances]
set share [expr {$instances ? 100.0 * [dict get $totals SLVT] / $instances : 0.0}]
lappend lines "" "instances $instances" "slvt_share_pct [format %.1f $share]"
set channel [open [file join $out_dir cells.txt] w]
puts $channel [join $lines \n]
close $channel
puts "instances $instances, SLVT [format %.1f $share]%"
