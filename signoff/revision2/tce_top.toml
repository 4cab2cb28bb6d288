# ==========================================================================
# tce_top.toml -- top level sign-off, second revision
# ==========================================================================

include = "signoff/tce_top.limits.toml"
design  = "designs/tce_top.json"
name    = "tce_top_rev2"

# --------------------------------------------------------------------------
# Build results
# --------------------------------------------------------------------------

# The first revision's results are read from -D first=FOLDER (the top) and
# -D slice=FOLDER, and this revision's from -D build=FOLDER and
# -D clip=FOLDER, with the clip's own sign-off run in -D clip_run=FOLDER.
# The logic is the first revision's, so its synthesized netlist stands as
# this one's.
[vars]
first    = "build/tce_top"
slice    = "build/tce_slice"
clip     = "build/revision2/tce_clip"
clip_run = "build/signoff/tce_clip_rev2"
build    = "build/revision2/tce_top"

[files]
synth = "$first/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# --------------------------------------------------------------------------
# Second revision
# --------------------------------------------------------------------------

# The top is placed and routed again on the narrower die from the first
# revision's final layout, whose logic, scan chains and pins it keeps.
[frozen]
start  = "$first/final.def"
keep   = ["ports", "logic", "pins", "pin_order"]
reason = "the second revision re-places and reroutes the top, which may be rebuffered only, and keeps every pin"

# At least 15% of the first clip's 118.496 um is ceded, so the die is at
# most 867.954 x 239.712 um. It is built at 867.928 um.
[[goal]]
figure = "die_area_um2"
max    = 208058.8

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# The slice is the first revision's layout, and its whole run is the first
# revision's.
[[macro]]
name = "tce_slice"
lef  = "$slice/views/tce_slice.lef"
gds  = "$slice/final.gds"
lib  = { slow = "$slice/views/tce_slice_ss.lib", typical = "$slice/views/tce_slice_tt.lib", fast = "$slice/views/tce_slice_ff.lib" }

[[macro]]
name   = "tce_clip"
lef    = "$clip/views/tce_clip.lef"
gds    = "$clip/final.gds"
lib    = { slow = "$clip/views/tce_clip_ss.lib", typical = "$clip/views/tce_clip_tt.lib", fast = "$clip/views/tce_clip_ff.lib" }
report = "$clip_run/report.json"

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_top.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The specification's port budgets bind in func. Shift keeps the same
# delays, and the scan ports get a budget of their own in each mode.

[[timing.port]]
name      = "axi*"
modes     = ["shift"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "flit*"
modes     = ["shift"]
input_ns  = [0.0, 0.29]
output_ns = [0.0, 0.29]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.05]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs carry nothing while scan_en is held at 0 in func, so their setup is left to the shift mode by a setup-only false path; the testbench asserts scan_en = 0 in every functional run"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, each released through its own two-stage synchronizer in u_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_q", "u_reg_bridge.core_done_q"]
reason = "the register bridge's request level into core_clk and its done level back into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_write_q", "u_reg_bridge.hold_index_q", "u_reg_bridge.hold_wdata_q",
          "u_reg_bridge.core_rdata_q"]
reason = "held from before the request or done level rises, and taken only under an enable that follows from that level's synchronizer"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]",
          "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]",
          "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "bits 31 to 20 of the completion record are reserved and always 0"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register offsets are word aligned, so address bits 1 and 0 select no register"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flops after the floorplan and are stitched by location after global placement"

# --------------------------------------------------------------------------
# Probes in the cells
# --------------------------------------------------------------------------

# The first revision's testbench with its probes, as in the first
# revision's configuration. The RTL is the same, so the root gate and
# read-out checks judge this revision's mutants as they do the first's.
[[extra_bench]]
top      = "tce_tb"
files    = ["tb/tce_tb_pkg.sv", "tb/tce_axi_slave.sv", "tb/tce_flit_sink.sv",
            "tb/tce_cpl_sink.sv", "tb/tce_desc_driver.sv",
            "tb/tce_root_gate_probe.sv", "tb/tce_staging_probe.sv",
            "tb/tce_tb.sv"]
defines  = ["TCE_PROBES"]
plusargs = ["+test=regs", "+test=workload"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"

# --------------------------------------------------------------------------
# Rates of sector-aligned rows
# --------------------------------------------------------------------------

# The boundary test claims line rate for these workloads, whose rows meet
# every line-rate condition of the interface specification, and prints
# their rates for sign-off to judge.
[[goal]]
figure = "bench_pitch96_gbps"
min    = 800.0

[[goal]]
figure = "bench_pitch160_gbps"
min    = 800.0

[[goal]]
figure = "bench_pitch128_gbps"
min    = 800.0

[[goal]]
figure = "bench_start96_gbps"
min    = 800.0

[[goal]]
figure = "bench_reads1k_gbps"
min    = 800.0

[[goal]]
figure = "bench_planes_gbps"
min    = 800.0
