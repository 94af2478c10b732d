# one corner a session, since with several loaded every timing model takes the slow clock-to-output
if {$::env(VIEW) eq "timing"} {
  set corner $::env(VIEW_CORNER)
  set ::timing_corners [list $corner [string toupper $corner]]
}
source flow/libraries.tcl
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    # the netlist for timing at the top leaves out fill, decap and taps, which have no timing view
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
      }
    }
    write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)
    write_def $::env(VIEW_DEF)
  }
  constraints {
    set ::env(FUNC_SDC) $::env(VIEW_SDC)
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
    write_sdc $::env(VIEW_OUT)
  }
  timing {
    set ::env(FUNC_SDC) $::env(VIEW_SDC)
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]

    # a corner's shift model reads the parasitics that its functional session extracted
    if {[info exists ::env(VIEW_PARASITICS)]} {
      read_spef $::env(VIEW_PARASITICS)
    } else {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $::env(VIEW_SPEF)
      read_spef $::env(VIEW_SPEF)
    }
    write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
  }
  spares {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
      if {![regexp {^(spare_[0-9]{3})_} [$inst getName] -> group]} continue
      set box [$inst getBBox]

      # a spare is used once a data input leaves its group's tie
      set used no
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne "${group}_tie_lo"} { set used yes }
      }
      lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $group $used]
    }
    if {![llength $rows]} { error "no spare cell in $::env(VIEW_DB)" }
    set channel [open $::env(VIEW_OUT) w]
    puts $channel "instance,cell,x_um,y_um,group,used"
    puts $channel [join [lsort $rows] \n]
    close $channel
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
