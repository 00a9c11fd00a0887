# Power estimate of a stage on the workload's activity

set corners TT
source flow/setup.tcl
set stage $::env(POWER_STAGE)
load_design $flow_dir/$stage.odb

# Propagate the clocks where the trees are built; before them the clocks stay ideal and the trees draw nothing
set tree_built [llength [get_cells -quiet clkbuf_*]]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Read the simulated switching activity of the whole run
set power_dir $::env(POWER_DIR)
read_saif -scope zeravshan_rx_tb/dut $power_dir/workload.saif

# Refuse an estimate in which the run's activity reaches fewer than 99% of the pins, since the rest take a default rate
report_activity_annotation > $power_dir/annotation.rpt
set annotation [read [open $power_dir/annotation.rpt]]
puts -nonewline $annotation
if {![regexp {saif\s+(\d+)} $annotation match annotated] || ![regexp {unannotated\s+(\d+)} $annotation match unannotated]} {
  error "power: the activity annotation report has no counts"
}
if {$annotated < 0.99 * ($annotated + $unannotated)} {
  error "power: only $annotated of [expr {$annotated + $unannotated}] pins have the run's activity"
}
report_power -digits 3 > $power_dir/power.rpt
report_power -format json -digits 4 > $power_dir/power.json

# Print each group's power in mW, from the report's JSON form
set report [read [open $power_dir/power.json]]
proc group_power {report group} {
  if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
    $report match internal switching leakage total]} {
    error "power: no $group group in the report"
  }
  lmap value [list $total $internal $switching $leakage] { expr {$value * 1e3} }
}
lassign [group_power $report Total] total internal switching leakage
puts [format "power %s: total %.2f mW, internal %.2f, switching %.2f, leakage %.3f mW (%s clocks)" $stage $total $internal \
  $switching $leakage [expr {$tree_built ? "propagated" : "ideal"}]]
foreach group {Clock Sequential Combinational Macro} {
  lassign [group_power $report $group] total internal switching leakage
  puts [format "power %s: %-13s %7.2f mW, internal %.2f, switching %.2f, leakage %.3f mW" $stage [string tolower $group] \
    $total $internal $switching $leakage]
}
