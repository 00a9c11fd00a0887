# Clock arrival at the registers, one corner

set platform $::env(PLATFORM_DIR)
set design $::env(CLOCK_DESIGN)
set corner $::env(CLOCK_CORNER)
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}

# Read the layout, with the kit's views at the corner
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $design
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# Find whether a clock pin hangs on its port through clock gates alone, with no buffer or inverter of a tree
proc unbuffered {net} {
  if {[info exists ::unbuffered_net($net)]} {
    return $::unbuffered_net($net)
  }
  set result 0
  if {[llength [$net getBTerms]]} {
    set result 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock_input [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && [$clock_input getNet] ne "NULL"} {
      set result [unbuffered [$clock_input getNet]]
    }
  }
  set ::unbuffered_net($net) $result
}

# Find a spare cell by its pins: every input on a tie cell's net and every output open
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

# Require a clock at every flop but the spares, whose clock pin is tied; the SRAM pins are checked below
set spare_flops 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [llength [get_property $pin clocks]]} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && [tied_net $net] && [spare_cell [$iterm getInst]]} {
    incr spare_flops
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "clocks: $corner $spare_flops spare flops reached by no clock, each with its clock pin tied"
if {[llength $unclocked]} {
  puts "clocks: ERROR [llength $unclocked] flop clock pins are reached by no clock and are no spares: [join [lrange $unclocked 0 9] {, }]"
  exit 1
}

# Collect each domain's flop clock pins, without the macros
set block [ord::get_db_block]
set mode $::env(CLOCK_TREE)
foreach clock {core_clk fabric_clk} {
  set pins {}
  set bare 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins $pin
    incr bare [unbuffered [[$inst findITerm CLK] getNet]]
  }
  puts "clocks: $clock $corner [llength $pins] flops, $bare on the clock port without a tree buffer"
  if {![llength $pins]} {
    puts "clocks: ERROR $clock reaches no flop"
    exit 1
  }
  if {$bare && $mode ne "ideal"} {
    puts "clocks: ERROR $clock has no built tree: $bare of [llength $pins] flops hang on its port"
    exit 1
  }
  set domain_pins($clock) $pins
}

# Read a routed layout's SPEF where one is given, else extract it, and estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "read from SPEF"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Propagate the clocks through the tree, or leave them ideal to try the script before the tree is built
if {$mode ne "ideal"} {
  set_propagated_clock [all_clocks]
}

# Collect every SRAM clock pin, as the macros' Liberty views mark them, with the clock that reaches it through its gate.
# The FIFO's write clock has no clock-to-output arc, so it is found by its Liberty pin, not as a register's clock.
foreach clock {core_clk fabric_clk} {
  set domain_macro_pins($clock) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    if {![get_property $port is_clock]} continue
    set pin [get_pins [$inst getName]/[get_property $port name]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "clocks: ERROR [get_full_name $pin] is reached by [llength $clocks] clocks, not one"
      exit 1
    }
    lappend domain_macro_pins([get_full_name $clocks]) $pin
  }
}

# Report the rising arrival at each domain's flops and SRAM clock pins together, which the skew limit covers
foreach clock {core_clk fabric_clk} {
  set pins [concat $domain_pins($clock) $domain_macro_pins($clock)]
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  puts [format "clocks: %s %s %s clocks, %s, %d flops and %d SRAM clock pins, arrival min %.1f max %.1f ps" $clock $corner \
    $mode $parasitics [llength $domain_pins($clock)] [llength $domain_macro_pins($clock)] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Report each SRAM clock pin's slew and arrival
foreach clock {core_clk fabric_clk} {
  foreach pin $domain_macro_pins($clock) {
    puts [format "clocks: SRAM %s %s %s slew %.1f ps, arrival late %.1f early %.1f ps" $clock $corner [get_full_name $pin] \
      [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Report the insertion delay, late and early, at the flops and at the SRAM clock pins
proc spread {pins property} {
  set values [lsort -real [lmap pin $pins { get_property $pin $property }]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  format "min %.1f mean %.1f max %.1f" [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

foreach clock {core_clk fabric_clk} {
  foreach {kind pins} [list flop $domain_pins($clock) SRAM $domain_macro_pins($clock)] {
    if {![llength $pins]} {
      puts "clocks: $clock $corner insertion at no $kind clock pin"
      continue
    }
    set plural [expr {[llength $pins] > 1 ? "s" : ""}]
    puts [format "clocks: %s %s insertion at %d %s clock pin%s, late %s ps, early %s ps" $clock $corner [llength $pins] $kind \
      $plural [spread $pins arrival_max_rise] [spread $pins arrival_min_rise]]
  }
}
