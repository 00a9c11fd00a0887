# Clock gates beside their registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance's box
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean distance from a point to the centres of a list of instances
proc mean_distance {x y insts} {
  set total 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr total [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  }
  expr {double($total) / [llength $insts]}
}

# Move each gate that global placement left free to the centre of the cells it clocks. The slice columns' gates are fixed
# with their registers already, and the SRAM ports' gates are placed by the clock tree step beside their macro pins.
set moved 0
set fixed 0
set memory 0
set before 0.0
set after 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    incr fixed
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
    lappend sinks [$iterm getInst]
  }
  if {$drives_macro} {
    incr memory
    continue
  }
  if {![llength $sinks]} continue

  # Take the mean of the sinks' centres as the gate's new centre
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [centre $sink] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  lassign [centre $inst] old_x old_y
  set before [expr {$before + [mean_distance $old_x $old_y $sinks]}]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
  lassign [centre $inst] new_x new_y
  set after [expr {$after + [mean_distance $new_x $new_y $sinks]}]
  incr moved
}

# Report the mean distance from a moved gate to its registers, before and after
if {$moved} {
  puts [format "gates: %d moved to the centre of their registers, mean distance %.2f um before, %.2f um after" $moved \
    [expr {$before / $moved / $dbu}] [expr {$after / $moved / $dbu}]]
} else {
  puts "gates: none moved"
}
puts "gates: $fixed fixed with the slice columns, $memory on SRAM clock pins left to the clock tree step"
