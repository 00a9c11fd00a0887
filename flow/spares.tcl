# Spare cell islands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source flow/spare_mix.tcl

# Keep islands off the macros and their halos, and off the columns of the slice array. The soft blockages before the
# macro pins may hold an island, since the detailed placer still puts buffers beside it.
set halo [expr {round(2.16 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set columns {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set group [lindex [split [$inst getName] {[}] 0]
  set box [$inst getBBox]
  if {[dict exists $columns $group]} {
    lassign [dict get $columns $group] x0 y0 x1 y1
    dict set columns $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set columns $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {group box} $columns {
  puts [format "spares: slice group %s kept clear, %.1f %.1f to %.1f %.1f um" $group \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
  lappend keep_out $box
}

# Registers of the units where functional changes have landed: fabric interface, receive and decoder control,
# configuration, capture, and the loop path's carrier NCO, phase reference and phasor registers
set dense_units {u_fabric_if. u_out_fifo. u_decoder.u_rx_ctrl. u_decoder.u_psdu_out. u_decoder.u_phr_check. u_config_regs.
  u_config_cdc. u_loop_path.u_carrier_nco. u_phase_ref.}
set dense_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  foreach unit $dense_units {
    if {[string first $unit [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      lappend dense_registers [list $x $y]
      break
    }
  }
}

# Lay a regular grid over the core, and a second one offset by half a pitch where at least dense_count of those
# registers lie within dense_radius of a point
set pitch [expr {round(16.2 * $dbu)}]
set island_size [expr {round(3.0 * $dbu)}]
set dense_radius [expr {round(8.1 * $dbu)}]
set dense_count 12
proc island_clear {x y} {
  set half [expr {$::island_size / 2}]
  if {$x - $half < [$::core xMin] || $y - $half < [$::core yMin] || $x + $half > [$::core xMax] || $y + $half > [$::core yMax]} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
      return 0
    }
  }
  return 1
}

# Move a grid point that falls in a keep-out by a quarter or half pitch, first north or south, then east or west, to the
# first clear place that no other island holds, so that the slice array and the macros get islands along their edges
proc island_near {x y} {
  set quarter [expr {$::pitch / 4}]
  foreach {dx dy} [list 0 0 0 $quarter 0 -$quarter 0 [expr {2 * $quarter}] 0 [expr {-2 * $quarter}] \
    $quarter 0 -$quarter 0 [expr {2 * $quarter}] 0 [expr {-2 * $quarter}] 0] {
    set place_x [expr {$x + $dx}]
    set place_y [expr {$y + $dy}]
    if {![island_clear $place_x $place_y]} continue
    set taken 0
    foreach island $::islands {
      if {abs([lindex $island 0] - $place_x) + abs([lindex $island 1] - $place_y) < $::pitch / 2} {
        set taken 1
      }
    }
    if {!$taken} {
      return [list $place_x $place_y]
    }
  }
  return {}
}
set islands {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [island_near $x $y]
    if {[llength $place]} {
      lappend islands [list {*}$place base]
    }
    set offset_x [expr {$x + $pitch / 2}]
    set offset_y [expr {$y + $pitch / 2}]
    set near 0
    foreach point $dense_registers {
      lassign $point register_x register_y
      if {hypot($register_x - $offset_x, $register_y - $offset_y) <= $dense_radius} {
        incr near
      }
    }
    if {$near >= $dense_count && [island_clear $offset_x $offset_y]} {
      lappend islands [list $offset_x $offset_y dense]
    }
  }
}
set dense_islands [llength [lsearch -all -index 2 $islands dense]]
puts "spares: [llength $islands] islands, $dense_islands of them on the dense grid"

# Deal the logic cells over the islands, dense ones first, so that every island holds a spread of functions
set order [concat [lsearch -all -inline -index 2 $islands dense] [lsearch -all -inline -index 2 $islands base]]
set contents [lrepeat [llength $order] {}]
set index 0
foreach {master count} $spare_logic {
  for {set copy 0} {$copy < $count} {incr copy} {
    set slot [expr {$index % [llength $order]}]
    lset contents $slot [concat [lindex $contents $slot] $master]
    incr index
  }
}

# Make each island: tie cells first, then the logic and the flops in rows about its centre
proc make_cell {master name} {
  set cell [odb::dbDatabase_findMaster [ord::get_db] $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  return [odb::dbInst_create $::block $cell $name]
}
set spare_count 0
set tie_count 0
set spare_insts {}
foreach island $order cells $contents number [lsearch -all $order *] {
  lassign $island center_x center_y kind
  set high [make_cell TIEHIx1_ASAP7_75t_R spare_${number}_tie_high]
  set low [make_cell TIELOx1_ASAP7_75t_R spare_${number}_tie_low]
  set one [odb::dbNet_create $block spare_${number}_one]
  set zero [odb::dbNet_create $block spare_${number}_zero]
  [$high findITerm H] connect $one
  [$low findITerm L] connect $zero
  incr tie_count 2
  set members [list $high $low]
  foreach master $cells {
    lappend members [make_cell $master spare_${number}_[llength $members]]
  }
  for {set flop 0} {$flop < $spare_flops_per_island} {incr flop} {
    lappend members [make_cell $spare_flop spare_${number}_[llength $members]]
  }

  # Tie every input low, the clock and scan pins of the flops too, and leave every output open
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $zero
      }
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $zero setDoNotTouch 1
  $one setDoNotTouch 1
  incr spare_count [expr {[llength $members] - 2}]
  set spare_insts [concat $spare_insts $members]

  # Lay the cells in rows of about island_size, alternately above and below the centre row
  set row_y [expr {($center_y - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
  set rows [list $row_y]
  set x [expr {$center_x - $::island_size / 2}]
  set step 1
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $center_x + $::island_size / 2} {
      set row_y [expr {[lindex $rows 0] + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_height}]
      incr step
      set x [expr {$center_x - $::island_size / 2}]
    }
    $inst setLocation [expr {$x / $site_width * $site_width}] $row_y
    $inst setPlacementStatus PLACED
    dict set planned [$inst getName] [list [expr {$x / $site_width * $site_width}] $row_y]
    set x [expr {$x + $width}]
  }
  lappend spare_places [list $number $center_x $center_y $kind [llength $members]]
}
puts "spares: $spare_count logic cells and flops, $tie_count tie cells"

# Join the spares to the supply, legalize every cell with the islands in place, then fix the spares where they landed
global_connect
detailed_placement
set moved 0.0
foreach inst $spare_insts {
  lassign [dict get $planned [$inst getName]] planned_x planned_y
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, (abs($x - $planned_x) + abs($y - $planned_y)) / double($dbu))}]
  $inst setPlacementStatus FIRM
}
puts [format "spares: legalized, the farthest spare moved %.2f um" $moved]

# Keep the count in the database, for every later stage to check, and list the islands for the spare reports
odb::dbIntProperty_create $block spare_cells [llength $spare_insts]
set table [open $flow_dir/spare_islands.tsv w]
puts $table "island\tx_um\ty_um\tkind\tcells"
foreach place $spare_places {
  lassign $place number x y kind cells
  puts $table [format "%d\t%.3f\t%.3f\t%s\t%d" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $kind $cells]
}
close $table
