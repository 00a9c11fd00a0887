# Port slacks of the delivered netlist under one constraints file

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_SDC_CORNER)
set role $::env(VIEW_SDC_ROLE)

# Read the kit's cells at the corner, every Vt, and the macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEW_SDC_NETLIST)
if {![link_design zeravshan_rx]} {
  puts "view_sdc: ERROR the netlist does not link"
  exit 1
}

# Read the parasitics first for the flow's constraints, whose helper measures the trees as it reads them
set spef $::env(VIEW_SDC_SPEF)
if {$role eq "reference"} {
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built 1
}

# Read the constraints between markers, so that every message of the reading can be told apart
puts "view_sdc: reading $::env(VIEW_SDC_FILE)"
if {[catch {read_sdc $::env(VIEW_SDC_FILE)} message]} {
  puts "view_sdc: ERROR reading $::env(VIEW_SDC_FILE): $message"
  exit 1
}
puts "view_sdc: read"

# Read a delivered file's parasitics after it, in the order that the integration notes give
if {$role eq "delivered" && $spef ne ""} {
  read_spef $spef
}
set_propagated_clock [all_clocks]

# Leave common path credit out, which a budget at a reference register earns and a plain budget can't
set sta_crpr_enabled 0

# List the ports that miss a delay, the endpoints that nothing constrains and the registers without a clock
puts "view_sdc: setup checks"
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "view_sdc: setup checks end"

# Print the worst setup and hold slack of every port, and which ports are clocks
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "clock [get_full_name $source]"
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "view_sdc: done"
