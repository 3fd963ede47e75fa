# The 1.2 GHz grade (release 2.0.1, release 2.1 with its clock gates on the
# registers, and release 2.2 with spare cells in its base layers): clk at
# 833 ps in func and mbist, the mesh and link budgets
# as 40% and 45% of the period, in release 1.1's outline, ports, pins and pin
# order. The locked limits of the grade, the design of main (release 1.1's
# change folded in) and the layout of main's flow.
include = "signoff/lahr_orb_1200.limits.toml"
design = "design.json"

[files]
synth = "build/lahr_orb/synth/lahr_orb.v"
def = "build/lahr_orb/final/lahr_orb.def"
gds = "build/lahr_orb/final/lahr_orb.gds"

# The grade takes release 1.1's place on the chip: its final layout, rebuilt
# from its own commit and checked against its recorded checksum by make
# release-1.1, is the start, and the grade keeps its ports, pins, pin order
# and outline
[frozen]
start = "build/release-1.1/src/build/eco/final/lahr_orb.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
from = ["u_apb_regs.request_word", "u_apb_regs.request_control_write", "u_apb_regs.request_control_value"]
reason = "access fields held by the APB side while its request is up, read by the core only when the synchronized request serves them"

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
names = ["apb_addr[0]", "apb_addr[1]", "apb_strb[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the APB registers decode word addresses, and the only writable register, CONTROL, has two bits in byte 0, so the low address bits, the upper strobes and write data bits 31 to 2 are read by nothing"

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
files = ["tb/orb_bench_pkg.sv", "tb/orb_mesh_stop.sv", "tb/orb_link_layer.sv", "tb/orb_apb_master.sv", "tb/orb_tap_model.sv", "tb/orb_reference_model.sv", "tests/table_line_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1"]
