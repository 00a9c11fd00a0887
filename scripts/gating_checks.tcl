# Worst setup and hold checks at the enable pins of the clock gates of the routed layout, at SS with extracted wires.
# make gating-checks runs it in the router; it reads the final database and parasitics of FLOW_DIR.

set corners [list SS]
set ::clock_tree_built 1
source flow/setup.tcl
set final $flow_dir/final/zeravshan_rx

read_db $final.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $final.spef

# Every clock gate of the kit, found by its master
set enables {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
}
if {[llength $enables] == 0} {
  puts "gating_checks: FAIL, no clock gate found"
  exit 1
}
puts "gating_checks: [llength $enables] clock gate enable pins"
foreach kind {max min} {
  set paths [find_timing_paths -to $enables -path_delay $kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "gating_checks: FAIL, no $kind path to a gate's enable"
    exit 1
  }
  foreach path [lrange $paths 0 4] {
    set pin [get_full_name [get_property $path endpoint]]
    puts [format "gating_checks: %s %-60s slack %7.1f ps" [expr {$kind eq "max" ? "setup" : "hold "}] $pin \
      [get_property $path slack]]
  }
}
