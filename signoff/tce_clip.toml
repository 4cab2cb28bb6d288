# ==========================================================================
# tce_clip.toml -- box clip sign-off configuration
# ==========================================================================

include = "signoff/tce_clip.limits.toml"
design  = "designs/tce_clip.json"

# --------------------------------------------------------------------------
# Build results
# --------------------------------------------------------------------------

# Another build of this level is judged with -D build=FOLDER.
[vars]
build = "build/tce_clip"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# The testbench runs the rest of the RTL, whose slices hold these two.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tce_clip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_clip.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The level's own budgets, as derived in Pitohui-TCE timing budgets,
# section 3.

[[timing.port]]
name      = "desc_*"
input_ns  = [0.06, 0.48]
output_ns = [0.0, 0.48]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "row*"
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
# packet read-out, and one bound to the clip's row and completion link ports,
# which judges the words held between transfers. The sign-off bench may not
# reach inside the design, so they run here, where they count for coverage
# and mutants.
[[extra_bench]]
top      = "tce_tb"
files    = ["rtl/common/tce_sync.sv", "rtl/common/tce_sram_128x64.sv",
            "rtl/common/tce_sram_256x128.sv", "rtl/slice/tce_root_clock.sv",
            "rtl/slice/tce_row_link_rx.sv", "rtl/slice/tce_plan_context.sv",
            "rtl/slice/tce_plan_skid.sv", "rtl/slice/tce_read_plan.sv",
            "rtl/slice/tce_entry_prep.sv", "rtl/slice/tce_step_ctrl.sv",
            "rtl/slice/tce_dispatch.sv", "rtl/slice/tce_tracker.sv",
            "rtl/slice/tce_resp_buffer.sv", "rtl/slice/tce_compact.sv",
            "rtl/slice/tce_rotate.sv", "rtl/slice/tce_merge.sv",
            "rtl/slice/tce_staging.sv", "rtl/slice/tce_readout.sv",
            "rtl/slice/tce_cpl_tx.sv", "rtl/slice/tce_slice.sv",
            "rtl/top/tce_payload_stage.sv", "rtl/top/tce_payload_pipe.sv",
            "rtl/top/tce_control_pipe.sv", "rtl/top/tce_reset.sv",
            "rtl/top/tce_desc_link.sv", "rtl/top/tce_cpl_link.sv",
            "rtl/top/tce_reg_bridge.sv", "rtl/top/tce_event_counter.sv",
            "rtl/top/tce_regs.sv", "rtl/top/tce_top.sv", "tb/tce_tb_pkg.sv",
            "tb/tce_axi_slave.sv", "tb/tce_flit_sink.sv",
            "tb/tce_cpl_sink.sv", "tb/tce_desc_driver.sv",
            "tb/tce_root_gate_probe.sv", "tb/tce_staging_probe.sv",
            "tb/tce_tb.sv", "tb/tce_link_probe.sv"]
defines  = ["TCE_PROBES", "TCE_LINK_PROBE"]
plusargs = ["+test=regs", "+test=workload"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
