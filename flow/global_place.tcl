# Global placement and scan stitching

source flow/setup.tcl
load_design $flow_dir/floorplan.odb

# Fix the slice array's registers and their clock gates on their sites
source $flow_dir/slices.tcl

# Place, stitch the chains by place, then settle the cells around the new wires
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source flow/stitch.tcl
global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1

# Move the other clock gates beside their registers, for detailed placement to legalize
source flow/gate_place.tcl

estimate_parasitics -placement
report_stage_timing global_place
save_stage global_place
