# ==========================================================================
# tce_slice.toml -- port slice sign-off configuration
# ==========================================================================

include = "signoff/tce_slice.limits.toml"
design  = "designs/tce_slice.json"

# --------------------------------------------------------------------------
# Build results
# --------------------------------------------------------------------------

# Another build of this level is judged with -D build=FOLDER.
[vars]
build = "build/tce_slice"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The testbench runs the rest of the RTL, whose clip holds this one.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tce_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_slice.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The level's own budgets, as derived in Pitohui-TCE timing budgets,
# section 3.

[[timing.port]]
name      = "axi_*"
input_ns  = [-0.01, 0.31]
output_ns = [-0.01, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "flit_*"
input_ns  = [-0.01, 0.35]
output_ns = [-0.01, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "row_*"
input_ns  = [0.06, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cpl_*"
input_ns  = [0.06, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
input_ns  = [0.06, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ctl_*"
input_ns  = [0.06, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.06, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]"]
reason = "every read is of one 128-byte window, so the low seven address bits are 0"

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

# The same testbench with checkers bound to the kit's clock gate cells and
# to the staging macros, which judge the root clock gates and measure the
# packet read-out. The sign-off bench may not reach inside the design, so
# they run here, where they count for coverage and mutants.
[[extra_bench]]
top      = "tce_tb"
files    = ["rtl/common/tce_sync.sv", "rtl/common/tce_sram_64x256.sv",
            "rtl/clip/tce_clip_clocking.sv", "rtl/clip/tce_desc_intake.sv",
            "rtl/clip/tce_multiplier.sv", "rtl/clip/tce_stride_divider.sv",
            "rtl/clip/tce_walk_setup.sv", "rtl/clip/tce_row_walker.sv",
            "rtl/clip/tce_row_link_tx.sv", "rtl/clip/tce_clip_cpl_tx.sv",
            "rtl/clip/tce_clip.sv", "rtl/top/tce_payload_stage.sv",
            "rtl/top/tce_payload_pipe.sv", "rtl/top/tce_control_pipe.sv",
            "rtl/top/tce_reset.sv", "rtl/top/tce_desc_link.sv",
            "rtl/top/tce_cpl_link.sv", "rtl/top/tce_reg_bridge.sv",
            "rtl/top/tce_event_counter.sv", "rtl/top/tce_regs.sv",
            "rtl/top/tce_top.sv", "tb/tce_tb_pkg.sv", "tb/tce_axi_slave.sv",
            "tb/tce_flit_sink.sv", "tb/tce_cpl_sink.sv",
            "tb/tce_desc_driver.sv", "tb/tce_root_gate_probe.sv",
            "tb/tce_staging_probe.sv", "tb/tce_tb.sv"]
defines  = ["TCE_PROBES"]
plusargs = ["+test=regs", "+test=workload"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
