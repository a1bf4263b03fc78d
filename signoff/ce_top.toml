include = "signoff/ce_top.limits.toml"
design = "designs/ce_top.json"

[files]
synth = "build/ce_top/synth.v"
def = "build/ce_top/final.def"
gds = "build/ce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_top_shift.sdc"]

# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "de_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The tester gets 40% of the period of the chain's clock on each side, in both modes.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 5

# Clocks, raw resets and the scan enable have no budget, only the driver of every input.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "ce_slice"
lef = "build/ce_slice/views/ce_slice.lef"
gds = "build/ce_slice/final.gds"
lib = { slow = "build/ce_slice/views/ce_slice_SS.lib", typical = "build/ce_slice/views/ce_slice_TT.lib", fast = "build/ce_slice/views/ce_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after global placement, and the tree stage puts each chain in clock-tree order before timing repair"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q*", "u_regs.acknowledge_q*"]
reason = "four-phase request and acknowledge, each a level that stays up until the other side answers, into a two-stage ce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address_q*", "u_apb_slave.data_q*", "u_apb_slave.write_q*"]
reason = "held while the request is up, and taken by the core only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data_q*", "u_regs.response_error_q*"]
reason = "loaded with the acknowledge and held until the next request, and taken by the APB side only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_q*"]
to = ["u_core_ready_sync.stage1_q*"]
reason = "the synchronized core reset, a level that changes only at a core reset, tells the APB side to refuse accesses"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins; each reaches the data input of its own two-stage reset synchronizer, and rst_n also gates the three AXI valids at the ports, which the fabric's port takes with the same pin as its ARESETn"

# Shift mode has no entry of its own: sign-off searches no crossing in it, and the SDC gives both
# pins an input delay, so a second entry would match nothing. The tester holds both resets high
# during shift.

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst", "axi_wstrb"]
reason = "every burst is INCR of 32-byte beats with all strobes set, so these fields are tied"

[[allow]]
what = "constant_output"
names = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst has at most 16 beats, so the upper length bits are tied to 0"

[[allow]]
what = "unread_input"
names = ["cmd_addr[0]", "cmd_addr[1]", "cmd_addr[2]", "cmd_addr[3]", "cmd_addr[4]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "loads start on a 32-byte beat and registers on a 32-bit word, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "with a single ID and no exclusive access only bit 1 of a response tells an error, and the read length is counted"

# Dumps under AW back-pressure and held write responses, which the bench's own fabric does not
# offer, since it raises WREADY only for a burst whose AW it has taken. The command counts this
# bench for coverage and mutants; make bench-latency runs it on its own, in CI.
[[extra_bench]]
top = "ce_latency_tb"
files = ["tb/ce_tb_pkg.sv", "tests/ce_latency_tb.sv"]
plusargs = ["+test=latency"]

[power]
workload = "test=workload"

# Release 1.1's own targets on cells and power have no bound here and are held by
# `make job-targets`, which reads them from runs/signoff.csv. The record keeps only the main
# figures and each goal's formula under the goal's own name, so the figures that it lacks are
# copied under a name of their own.
[[goal]]
figure = "record_placed_cells"
value = "placed_cells"

[[goal]]
figure = "record_macro_power_mw"
value = "macro_power_mw"

[[goal]]
figure = "record_clock_power_mw"
value = "clock_power_mw"

[[goal]]
figure = "record_sequential_power_mw"
value = "sequential_power_mw"

[[goal]]
figure = "record_combinational_power_mw"
value = "combinational_power_mw"

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
