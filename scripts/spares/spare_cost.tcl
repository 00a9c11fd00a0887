# Cost of the spare cells

set corners TT
source flow/setup.tcl
set database $::env(SPARE_COST_DB)
load_design $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split the standard cells into spares and the rest, leaving out taps and fill
set spares [find_spares]
set spare_names [dict create]
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
foreach group {all spare} {
  set count($group) 0
  set area($group) 0.0
  set slvt($group) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set groups [expr {[dict exists $spare_names [$inst getName]] ? {all spare} : {all}}]
  foreach group $groups {
    incr count($group)
    set area($group) [expr {$area($group) + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt($group)
    }
  }
}

# Take the leakage of the spares and of every standard cell at TT from the timer's power report
set spare_cells [get_cells [lmap inst $spares {$inst getName}]]
with_output_to_variable spare_report {report_power -instances $spare_cells -digits 6}
set leakage(spare) 0.0
foreach line [split $spare_report "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set leakage(spare) [expr {$leakage(spare) + [lindex $line 3]}]
  }
}
with_output_to_variable design_report {report_power -digits 6}
set leakage(all) 0.0
foreach line [split $design_report "\n"] {
  if {[lindex $line 0] in {Clock Sequential Combinational Pad}} {
    set leakage(all) [expr {$leakage(all) + [lindex $line 3]}]
  }
}
puts "spare_cost: [llength $spares] spare cells"
foreach group {all spare} {
  puts [format "spare_cost: %-5s %6d cells, %8.1f um2, SLVT %5d" $group $count($group) $area($group) $slvt($group)]
}
set without [expr {$count(all) - $count(spare)}]
puts [format "spare_cost: without spares %d cells, %.1f um2, SLVT %.2f%%" $without [expr {$area(all) - $area(spare)}] \
  [expr {100.0 * ($slvt(all) - $slvt(spare)) / $without}]]
puts [format "spare_cost: with spares %d cells, %.1f um2, SLVT %.2f%%, spares %.2f%% of the area" $count(all) $area(all) \
  [expr {100.0 * $slvt(all) / $count(all)}] [expr {100.0 * $area(spare) / $area(all)}]]
puts [format "spare_cost: standard cell leakage at TT %.4f mW with spares, %.4f mW of it in the spares" \
  [expr {$leakage(all) * 1e3}] [expr {$leakage(spare) * 1e3}]]
