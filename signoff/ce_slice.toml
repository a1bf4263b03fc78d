include = "signoff/ce_slice.limits.toml"
design = "designs/ce_slice.json"

[files]
synth = "build/ce_slice/synth.v"
def = "build/ce_slice/final.def"
gds = "build/ce_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_slice_shift.sdc"]

# The top gets 65% of the period on each side of every slice data and scan port, in both modes.
[[timing.port]]
name = "req_*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dmp_*"
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
input_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The clock and the scan enable have no budget, only the driver of every input.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The dump buffer's macro is only in the top's RTL, which the bench builds around the slice.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The slice at its own ports, with the bench in the top's place. An extra bench counts for
# the coverage and mutant checks only while the design is open, never at a release.
[[extra_bench]]
top = "ce_slice_tb"
files = ["tb/ce_slice_tb.sv"]
plusargs = ["+test=slice_directed", "+test=slice_random +seed=1", "+test=slice_random +seed=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched by location after global placement, and the tree stage puts each chain in clock-tree order before timing repair"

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
