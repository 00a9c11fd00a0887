# Libraries, constraints and wire values for every stage

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}

# Read the kit's views at SS, or at each corner that a stage names in corners, every Vt, macros last
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$master.lib
  }
}

# Load a design with the constraints of a mode, functional unless named
proc load_design {database {sdc ""}} {
  read_db $database
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FUNC) : $sdc}]
  source $::platform/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the kit's values leave out and the drop analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
}

# Find the spare cells by their pins: every input on a tie cell's net and every output open. Tie cells count as spares
# when every pin that they drive is a spare's.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![tied_net $net]} {
        return 0
      }
      incr inputs
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return [expr {$inputs > 0}]
}

proc find_spares {} {
  set spares {}
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } elseif {[spare_cell $inst]} {
      lappend spares $inst
    }
  }
  foreach tie $ties {
    set own 1
    foreach output [$tie getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![spare_cell [$iterm getInst]]} {
          set own 0
        }
      }
      if {[llength [$net getBTerms]]} {
        set own 0
      }
    }
    if {$own} {
      lappend spares $tie
    }
  }
  return $spares
}

# Stop the flow if a stage has lost a spare cell, against the count that the spare script left in the database
proc check_spares {stage} {
  set block [ord::get_db_block]
  set made [odb::dbIntProperty_find $block spare_cells]
  if {$made eq "NULL"} {
    return
  }
  set found [llength [find_spares]]
  puts "spares $stage: $found of [$made getValue] spare cells in place"
  if {$found < [$made getValue]} {
    error "spares $stage: [expr {[$made getValue] - $found}] spare cells were lost"
  }
  if {$found > [$made getValue]} {
    error "spares $stage: [expr {$found - [$made getValue]}] cells besides the spares match the spare rule"
  }
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
  check_spares $name
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  write_verilog $::flow_dir/$name.v
}

# Report setup slack and the ten worst paths of a stage
proc report_stage_timing {name} {
  set report $::flow_dir/$name.timing.rpt
  puts "timing $name: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
  set paths [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
  set table [open $::flow_dir/$name.worst_paths.txt w]
  puts $table [format "%-9s %-6s %-70s %s" slack stages startpoint endpoint]
  foreach path $paths {
    set stages -1
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_driver] && ![$pin is_top_level_port]} { incr stages }
    }
    puts $table [format "%-9.1f %-6d %-70s %s" [sta::time_sta_ui [$path slack]] $stages \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  close $table
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
  report_design_area >> $report
}

# Report the worst setup and hold slack of a stage at each corner
proc report_corner_slack {name} {
  foreach corner $::corners {
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "timing %s %s: setup wns %.1f ps, hold wns %.1f ps (%s)" $name $corner [sta::time_sta_ui [$setup slack]] \
      [sta::time_sta_ui [$hold slack]] [get_full_name [$hold endpoint]]]
  }
  puts [format "timing %s: hold tns %.1f ps" $name [sta::total_negative_slack -min]]
}
