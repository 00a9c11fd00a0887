# Functional ECO on the routed layout

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::env(ECO_START)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the start on its extracted wires
read_spef -corner SS $::env(ECO_START_SPEF)
read_spef -corner FF $::env(ECO_START_SPEF)
report_corner_slack eco_start

# Free the filled sites and hold every placed cell where it is
remove_fillers
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Apply the planned change: cells removed and added at their planned places, pins connected anew
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
source $::env(ECO_CHANGE)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] new cells"

# Legalize with every start cell held, which must leave the planned places as they are
set planned_places [lmap inst $added {$inst getLocation}]
global_connect
detailed_placement
set moved 0
foreach inst $added place $planned_places {
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}
puts "eco: $moved new cells moved from their planned places"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route again every net whose pins changed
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
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/eco_drc.rpt -verbose 1

# Time the routed change on extracted wires, and repair the touched nets only if they miss
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_routed.spef
read_spef -corner SS $flow_dir/eco_routed.spef
read_spef -corner FF $flow_dir/eco_routed.spef
report_corner_slack eco_routed
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]
if {$setup_miss || $hold_miss} {
  puts "eco: repair of the touched nets, setup miss $setup_miss, hold miss $hold_miss"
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
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 0 -skip_pin_swap
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/eco_drc.rpt -verbose 1
} else {
  puts "eco: the routed change meets setup and hold, no repair"
}

save_stage eco
