# Layout copies with one spare flop damaged

source flow/setup.tcl
set stage $::env(SPARE_STAGE)
set damage $::env(SPARE_DAMAGE)
load_design $flow_dir/$stage.odb
set block [ord::get_db_block]

# Pick the first spare flop, found by its pins
set flops {}
foreach inst [find_spares] {
  if {[[$inst getMaster] isSequential]} {
    lappend flops [$inst getName]
  }
}
if {![llength $flops]} {
  puts "spare_damage: $stage has no spare flop"
  exit 2
}
set flop [$block findInst [lindex [lsort $flops] 0]]
puts "spare_damage: [llength $flops] spare flops in $stage, damaging [$flop getName]"

# Release the tie nets, which the spare script holds dont_touch
foreach iterm [$flop getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

# Remove the flop and count the spares as every stage does
if {$damage eq "lost"} {
  odb::dbInst_destroy $flop
  if {[catch {check_spares $stage} message]} {
    puts "spare_damage: check_spares stopped the flow: $message"
    exit 1
  }
  puts "spare_damage: check_spares passed a layout with a spare flop removed"
  exit 0
}

# Move the clock pin onto a net of its own that nothing drives, and save the copy for the flow checks
if {$damage eq "open-clock"} {
  foreach iterm [$flop getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock $iterm
    }
  }
  $clock disconnect
  $clock connect [odb::dbNet_create $block spare_clock_open]
  write_db $flow_dir/spare_open_clock.odb
  puts "spare_damage: [$flop getName]/[[$clock getMTerm] getName] moved to an undriven net, written to $flow_dir/spare_open_clock.odb"
  exit 0
}
puts "spare_damage: unknown damage $damage"
exit 2
