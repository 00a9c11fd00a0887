# Clock trees and timing repair

set corners {SS FF}
source flow/setup.tcl
load_design $flow_dir/placed.odb
set block [ord::get_db_block]

# Remove the buffers that held the scan outputs low before the chains were stitched, which now drive nothing. The spare
# cells, whose outputs are open too, are made after this sweep.
eliminate_dead_logic

# Buffer the ports, scan_en too, which the case analysis of functional mode hides from buffer_ports
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Build the trees, estimating their wires on M5
# Bound the tree's skew at 35 ps, within the 40 ps target. At 25 ps the builder evened the gated branches out to 11 ps
# with 1,046 buffers and 320 ps of insertion at SS, where 35 ps takes 554 buffers and leaves 24 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 35
report_cts -out_file $flow_dir/cts.rpt

# Check each SRAM clock pin behind its gate. The tree builder places each SRAM port's gate beside its macro pin, where
# release 2.0's memory buffer stood, and drives the pin through a buffer of the tree below the gate, so that the macro is
# clocked with the registers. An ICGx1 cannot drive a 25 fF macro clock pin within the slew limit, so a pin found on its
# gate's output gets a leaf buffer, and a gate left far from its pin stops the flow.
set dbu [$block getDbUnitsPerMicron]
set memory_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set chain {}
    set gate ""
    while {$gate eq "" && [llength $chain] < 4} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      lappend chain $driver
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$gate eq ""} continue
    incr memory_pins

    # Put a leaf buffer between the gate and a pin that it drives itself
    if {[llength $chain] == 1} {
      set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] BUFx6f_ASAP7_75t_L] \
        memory_clock_buffer_$memory_pins]
      set pin_net [odb::dbNet_create $block memory_clock_$memory_pins]
      $pin_net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $pin_net
      $iterm disconnect
      $iterm connect $pin_net
      lassign [$gate getLocation] gate_x gate_y
      $buffer setLocation $gate_x [expr {$gate_y - [[[lindex [$block getRows] 0] getSite] getHeight]}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
    }

    # Stop on a gate far from its pin, which would clock the macro apart from its registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
    if {$distance > 20.0} {
      error "cts: $pin_name behind [$gate getName] lies [format %.1f $distance] um from its gate"
    }
    puts [format "cts: %s behind %s, %.1f um away, driven by %s (%s)" $pin_name [$gate getName] $distance \
      [[lindex $chain 0] getName] [[[lindex $chain 0] getMaster] getName]]
  }
}
if {!$memory_pins} {
  error "cts: no SRAM clock pin found behind a clock gate"
}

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

# Remove the tie cells that fed the swept buffers, the only cells without loads before the spares exist
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    puts "cts: removed the unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# Add the spare cell islands on the built trees, so that they leave the trees and their hold repair as they were
source flow/spares.tcl
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_stage_timing cts
report_corner_slack cts
save_stage cts
