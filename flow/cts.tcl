# Clock trees and timing repair

set corners {SS FF}
source flow/setup.tcl
load_design $flow_dir/placed.odb
set block [ord::get_db_block]

# Remove the buffers that held the scan outputs low before the chains were stitched, which now drive nothing
eliminate_dead_logic

# Buffer the ports, scan_en too, which the case analysis of functional mode hides from buffer_ports
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Find the clock gate that drives a net, through any buffers and inverters between them
proc driving_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [driving_gate [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Take the SRAM ports' clock gates off their clocks while the trees are built. The tree builder would give each gate a
# tree of its own that reaches its macro well before the registers, and the gate's ICGx1 cannot drive the 25 fF pin
# within the slew limit, so each pin is hung on the register tree below its gate after the trees are built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set gate [driving_gate [$iterm getNet]]
    if {$gate eq ""} continue
    set clock_input [$gate findITerm CLK]
    lappend memory_clocks [list $iterm $gate [$clock_input getNet]]
    $clock_input disconnect
  }
}
if {![llength $memory_clocks]} {
  error "cts: no SRAM clock pin found behind a clock gate"
}
puts "cts: [llength $memory_clocks] SRAM clock gates taken off their clocks while the trees are built"

# Build the trees, estimating their wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25
report_cts -out_file $flow_dir/cts.rpt

# Find the tree's nets that drive registers, through its buffers and inverters and past no clock gate
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[string match SDF* $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

# Move each SRAM clock gate to its macro pin, where release 2.0 placed the pin's buffer, and find the nearest leaf of the
# register tree. The pin is driven from the gate through a new leaf buffer of the leaf driver's master, placed just below
# the gate. A pin of 25 fF on the gate, or on the leaf itself, would break the slew limit or make that leaf's registers
# late.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set placed_memories {}
foreach memory $memory_clocks {
  lassign $memory iterm gate root
  lassign [$iterm getAvgXY] found x y
  set leaf_driver ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$leaf_driver eq "" || $distance < $best_distance} {
        set leaf_driver [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf_driver eq ""} {
    error "cts: no register leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Place the gate at the pin
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend placed_memories [list $iterm $gate $leaf_driver $x $y]
}

# Drive each pin from its gate through a leaf buffer below it
set index 0
foreach memory $placed_memories {
  lassign $memory iterm gate leaf_driver x y
  set gated [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation $x [expr {$y - $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s behind %s at (%.2f %.2f) um, driven by %s (%s)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$gate getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}] [$buffer getName] [[$leaf_driver getMaster] getName]]
  incr index
}

# Feed each gate from the tree net on the way from its nearest register leaf to the root that brings its pin closest to
# the registers' mean arrival at SS. Fed from the leaf's input, the gate's own delay (about 35 ps) makes the pin late
# against the registers; how many levels up make up for it depends on the gates and delay buffers of that branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
  set mean_arrival($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach memory $placed_memories {
  lassign $memory iterm gate leaf_driver x y
  set clock [expr {[string match *rclk [[$iterm getMTerm] getName]] ? "fabric_clk" : "core_clk"}]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set candidates {}
  set net [[$leaf_driver findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend candidates $net
    set above "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $above
  }
  set best ""
  foreach candidate $candidates {
    [$gate findITerm CLK] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set error [expr {abs($arrival - $mean_arrival($clock))}]
    puts [format "cts: %s fed from %s arrives at %.1f ps, registers' mean %.1f ps" $pin_name [$candidate getName] \
      $arrival $mean_arrival($clock)]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  [$gate findITerm CLK] connect $best
  puts "cts: $pin_name behind [$gate getName] fed from [$best getName]"
}
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_stage_timing cts_built
report_corner_slack cts_built

# Repair setup at SS, and hold at FF and SS
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 5 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_stage_timing cts
report_corner_slack cts
save_stage cts
