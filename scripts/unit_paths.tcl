proc fail {message} {
  puts "ERROR unit-paths: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc plain {name} { string map {\\ {}} $name }

# units and steps, by the name of the path's end register or macro pin; the first match wins
set units {
  pixel_input_ports         {}
  pixel_output_ports        {}
  statistics_ports          {}
  scan_ports                {}
  clock_crossings           {}
  lane_coordinate_step      {^(g_lane\[[0-9]\]\.u_lane\.fraction_u_3|u_input\.(next_coordinate|beat_coordinate|beat_fraction_v|beat_step|node_column|node_row)\[)}
  lane_horizontal_rows      {^g_lane\[[0-9]\]\.u_lane\.((top|bottom)_(rows|high|base)_5|negative_u_5)\[}
  lane_horizontal_sum       {^g_lane\[[0-9]\]\.u_lane\.(top|bottom)_6\[}
  lane_vertical_rows        {^g_lane\[[0-9]\]\.u_lane\.(vertical_(rows|high|base)_7|negative_v_7)\[}
  lane_vertical_sum         {^g_lane\[[0-9]\]\.u_lane\.gain_8\[}
  lane_pixel_multiply       {^g_lane\[[0-9]\]\.u_lane\.product_(low|high)_9\[}
  lane_rounding             {^g_lane\[[0-9]\]\.u_lane\.(rounded_10|clipped_11|corrected)\[}
  mesh_read_and_cache       {^u_mesh_store\.}
  stats_ratio               {^u_stats\.(ratio|reciprocal|mantissa|msb)[a-z_]*[0-9]*\[}
  stats_square              {^u_stats\.square[a-z_]*[0-9]*\[}
  stats_read_accumulate     {^u_stats\.(g_part|write_|sums_|line_|pending_)}
  stream_out_and_fifo       {^(u_stat_out\.|u_stats\.(capture_|wr_|stream_|issue_|record_|dropped_|best_))}
  stats_other               {^u_stats\.}
  search_lanes              {^(u_search|g_search)}
  configuration             {^u_config\.}
  input_unit                {^u_input\.}
  top_level                 {.}
}

proc unit_of {path_end start_pin end_pin} {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
    return clock_crossings
  }
  foreach pin [list $start_pin $end_pin] {
    if {![get_property $pin is_port]} continue
    set port [get_full_name $pin]
    if {[string match scan_* $port]} { return scan_ports }
    if {[string match m_stat* $port] || [string match noc_* $port]} { return statistics_ports }
    return [expr {[get_property $pin direction] eq "input" ? "pixel_input_ports" : "pixel_output_ports"}]
  }
  set name [plain [get_full_name [get_property $end_pin instance]]]
  foreach {unit pattern} $::units {
    if {$pattern ne "" && [regexp $pattern $name]} { return $unit }
  }
  fail "no unit for $name"
}

proc end_name {pin} {
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  return [plain [get_full_name $pin]]
}

# a placed database is timed on the placement estimate with ideal clocks, a routed one on its global routes with
# the clock tree propagated
source flow/libraries.tcl
read_db [setting UNIT_PATHS_DB]
set routed [expr {[info exists ::env(UNIT_PATHS_ROUTED)] && $::env(UNIT_PATHS_ROUTED)}]
if {$routed} { set ::clock_tree_built 1 }
source flow/constraints.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# one path for each end, worst first, so that the first path of a unit is its worst
set worst [dict create]
set counts [dict create]
set near_counts [dict create]
set near [expr {0.05 * [get_property [get_clocks pix_clk] period]}]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set unit [unit_of $path_end $start_pin $end_pin]
  set slack [get_property $path_end slack]
  if {$slack < 0} { dict incr counts $unit }
  if {$slack < $near} { dict incr near_counts $unit }
  if {[dict exists $worst $unit]} continue

  # levels are the cells after the launch register or port; a wire is the step into an input pin
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set previous $first
  set wires 0.0
  set levels 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $time - $previous}]
    } elseif {$point ne [lindex $points 1] || [get_property $start_pin is_port]} {
      incr levels
    }
    set previous $time
  }
  set data [expr {$previous - $first}]
  set share [expr {$data > 0 ? 100.0 * $wires / $data : 0.0}]
  dict set worst $unit [list $slack [end_name $start_pin] [end_name $end_pin] $levels $data $share]
}

set table [setting UNIT_PATHS_TABLE]
set channel [open $table.next w]
puts $channel [join [list unit slack_ps failing_ends ends_under_[format %.0f $near]_ps start end levels data_ps wire_pct] \t]
foreach {unit pattern} $units {
  if {![dict exists $worst $unit]} continue
  lassign [dict get $worst $unit] slack start end levels data share
  set failing [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set close [expr {[dict exists $near_counts $unit] ? [dict get $near_counts $unit] : 0}]
  puts $channel [join [list $unit [format %.1f $slack] $failing $close $start $end $levels [format %.1f $data] \
    [format %.0f $share]] \t]
}
close $channel
file rename -force $table.next $table
puts "unit-paths: [dict size $worst] units written to $table"
