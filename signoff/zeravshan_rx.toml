include = "signoff/zeravshan_rx.limits.toml"
design = "design.json"

# The mutants check's proofs on a design of this size take several minutes each: give every tool four times its time-out
patience = 4

[files]
synth = "build/flow/synth/zeravshan_rx.v"
def = "build/flow/final/zeravshan_rx.def"
gds = "build/flow/final/zeravshan_rx.gds"

# Flip-chip bumps over the block, 16 um pads at a pitch of 43.2 um in a checkerboard of VDD and VSS: four columns
# at 28.8, 72.0, 115.2 and 158.4 um and three rows at 15.4, 58.6 and 101.8 um. Each bump feeds the three M9 straps of
# its net that lie under its pad, at three points 6 um apart along each.
[power]
sources.VDD = [
  ["M9", 21.96, 9.39], ["M9", 21.96, 15.39], ["M9", 21.96, 21.39],
  ["M9", 27.36, 9.39], ["M9", 27.36, 15.39], ["M9", 27.36, 21.39],
  ["M9", 32.76, 9.39], ["M9", 32.76, 15.39], ["M9", 32.76, 21.39],
  ["M9", 21.96, 95.79], ["M9", 21.96, 101.79], ["M9", 21.96, 107.79],
  ["M9", 27.36, 95.79], ["M9", 27.36, 101.79], ["M9", 27.36, 107.79],
  ["M9", 32.76, 95.79], ["M9", 32.76, 101.79], ["M9", 32.76, 107.79],
  ["M9", 65.16, 52.59], ["M9", 65.16, 58.59], ["M9", 65.16, 64.59],
  ["M9", 70.56, 52.59], ["M9", 70.56, 58.59], ["M9", 70.56, 64.59],
  ["M9", 75.96, 52.59], ["M9", 75.96, 58.59], ["M9", 75.96, 64.59],
  ["M9", 108.36, 9.39], ["M9", 108.36, 15.39], ["M9", 108.36, 21.39],
  ["M9", 113.76, 9.39], ["M9", 113.76, 15.39], ["M9", 113.76, 21.39],
  ["M9", 119.16, 9.39], ["M9", 119.16, 15.39], ["M9", 119.16, 21.39],
  ["M9", 108.36, 95.79], ["M9", 108.36, 101.79], ["M9", 108.36, 107.79],
  ["M9", 113.76, 95.79], ["M9", 113.76, 101.79], ["M9", 113.76, 107.79],
  ["M9", 119.16, 95.79], ["M9", 119.16, 101.79], ["M9", 119.16, 107.79],
  ["M9", 151.56, 52.59], ["M9", 151.56, 58.59], ["M9", 151.56, 64.59],
  ["M9", 156.96, 52.59], ["M9", 156.96, 58.59], ["M9", 156.96, 64.59],
  ["M9", 162.36, 52.59], ["M9", 162.36, 58.59], ["M9", 162.36, 64.59],
]
sources.VSS = [
  ["M9", 24.76, 52.59], ["M9", 24.76, 58.59], ["M9", 24.76, 64.59],
  ["M9", 30.16, 52.59], ["M9", 30.16, 58.59], ["M9", 30.16, 64.59],
  ["M9", 35.56, 52.59], ["M9", 35.56, 58.59], ["M9", 35.56, 64.59],
  ["M9", 67.96, 9.39], ["M9", 67.96, 15.39], ["M9", 67.96, 21.39],
  ["M9", 73.36, 9.39], ["M9", 73.36, 15.39], ["M9", 73.36, 21.39],
  ["M9", 78.76, 9.39], ["M9", 78.76, 15.39], ["M9", 78.76, 21.39],
  ["M9", 67.96, 95.79], ["M9", 67.96, 101.79], ["M9", 67.96, 107.79],
  ["M9", 73.36, 95.79], ["M9", 73.36, 101.79], ["M9", 73.36, 107.79],
  ["M9", 78.76, 95.79], ["M9", 78.76, 101.79], ["M9", 78.76, 107.79],
  ["M9", 111.16, 52.59], ["M9", 111.16, 58.59], ["M9", 111.16, 64.59],
  ["M9", 116.56, 52.59], ["M9", 116.56, 58.59], ["M9", 116.56, 64.59],
  ["M9", 121.96, 52.59], ["M9", 121.96, 58.59], ["M9", 121.96, 64.59],
  ["M9", 154.36, 9.39], ["M9", 154.36, 15.39], ["M9", 154.36, 21.39],
  ["M9", 159.76, 9.39], ["M9", 159.76, 15.39], ["M9", 159.76, 21.39],
  ["M9", 165.16, 9.39], ["M9", 165.16, 15.39], ["M9", 165.16, 21.39],
  ["M9", 154.36, 95.79], ["M9", 154.36, 101.79], ["M9", 154.36, 107.79],
  ["M9", 159.76, 95.79], ["M9", 159.76, 101.79], ["M9", 159.76, 107.79],
  ["M9", 165.16, 95.79], ["M9", 165.16, 101.79], ["M9", 165.16, 107.79],
]

# Functional mode: scan_en held at 0 by the SDC
[[mode]]
name = "func"
sdc = ["flow/constraints/zeravshan_rx_func.sdc"]

# Scan shift: both clocks at 200 MHz, scan_en free
[[mode]]
name = "shift"
sdc = ["flow/constraints/zeravshan_rx_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The kit's register-file model has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Drivers and loads that the specification chooses for every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional use: idle, but timed at half the core period because the scan flops check their scan inputs
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "chest_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "rng_corr_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# Crossings between the clocks and from the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.meta", "u_reset_ctrl.u_fabric_reset_sync.meta"]
reason = "each reset port is asynchronous and enters only its domain's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_request", "u_reset_ctrl.fabric_request", "u_reset_ctrl.core_ack", "u_reset_ctrl.fabric_ack"]
gated_by = ["u_reset_ctrl.core_request", "u_reset_ctrl.fabric_request"]
reason = "four-phase reset handshake between the domains, each level through a zrx_sync; a port reset clears the acknowledge's synchroniser only while its own side's request is raised, so it follows the acknowledge while the side waits for it to drop (R30)"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
gated_by = ["u_reset_ctrl.core_rst", "u_reset_ctrl.core_ack", "u_reset_ctrl.u_fabric_request_sync.q",
            "u_reset_ctrl.fabric_rst", "u_reset_ctrl.fabric_ack", "u_reset_ctrl.u_core_request_sync.q",
            "u_out_fifo.hold_seen"]
reason = "Gray-coded FIFO pointers, each through a zrx_sync that the domain's reset hold clears, the write pointer's from the hold's second cycle so that the drop count reads the core's last pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.send_request", "u_config_cdc.core_ack"]
gated_by = ["u_reset_ctrl.core_rst", "u_reset_ctrl.core_ack", "u_reset_ctrl.u_fabric_request_sync.q",
            "u_reset_ctrl.fabric_rst", "u_reset_ctrl.fabric_ack", "u_reset_ctrl.u_core_request_sync.q"]
reason = "request and acknowledge of the configuration handshake, each through a zrx_sync that the domain's reset hold clears"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.send_settings", "u_config_cdc.send_toggle"]
reason = "configuration words and the arm toggle, held while the request is up and taken only after its synchroniser"

# Hand-off views kept in views/, written by make views from the routed layout
[[rebuilt]]
committed = "views/zeravshan_rx.lef"
built = "build/views/zeravshan_rx.lef"

[[rebuilt]]
committed = "views/zeravshan_rx_ss.lib"
built = "build/views/zeravshan_rx_ss.lib"

[[rebuilt]]
committed = "views/zeravshan_rx_ff.lib"
built = "build/views/zeravshan_rx_ff.lib"

# Power of the workload run at the typical corner. The standard cells may draw at most 0.75 times release 2.0's
# 21.135 mW (40.911 mW less 19.776 mW in the macros, sign-off run 16), and the whole block at most 32.7 mW, 20% below
# release 2.0's 40.91 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.85

[[goal]]
figure = "power_mw"
max = 32.7
