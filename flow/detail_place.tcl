# Repair and detailed placement

source flow/setup.tcl
load_design $flow_dir/global_place.odb

estimate_parasitics -placement
repair_design

# Collect the scan_en buffer tree that repair_design built
set scan_tree [list [get_nets scan_en]]
set pending [list scan_en]
while {[llength $pending]} {
  set net [[ord::get_db_block] findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pending [$out getName]
        lappend scan_tree [get_nets [$out getName]]
      }
    }
  }
}
puts "scan_en tree: [llength $scan_tree] nets"

# Size and buffer for setup, keeping the logic's form so that the equivalence check stays quick
# The scan_en tree is held out of it: functional mode holds scan_en at 0, and the setup repair rebuffered the tree 22 deep.
set_dont_touch $scan_tree
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_touch $scan_tree
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing placed
save_stage placed
