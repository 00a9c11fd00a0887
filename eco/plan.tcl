# Plan of the functional ECO: the logic change placed and repaired on a copy of the routed layout

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::env(ECO_START)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set plan_dir $::env(ECO_PLAN_DIR)

# Free the filled sites and hold every placed cell where it is
remove_fillers
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Apply the logic change
source $::env(ECO_CHANGE)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco plan: [llength $added] new cells to place"

# Start each new cell at the mean place of the placed cells on its nets, a few rounds for cells that meet only new ones
# Nets with more pins than ECO_NET_PINS, such as select trees, do not pull the cells.
set net_pins 32
if {[info exists ::env(ECO_NET_PINS)]} {
  set net_pins $::env(ECO_NET_PINS)
}
set core [$block getCoreArea]
foreach round {1 2 3} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([$peer getPlacementStatus] eq "NONE" && $round == 1)} {
          continue
        }
        set box [$peer getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } elseif {$round == 1} {
      $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# Open only the nets that the change touched, and only the new cells, to repair
set touched_nets [dict create]
foreach name $eco_nets {
  dict set touched_nets $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco plan: [dict size $touched_nets] nets and [llength $added] cells open to repair"

# Repair setup and hold on the placement's parasitics, with the release's margins
estimate_parasitics -placement
report_corner_slack eco_plan_placed
repair_design
repair_timing -setup -setup_margin 25 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
detailed_placement
check_placement -verbose
report_corner_slack eco_plan_repaired

# Write the planned netlist and the places of its new cells
set added_count 0
set channel [open $plan_dir/placement.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    set location [$inst getLocation]
    puts $channel "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
    incr added_count
  }
}
close $channel
puts "eco plan: $added_count new cells placed, repair buffers included"
write_verilog -remove_cells {FILLER*} $plan_dir/planned.v
