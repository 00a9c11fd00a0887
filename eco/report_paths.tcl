# Worst paths into the registers of the changed units, at one corner

set corners [list $::env(REPORT_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(REPORT_DESIGN).odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_DESIGN).spef

# Report the five worst setup or hold paths into the changed units, and from an input port if one is named
set units {u_decoder.u_psdu_out.*/D u_decoder.u_rx_ctrl.*/D}
if {[info exists ::env(REPORT_UNITS)] && $::env(REPORT_UNITS) ne ""} {
  set units $::env(REPORT_UNITS)
}
set endpoints [get_pins $units]
set delay [expr {$::env(REPORT_CORNER) eq "SS" ? "max" : "min"}]
set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set stages 0
  foreach point [$path points] {
    set pin [$point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr stages
    }
  }
  puts [format "paths %s %s: %.1f ps, %d stages, %s to %s" $::env(REPORT_CORNER) $delay [sta::time_sta_ui [$path slack]] \
    $stages [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -to $endpoints -path_delay $delay -digits 1
if {[info exists ::env(REPORT_FROM)] && $::env(REPORT_FROM) ne ""} {
  set paths [find_timing_paths -from [get_ports $::env(REPORT_FROM)] -to $endpoints -path_delay $delay -sort_by_slack]
  foreach path $paths {
    puts [format "paths %s %s from %s: %.1f ps to %s" $::env(REPORT_CORNER) $delay $::env(REPORT_FROM) \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
  }
}
