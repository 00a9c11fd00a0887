# Synthesized netlist of an ECO release: the previous release's synthesized netlist with the same netlist change

source flow/setup.tcl
read_verilog $::env(ECO_SYNTH_START)
link_design zeravshan_rx

# Apply the change, whose gates carry no places here
source $::env(ECO_CHANGE)
puts "eco synth: [llength [[ord::get_db_block] getInsts]] instances after the change"
write_verilog $::env(ECO_SYNTH_OUT)
