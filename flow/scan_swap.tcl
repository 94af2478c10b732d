# every plain flop becomes its scan twin under the same name, with the scan enable on SE and SI left
# for stitching; the pin sets differ, so each flop is made anew rather than given another master
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend no_twin "[$inst getName] ($master)"
  }
}
if {[llength $no_twin] > 0} {
  puts [join $no_twin \n]
  error "[llength $no_twin] registers have no scan twin"
}
puts "scan swap: $swapped flops"

# synthesis ties the test enable of the clock gates that it infers low, so the flops behind them would
# not shift: every clock gate takes scan_en on SE
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    set tie [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    if {$tie ne "NULL" && $tie ne $scan_enable && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
    incr gates
  }
}
puts "scan swap: $gates clock gates on scan_en"
