# Fill, final database and timing on extracted wires

set corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
load_design $flow_dir/eco.odb
set_propagated_clock [all_clocks]

# Fill every gap in the rows, in the Vt of the cells beside it, so that each n-well reaches a tap
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the final database, DEF and netlist, before extraction drops the router's patches
check_spares final
file mkdir $flow_dir/final
write_db $flow_dir/final/zeravshan_rx.odb
write_def $flow_dir/final/zeravshan_rx.def
write_verilog -remove_cells $fillers $flow_dir/final/zeravshan_rx.v

# Count the router's markers afresh
detailed_route -check_only -output_drc $flow_dir/final/drc.rpt

# Time on extracted parasitics, read back as SPEF as sign-off reads them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/zeravshan_rx.spef
read_spef $flow_dir/final/zeravshan_rx.spef
report_clock_latency -digits 1
report_stage_timing final
report_corner_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final.electrical.rpt
