# Layout facts for the spare cell reports

set ::clock_tree_built 1
source flow/setup.tcl
load_design $::env(SPARES_DB)
set_propagated_clock [all_clocks]
if {$::env(SPARES_SPEF) ne ""} {
  read_spef $::env(SPARES_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data_dir $::env(SPARES_DATA)
file mkdir $data_dir

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list [um $x] [um $y]]
}

proc value {number} {
  if {$number eq "INF" || $number eq "-INF" || $number eq ""} {
    return -
  }
  return [format %.1f $number]
}

proc sta_pin {inst pin} {
  return [get_pins -quiet "[escape [$inst getName]]/$pin"]
}

# Give a database name to the timer, which reads brackets as a bus index unless escaped
proc escape {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Name an instance as the timer does, without the database's escapes
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc write_rows {file header rows} {
  set channel [open $::data_dir/$file w]
  puts $channel [join $header "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "spare data: [llength $rows] rows in $file"
}

# Describe every library cell: kind, output functions, input capacitance and output drive resistance
set rows {}
foreach cell [get_lib_cells *] {
  set kind logic
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  }
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    set direction [get_property $pin direction]
    if {$direction ne "input" && $direction ne "output"} continue
    set function [get_property $pin function]
    lappend rows [list [get_property $cell name] $kind [get_property $pin name] $direction \
      [expr {$function eq "" ? "-" : $function}] [format %.4f [get_property $pin capacitance]] \
      [format %.4f [get_property $pin drive_resistance]]]
  }
}
write_rows cells.tsv {master kind pin direction function capacitance_ff resistance_kohm} $rows

# List the spares, each with the tie cell that holds its inputs, which marks its island
set spares [find_spares]
set spare_names {}
set rows {}
foreach inst $spares {
  dict set spare_names [$inst getName] 1
  set tie -
  if {[string match TIE* [[$inst getMaster] getName]]} {
    if {[$inst findITerm L] ne "NULL"} {
      set tie [$inst getName]
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set tie [[$driver getInst] getName]
        }
      }
      break
    }
  }
  lappend rows [list [plain [$inst getName]] [[$inst getMaster] getName] {*}[centre $inst] [plain $tie]]
}
write_rows spares.tsv {cell master x_um y_um tie} $rows

# List the registers, spares left out
set rows {}
foreach inst [get_cells -quiet [all_registers -edge_triggered -cells]] {
  set name [get_full_name $inst]
  set db_inst [$block findInst [escape $name]]
  if {$db_inst eq "NULL"} {
    set db_inst [$block findInst $name]
  }
  if {$db_inst eq "NULL"} {
    error "spare data: register $name is not in the database"
  }
  if {[dict exists $spare_names [$db_inst getName]]} continue
  lappend rows [list $name [[$db_inst getMaster] getName] {*}[centre $db_inst]]
}
write_rows registers.tsv {register master x_um y_um} $rows

# Trace each leaf clock net, the net on the clock pins of registers, up through buffers and inverters to its root: a
# port, or the clock gate or other cell that drives the chain
set leaf_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict lappend leaf_pins [get_full_name $net] [list $pin [get_name [lindex $clocks 0]]]
}
set rows {}
dict for {net_name pins} $leaf_pins {
  set net [$block findNet [escape $net_name]]
  if {$net eq "NULL"} {
    set net [$block findNet $net_name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "spare data: leaf clock net $net_name has no driving cell"
    continue
  }
  set driver_inst [$driver getInst]
  set root -
  set root_kind port
  set step $driver_inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [get_lib_cells [[$step getMaster] getName]]
    if {[get_property $cell is_clock_gate]} {
      set root [plain [$step getName]]
      set root_kind gate
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set root [plain [$step getName]]
      set root_kind cell
      break
    }
    set input ""
    foreach iterm [$step getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set next ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set step $next
  }

  # Take the mean arrival at the clock pins, and the pins' places
  set arrivals {}
  set places [join [pin_place $driver] ,]
  foreach item $pins {
    lassign $item pin clock
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-INF" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
    set db_pin [sta::sta_to_db_pin $pin]
    append places " " [join [pin_place $db_pin] ,]
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
  lappend rows [list $net_name $clock [plain [$driver_inst getName]] [[$driver_inst getMaster] getName] $root_kind $root \
    [llength $pins] [value $mean] $places]
}
write_rows clock_nets.tsv {net clock driver driver_master root_kind root registers arrival_ps pins_um} $rows

# Look up each anchor of the patch cells: its place, direction and the worst setup slack of paths through it
set channel [open $::env(SPARES_PATCH_CELLS)]
set anchors {}
set columns {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {![llength $columns]} {
    set columns $fields
    continue
  }
  foreach column {fanin_anchors fanout_anchors} {
    foreach anchor [split [lindex $fields [lsearch $columns $column]] " "] {
      if {$anchor ne "-" && $anchor ne ""} {
        dict set anchors $anchor 1
      }
    }
  }
}
close $channel

# Index the instances by their names without synthesis's cell-type suffix ($_DFFE_PP_, $_DFF_P_), which changes with
# clock gating while the RTL name of the register stays. Replicated registers share a name, so each keeps every copy.
set by_register_name {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set suffix [string first {$_} $name]
  set register [expr {$suffix > 0 ? [string range $name 0 [expr {$suffix - 1}]] : $name}]
  dict lappend by_register_name $register [list $name $inst]
}

# Find an anchor's instance by its exact name, or else by its register name, taking the first copy by name
proc find_anchor {inst_name} {
  set inst [$::block findInst [escape $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst ne "NULL"} {
    return [list $inst exact 1]
  }
  set suffix [string first {$_} $inst_name]
  if {$suffix <= 0} {
    return {}
  }
  set register [string range $inst_name 0 [expr {$suffix - 1}]]
  if {![dict exists $::by_register_name $register]} {
    return {}
  }
  set copies [lsort -index 0 [dict get $::by_register_name $register]]
  return [list [lindex $copies 0 1] base [llength $copies]]
}

set rows {}
set by_name 0
set copied 0
foreach anchor [dict keys $anchors] {
  set slash [string last / $anchor]
  if {$slash < 0} {
    set bterm [$block findBTerm $anchor]
    if {$bterm eq "NULL"} {
      lappend rows [list $anchor missing - - port - - - - - -]
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port [get_ports $anchor]
    lappend rows [list $anchor found exact $anchor port [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]] [get_property $port direction] \
      [value [get_property $port slack_max]] 0 0]
    continue
  }
  set inst_name [string range $anchor 0 [expr {$slash - 1}]]
  set pin_name [string range $anchor [expr {$slash + 1}] end]
  set match [find_anchor $inst_name]
  if {![llength $match]} {
    lappend rows [list $anchor missing - - - - - - - - -]
    continue
  }
  lassign $match inst kind copies
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin_name]
  set pin [sta_pin $inst $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $pin eq ""} {
    lappend rows [list $anchor missing $kind [plain [$inst getName]] $master - - - - - -]
    continue
  }
  if {$kind eq "base"} {
    incr by_name
    if {$copies > 1} {
      incr copied
    }
  }
  set lib_pin [get_lib_pins $master/$pin_name]
  lappend rows [list $anchor found $kind [plain [$inst getName]] $master {*}[pin_place $iterm] \
    [get_property $pin direction] [value [get_property $pin slack_max]] \
    [format %.4f [get_property $lib_pin capacitance]] [format %.4f [get_property $lib_pin drive_resistance]]]
}
write_rows anchors.tsv {anchor status match instance master x_um y_um direction slack_ps capacitance_ff resistance_kohm} \
  $rows
puts "spare data: $by_name anchors found by register name, $copied of them among replicated copies"

# Record the design, the wire values and the count of spares that the flow made
set made [odb::dbIntProperty_find $block spare_cells]
set core [$block getCoreArea]
set corner [sta::cmd_corner]
set channel [open $data_dir/design.tsv w]
puts $channel "key\tvalue"
puts $channel "database\t$::env(SPARES_DB)"
puts $channel "parasitics\t[expr {$::env(SPARES_SPEF) eq "" ? "placement estimate" : $::env(SPARES_SPEF)}]"
puts $channel "core_um\t[um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $channel "spares_made\t[expr {$made eq "NULL" ? "-" : [$made getValue]}]"
puts $channel "spares_found\t[llength $spares]"
puts $channel "wire_resistance_kohm_per_um\t[format %.6f [expr {[rsz::wire_signal_resistance $corner] * 1e-9}]]"
puts $channel "wire_capacitance_ff_per_um\t[format %.6f [expr {[rsz::wire_signal_capacitance $corner] * 1e9}]]"
close $channel
puts "spare data: [llength $spares] spares, written to $data_dir"
