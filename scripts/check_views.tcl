# Hand-off views read at a top, one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_VIEW_CORNER)
set lef $::env(CHECK_VIEW_LEF)
set liberty $::env(CHECK_VIEW_LIB)
set rtl $::env(CHECK_VIEW_RTL)
set out $::env(CHECK_VIEW_OUT)
set block zeravshan_rx
set failures 0

proc fail {text} {
  puts "check_views: $::corner FAIL $text"
  incr ::failures
}

proc note {text} {
  puts "check_views: $::corner $text"
}

# Clocks of the specification in ps: period, setup and hold uncertainty
set clocks {
  core_clk   {1000 30 10}
  fabric_clk {2500 75 10}
}

# Port budgets of the specification in ps, first match wins: interface, clock, input and output delay, port bits
set budgets {
  {sample    core_clk   400  -    {^sample_}}
  {chest     core_clk   450  450  {^chest_}}
  {rng_corr  core_clk   550  500  {^rng_corr_}}
  {{fab in}  fabric_clk 1100 1100 {^fab_in_}}
  {{fab out} fabric_clk 1100 1100 {^fab_out_}}
  {scan      fabric_clk 500  500  {^scan_(in|out)\[1[45]\]$}}
  {scan      core_clk   500  500  {^scan_(in|out)\[}}
}
set interfaces {sample chest rng_corr {fab in} {fab out} scan}

# Ports without a data budget: asynchronous resets with their clocks, and constants of functional mode
set resets {core_rst_n core_clk fabric_rst_n fabric_clk}
set constants {scan_en 0}

# Stop at a missing input
foreach file [list $lef $liberty $rtl] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  exit 1
}

# Drop an earlier run's results, so that a failed session leaves none behind
file mkdir $out
set clock_to_output_file $out/clock_to_output_$corner.txt
file delete $clock_to_output_file

# Read the ports of the RTL's top, bit by bit
proc rtl_ports {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "module $module " $text]
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    fail "no header of module $module in $file"
    return {}
  }
  set ports {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> direction msb lsb name]} {
      fail "cannot read the port line '[string trim $line]' of $file"
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
  return $ports
}

set rtl_bits [rtl_ports $rtl $block]
if {![dict size $rtl_bits]} {
  fail "no ports read from $rtl"
  exit 1
}
note "[dict size $rtl_bits] port bits in $rtl"

# Read the kit's RVT buffers at the corner for the port drivers, then the block's own abstract and timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib.gz]] 0]
read_liberty $liberty

# Collect the LEF's signal pins
set lef_bits {}
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  fail "$lef holds no macro $block"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# Collect the Liberty view's pins and timing arcs
set lib_bits {}
set arcs {}
set cell [lindex [get_lib_cells */$block] 0]
if {$cell eq ""} {
  fail "$liberty holds no cell $block"
} else {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set iterator [$port member_iterator]
      while {[$iterator has_next]} {
        lappend members [$iterator next]
      }
      $iterator finish
    }
    foreach member $members {
      if {[$member is_pwr_gnd]} continue
      dict set lib_bits [get_name $member] [sta::liberty_port_direction $member]
    }
  }
  $ports finish
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] [get_name [$arc_set from]]]
  }
}
note "[dict size $lef_bits] signal pins in the LEF, [dict size $lib_bits] pins in the Liberty view"

# Compare the three port lists
foreach {view bits} [list LEF $lef_bits "Liberty view" $lib_bits] {
  dict for {bit direction} $rtl_bits {
    if {![dict exists $bits $bit]} {
      fail "port $bit of the RTL is missing from the $view"
    } elseif {[dict get $bits $bit] ne $direction} {
      fail "port $bit is an $direction in the RTL and an [dict get $bits $bit] in the $view"
    }
  }
  foreach bit [dict keys $bits] {
    if {![dict exists $rtl_bits $bit]} {
      fail "pin $bit of the $view is no port of the RTL"
    }
  }
}

# Find the budget of a data bit
proc budget_of {bit} {
  foreach budget $::budgets {
    if {[regexp [lindex $budget 4] $bit]} {
      return $budget
    }
  }
  return {}
}

# List the roles of a pin's arcs from one clock
proc roles {bit clock} {
  if {![dict exists $::arcs $bit]} {
    return {}
  }
  set found {}
  foreach arc [dict get $::arcs $bit] {
    lassign $arc role from
    if {$from eq $clock} {
      lappend found $role
    }
  }
  return [lsort -unique $found]
}

proc arc_summary {bit} {
  if {![dict exists $::arcs $bit]} {
    return none
  }
  join [lsort -unique [lmap arc [dict get $::arcs $bit] { join [lreverse $arc] " " }]] ", "
}

# Check each port's arcs in the Liberty view
set data_bits {}
set checked_arcs 0
dict for {bit direction} $rtl_bits {
  if {![dict exists $lib_bits $bit]} continue
  if {[dict exists $clocks $bit]} {
    set found [roles $bit $bit]
    if {"min clock tree path" ni $found || "max clock tree path" ni $found} {
      fail "clock $bit has no clock tree path arcs, so the view carries no insertion delay"
    }
    continue
  }
  if {[dict exists $resets $bit]} {
    note "$bit is an asynchronous reset into its domain's reset synchronizer, bounded inside the block and not timed here (arcs in the view: [arc_summary $bit])"
    continue
  }
  if {[dict exists $constants $bit]} {
    note "$bit is held at [dict get $constants $bit] in functional mode, in which the views are written, and is not timed here (arcs in the view: [arc_summary $bit])"
    continue
  }
  set budget [budget_of $bit]
  if {![llength $budget]} {
    fail "port $bit has no budget in this check"
    continue
  }
  set clock [lindex $budget 1]
  set found [roles $bit $clock]
  if {$direction eq "input"} {
    set needed {setup hold}
  } else {
    set needed {{Reg Clk to Q}}
  }
  set missing {}
  foreach role $needed {
    if {$role ni $found} {
      lappend missing $role
    }
  }
  if {[llength $missing]} {
    fail "port $bit has no [join $missing { or }] arc from $clock (arcs: [arc_summary $bit])"
    continue
  }
  incr checked_arcs
  dict set data_bits $bit $budget
}
note "$checked_arcs data ports with their arcs"

# Write a top with one instance of the block, its ports connected where every bit of them is in both views
set top ${block}_views_top
set verilog $out/${top}_[string tolower $corner].v
set declarations {}
set connections {}
set names {}
dict for {bit direction} $rtl_bits {
  regexp {^(\w+)(?:\[(\d+)\])?$} $bit -> name index
  if {![dict exists $names $name]} {
    dict set names $name [list $direction {} 1]
  }
  lassign [dict get $names $name] direction indices complete
  if {$index ne ""} {
    lappend indices $index
  }
  if {![dict exists $lef_bits $bit] || ![dict exists $lib_bits $bit]} {
    set complete 0
  }
  dict set names $name [list $direction $indices $complete]
}
dict for {name entry} $names {
  lassign $entry direction indices complete
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  $direction $range$name;"
  if {$complete} {
    lappend connections "    .$name\($name\)"
  } else {
    dict for {bit budget} $data_bits {
      if {[regexp "^$name\\\[" $bit] || $bit eq $name} {
        dict unset data_bits $bit
      }
    }
  }
}
set channel [open $verilog w]
puts $channel "// Generated by scripts/check_views.tcl, one instance of $block for reading its views"
puts $channel "module $top ([join [dict keys $names] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $block u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $verilog
link_design $top

# Ideal clocks at the top, since the view carries the block's own insertion delay
dict for {clock figures} $clocks {
  lassign $figures period setup hold
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
dict for {port value} $constants {
  set_case_analysis $value [get_ports $port]
}

# Drivers, loads and budgets of the specification
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
dict for {bit budget} $data_bits {
  lassign $budget interface clock input output
  if {[dict get $rtl_bits $bit] eq "input"} {
    set_input_delay -clock $clock -max $input [get_ports $bit]
    set_input_delay -clock $clock -min 0 [get_ports $bit]
  } else {
    set_output_delay -clock $clock -max $output [get_ports $bit]
    set_output_delay -clock $clock -min 0 [get_ports $bit]
  }
}

# Measure setup and hold slack at each data port, and the clock-to-output time of each output
set results {}
set clock_to_output {}
dict for {bit budget} $data_bits {
  set direction [dict get $rtl_bits $bit]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side [get_ports $bit] -path_delay $delay] 0]
    if {$path eq ""} {
      fail "port $bit has no timed $delay path"
      continue
    }
    dict set results $bit $delay [sta::time_sta_ui [$path slack]]
    if {$direction eq "output"} {
      dict set clock_to_output $bit $delay [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path source_clk_latency]}]]
      set insertion([lindex $budget 1],$delay) [sta::time_sta_ui [expr {-[$path source_clk_latency]}]]
    }
  }
}
foreach clock [dict keys $clocks] {
  if {[info exists insertion($clock,max)]} {
    note [format "%s insertion delay in the view, late %.1f ps, early %.1f ps" $clock $insertion($clock,max) $insertion($clock,min)]
  }
}

# Report the worst slack of each interface, and judge setup at SS and hold at FF
note [format "%-9s %6s %11s %11s" interface ports "setup (ps)" "hold (ps)"]
foreach interface $interfaces {
  set count 0
  set worst [dict create max {} min {}]
  dict for {bit slacks} $results {
    if {[lindex [dict get $data_bits $bit] 0] ne $interface} continue
    incr count
    dict for {delay slack} $slacks {
      set current [dict get $worst $delay]
      if {$current eq "" || $slack < [lindex $current 0]} {
        dict set worst $delay [list $slack $bit]
      }
    }
  }
  set shown [lmap delay {max min} { expr {[dict get $worst $delay] eq "" ? "-" : [format %.1f [lindex [dict get $worst $delay] 0]]} }]
  note [format "%-9s %6d %11s %11s" $interface $count {*}$shown]
  foreach {delay judged check} {max SS setup min FF hold} {
    set current [dict get $worst $delay]
    if {$corner eq $judged && $current ne "" && [lindex $current 0] < 0} {
      fail [format "%s %s slack %.1f ps at %s" $interface $check [lindex $current 0] [lindex $current 1]]
    }
  }
}

# Keep the clock-to-output times, and compare FF with SS
set channel [open $clock_to_output_file w]
dict for {bit times} $clock_to_output {
  if {[dict exists $times max] && [dict exists $times min]} {
    puts $channel "$bit [dict get $times max] [dict get $times min]"
  }
}
close $channel
if {$corner eq "FF"} {
  set ss_file $out/clock_to_output_SS.txt
  if {![file exists $ss_file]} {
    fail "no clock-to-output times of the SS view in $ss_file"
  } else {
    set channel [open $ss_file]
    set ss_times {}
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line bit late early
      dict set ss_times $bit [dict create max $late min $early]
    }
    close $channel
    set slower 0
    dict for {bit times} $clock_to_output {
      if {![dict exists $ss_times $bit]} {
        fail "output $bit has no SS clock-to-output time"
        continue
      }
      foreach delay {max min} {
        if {![dict exists $times $delay]} continue
        set fast [dict get $times $delay]
        set slow [dict get $ss_times $bit $delay]
        if {$fast >= $slow} {
          fail [format "output %s %s clock-to-output is %.1f ps at FF, not faster than %.1f ps at SS" $bit \
            [dict get {max late min early} $delay] $fast $slow]
          incr slower
        }
      }
    }
    if {!$slower} {
      note "every output's clock-to-output is faster at FF than at SS, [dict size $clock_to_output] outputs"
    }
  }
}

if {$failures} {
  note "FAIL $failures problems in the views"
  exit 1
}
note "PASS ports, arcs and port slack of the views"
