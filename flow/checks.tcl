# Checks of a placed stage

source flow/setup.tcl
set mode $::env(CHECK_MODE)
load_design $flow_dir/$::env(CHECK_STAGE).odb [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set failures 0

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Constraints reach every endpoint, with one clock at each register and no loops
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  fail "timing setup in $mode: unconstrained endpoints, registers on several clocks, loops or generated clocks"
}

# Clock every register but the spare flops, found by their pins, whose clock pin is on a tie cell's net
set unclocked {}
set spare_flops 0
set stray 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  lappend unclocked [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [tied_net $net] && [spare_cell [$iterm getInst]]} {
    incr spare_flops
    continue
  }
  incr stray
  if {$stray <= 10} {
    puts "check: [get_full_name $pin] is reached by no clock, and its cell is no spare"
  }
}
puts "check: $spare_flops spare flops set aside in $mode, each with its clock pin tied"
if {$stray} {
  fail "$stray register clock pins are reached by no clock in $mode"
}

# Compare with the timer's own list of unclocked register pins, which must be the same pins
sta::with_output_to_variable report { check_setup -verbose -no_clock }
set listed {}
set count 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} continue
  if {[regexp {^  (\S+)$} $line -> pin]} {
    lappend listed [string map {\\ {}} $pin]
  } elseif {[string trim $line] ne ""} {
    fail "timing setup in $mode printed a line that this check does not read: $line"
  }
}
if {$count != [llength $listed] || [lsort $listed] ne [lsort [lmap pin $unclocked { string map {\\ {}} $pin }]]} {
  fail "timing setup in $mode lists $count unclocked register pins, the register scan [llength $unclocked]"
} else {
  puts "check: timing setup in $mode lists the same $count unclocked register pins"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}

# Macros lie fixed in the core, on the grid, in an orientation that their LEF allows, apart from each other
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    fail "macro $name is turned, which its LEF does not allow"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Every cell is legally placed
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Every supply pin is on a supply net of its kind, and each grid is whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "check: $failures failures in $::env(CHECK_STAGE), $mode"
  exit 1
}
puts "check: $::env(CHECK_STAGE) passes in $mode"
