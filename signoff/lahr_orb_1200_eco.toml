# Release 2.2.1: the link pause as a metal-only ECO on the routed database
# of release 2.2. The grade's locked limits and goals; the design is the
# patched copy that make eco builds, and the layout is the ECO's. The rest
# repeats release 2.2's configuration, which stays as it is.
include = "signoff/lahr_orb_1200.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/lahr_orb.v"
def = "build/eco/final/lahr_orb.def"
gds = "build/eco/final/lahr_orb.gds"

# Start of the ECO: release 2.2's final layout, rebuilt from its own commit
# and checked against its recorded checksum by make release-2.2. Only metal
# and via masks up to M5 may change: the cells and fill, the ports, pins, pin
# order and outline, and every shape of M6 to M9 and of the vias above M5
# stay as they were.
[frozen]
start = "build/release-2.2/src/build/lahr_orb/final/lahr_orb.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the ECO's lists give: 14 new, 22 rewired and routed again,
# and bist_mode's net trimmed at the two pins that it gives up
[[goal]]
figure = "nets_rerouted"
min = 37
max = 37

# No macro clock edge or enable while test_mode is 1 in the bench (release
# 1.1's gain, kept)
[[goal]]
figure = "bench_macro_test_mode_events"
max = 0

# Release 2.1 gates the registers that load rarely, for at most 95.0 mW on
# the workload at TT in func with the macros' 2.85 mW each (release 2.0.1:
# 101.89 mW)
[[goal]]
figure = "power_mw"
max = 95.0

[[mode]]
name = "func"
sdc = ["sdc/lahr_orb_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/lahr_orb_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lahr_orb_shift.sdc"]

# The tester's 5 ns scan budget holds in every mode. Outside shift the chains
# are held, so the SDC of those modes also gives the scan ports their delays.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n", "tdr_rst_n"]
modes = ["func", "mbist"]
reason = "each reset port is asynchronous and is released through a reset synchronizer in every domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n", "tdr_rst_n"]
modes = ["shift"]
reason = "in scan test test_mode takes each raw reset around the synchronizer stages, and the tester drives it with the shift clock"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "the APB side's request of the four-phase handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge"]
reason = "the core side's acknowledge of the four-phase handshake, into apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_reset_flag.reset_out"]
reason = "the core-in-reset flag of the APB side, into clk, so that the core serves nothing until it has seen the flag fall"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_word", "u_apb_regs.request_control_write", "u_apb_regs.request_control_value", "spare_16_SDFHx1_0"]
reason = "access fields held by the APB side while its request is up, read by the core only when the synchronized request serves them; the ECO's spare flop spare_16_SDFHx1_0 is request_control_value[2], the pause bit, behind the same clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data"]
reason = "read data held by the core while it acknowledges, taken by the APB side only on the synchronized acknowledge"

# Memory test start and result
[[crossing]]
scheme = "synchroniser"
from = ["u_tdr.start"]
reason = "the start level of the register segment, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done"]
reason = "the done level of the BIST controller, into tdr_tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_collar[*].fail"]
reason = "fail bits that stay steady while done is high, captured by the segment only with the synchronized done; a core reset clears them with done two tdr_tck edges before the synchronized done falls, a fault of releases 2.2 and 2.2.1 that release 2.2.2 mends"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_strb[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the APB registers decode word addresses, and the only writable register, CONTROL, has three bits in byte 0, so the low address bits, the upper strobes and write data bits 31 to 3 are read by nothing"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Each table entry in turn holds a lone request that a younger one on its line waits for
[[extra_bench]]
top = "table_line_tb"
files = ["build/eco/src/tb/orb_bench_pkg.sv", "build/eco/src/tb/orb_mesh_stop.sv", "build/eco/src/tb/orb_link_layer.sv", "build/eco/src/tb/orb_apb_master.sv", "build/eco/src/tb/orb_tap_model.sv", "build/eco/src/tb/orb_reference_model.sv", "tests/table_line_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+seed=1"]
