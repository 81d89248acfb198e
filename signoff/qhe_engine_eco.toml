include = "signoff/qhe_engine.limits.toml"
design = "designs/qhe_engine.json"
patience = 4

# The kit update ECO of the frozen top; synthesis is unchanged
[files]
synth = "build/qhe_engine/1_synth.v"
def = "build/qhe_engine_eco/7_final.def"
gds = "build/qhe_engine_eco/7_final.gds"

[frozen]
start = "build/qhe_engine/6_eco.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the frozen top, whose floorplan and pins stay as they are; the start is the routed top before fill, of which the frozen final layout is the filled copy"

# Updated kit: the installed LVT Liberty, the SLVT combinational Liberty
# without the banned cells, and extraction rules with the raised wire
# capacitance
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "build/kit_update/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
]

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "build/kit_update/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
]

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "build/kit_update/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
]

# Added and resized cells against the frozen cell count, removed cells
# counted back in
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.10

# Hardened slice, from its own ECO
[[macro]]
name = "qhe_slice"
lef = "build/qhe_slice_eco/views/qhe_slice.lef"
gds = "build/qhe_slice_eco/7_final.gds"
lib = { slow = "build/qhe_slice_eco/views/qhe_slice_slow.lib", typical = "build/qhe_slice_eco/views/qhe_slice_typical.lib", fast = "build/qhe_slice_eco/views/qhe_slice_fast.lib" }

# Memories inside the slices, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/qhe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/qhe_engine.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL passes the slices' chains through and ties the top's own scan_out bits low"

# Port budgets beyond the specification's, which bind in functional mode only
[[timing.port]]
name = "fe_lane_*"
modes = ["shift"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "dp_ready"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dp_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Reset pins and the resets carried between the clocks
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n", "u_reset_ctrl.u_core_sync.stage2_q*", "u_reset_ctrl.u_fe_sync.stage2_q*"]
reason = "outside reset pins, asserted asynchronously, and each synchronized reset sent into the other clock; every one enters a two-flop synchronizer alone"

# FIFO pointers and drop reports
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.write_gray_q*", "g_lane*.u_fifo.read_gray_q*", "g_lane*.u_fifo.drop_gray_q*", "g_lane*.u_fifo.control_toggle_q*"]
gated_by = ["u_reset_ctrl.read_rst_q*", "u_reset_ctrl.write_rst_q*"]
reason = "Gray write and read pointers, the Gray drop counter and the control-drop toggle, each through a two-flop synchronizer cleared by its own side's FIFO reset"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.g_word*.word_q*"]
reason = "a FIFO word is loaded into the head register only once the synchronized write pointer shows it, and stays unchanged until the read pointer has passed it"

[power]
# Feed points under the bump array on M9, one bump a rail every 40 um and none in the TSV field, each
# covering 16 um of its strap. The slices' power comes from their own runs, which count 2.5 mW for each SRAM.
# Generated by scripts/bump_sources.py --def build/qhe_engine/7_final.def
sources.VDD = [
  ["M9", 16.056, 12.000], ["M9", 16.056, 20.000], ["M9", 16.056, 28.000], ["M9", 16.056, 52.000],
  ["M9", 16.056, 60.000], ["M9", 16.056, 68.000], ["M9", 16.056, 92.000], ["M9", 16.056, 100.000],
  ["M9", 16.056, 108.000], ["M9", 16.056, 132.000], ["M9", 16.056, 140.000], ["M9", 16.056, 148.000],
  ["M9", 16.056, 172.000], ["M9", 16.056, 180.000], ["M9", 16.056, 188.000], ["M9", 16.056, 212.000],
  ["M9", 16.056, 220.000], ["M9", 16.056, 228.000], ["M9", 16.056, 252.000], ["M9", 16.056, 260.000],
  ["M9", 16.056, 268.000], ["M9", 16.056, 292.000], ["M9", 16.056, 300.000], ["M9", 16.056, 308.000],
  ["M9", 16.056, 332.000], ["M9", 16.056, 340.000], ["M9", 16.056, 348.000], ["M9", 56.056, 12.000],
  ["M9", 56.056, 20.000], ["M9", 56.056, 28.000], ["M9", 56.056, 52.000], ["M9", 56.056, 60.000],
  ["M9", 56.056, 68.000], ["M9", 56.056, 92.000], ["M9", 56.056, 100.000], ["M9", 56.056, 108.000],
  ["M9", 56.056, 132.000], ["M9", 56.056, 140.000], ["M9", 56.056, 148.000], ["M9", 56.056, 172.000],
  ["M9", 56.056, 180.000], ["M9", 56.056, 188.000], ["M9", 56.056, 212.000], ["M9", 56.056, 220.000],
  ["M9", 56.056, 228.000], ["M9", 56.056, 252.000], ["M9", 56.056, 260.000], ["M9", 56.056, 268.000],
  ["M9", 56.056, 292.000], ["M9", 56.056, 300.000], ["M9", 56.056, 308.000], ["M9", 56.056, 332.000],
  ["M9", 56.056, 340.000], ["M9", 56.056, 348.000], ["M9", 96.056, 12.000], ["M9", 96.056, 20.000],
  ["M9", 96.056, 28.000], ["M9", 96.056, 52.000], ["M9", 96.056, 60.000], ["M9", 96.056, 68.000],
  ["M9", 96.056, 92.000], ["M9", 96.056, 100.000], ["M9", 96.056, 108.000], ["M9", 96.056, 132.000],
  ["M9", 96.056, 140.000], ["M9", 96.056, 148.000], ["M9", 96.056, 172.000], ["M9", 96.056, 180.000],
  ["M9", 96.056, 188.000], ["M9", 96.056, 212.000], ["M9", 96.056, 220.000], ["M9", 96.056, 228.000],
  ["M9", 96.056, 252.000], ["M9", 96.056, 260.000], ["M9", 96.056, 268.000], ["M9", 96.056, 292.000],
  ["M9", 96.056, 300.000], ["M9", 96.056, 308.000], ["M9", 96.056, 332.000], ["M9", 96.056, 340.000],
  ["M9", 96.056, 348.000], ["M9", 136.056, 12.000], ["M9", 136.056, 20.000], ["M9", 136.056, 28.000],
  ["M9", 136.056, 52.000], ["M9", 136.056, 60.000], ["M9", 136.056, 68.000], ["M9", 136.056, 92.000],
  ["M9", 136.056, 100.000], ["M9", 136.056, 108.000], ["M9", 136.056, 132.000], ["M9", 136.056, 140.000],
  ["M9", 136.056, 148.000], ["M9", 136.056, 172.000], ["M9", 136.056, 180.000], ["M9", 136.056, 188.000],
  ["M9", 136.056, 212.000], ["M9", 136.056, 220.000], ["M9", 136.056, 228.000], ["M9", 136.056, 252.000],
  ["M9", 136.056, 260.000], ["M9", 136.056, 268.000], ["M9", 136.056, 292.000], ["M9", 136.056, 300.000],
  ["M9", 136.056, 308.000], ["M9", 136.056, 332.000], ["M9", 136.056, 340.000], ["M9", 136.056, 348.000],
  ["M9", 176.056, 12.000], ["M9", 176.056, 20.000], ["M9", 176.056, 28.000], ["M9", 176.056, 52.000],
  ["M9", 176.056, 60.000], ["M9", 176.056, 68.000], ["M9", 176.056, 92.000], ["M9", 176.056, 100.000],
  ["M9", 176.056, 108.000], ["M9", 176.056, 132.000], ["M9", 176.056, 140.000], ["M9", 176.056, 148.000],
  ["M9", 176.056, 172.000], ["M9", 176.056, 180.000], ["M9", 176.056, 188.000], ["M9", 176.056, 212.000],
  ["M9", 176.056, 220.000], ["M9", 176.056, 228.000], ["M9", 176.056, 252.000], ["M9", 176.056, 260.000],
  ["M9", 176.056, 268.000], ["M9", 176.056, 292.000], ["M9", 176.056, 300.000], ["M9", 176.056, 308.000],
  ["M9", 176.056, 332.000], ["M9", 176.056, 340.000], ["M9", 176.056, 348.000], ["M9", 216.056, 12.000],
  ["M9", 216.056, 20.000], ["M9", 216.056, 28.000], ["M9", 216.056, 52.000], ["M9", 216.056, 60.000],
  ["M9", 216.056, 68.000], ["M9", 216.056, 92.000], ["M9", 216.056, 100.000], ["M9", 216.056, 108.000],
  ["M9", 216.056, 132.000], ["M9", 216.056, 140.000], ["M9", 216.056, 148.000], ["M9", 216.056, 172.000],
  ["M9", 216.056, 180.000], ["M9", 216.056, 188.000], ["M9", 216.056, 212.000], ["M9", 216.056, 220.000],
  ["M9", 216.056, 228.000], ["M9", 216.056, 252.000], ["M9", 216.056, 260.000], ["M9", 216.056, 268.000],
  ["M9", 216.056, 292.000], ["M9", 216.056, 300.000], ["M9", 216.056, 308.000], ["M9", 216.056, 332.000],
  ["M9", 216.056, 340.000], ["M9", 216.056, 348.000], ["M9", 256.056, 12.000], ["M9", 256.056, 20.000],
  ["M9", 256.056, 28.000], ["M9", 256.056, 52.000], ["M9", 256.056, 60.000], ["M9", 256.056, 68.000],
  ["M9", 256.056, 92.000], ["M9", 256.056, 100.000], ["M9", 256.056, 108.000], ["M9", 256.056, 132.000],
  ["M9", 256.056, 140.000], ["M9", 256.056, 148.000], ["M9", 256.056, 252.000], ["M9", 256.056, 260.000],
  ["M9", 256.056, 268.000], ["M9", 256.056, 292.000], ["M9", 256.056, 300.000], ["M9", 256.056, 308.000],
  ["M9", 256.056, 332.000], ["M9", 256.056, 340.000], ["M9", 256.056, 348.000], ["M9", 296.056, 12.000],
  ["M9", 296.056, 20.000], ["M9", 296.056, 28.000], ["M9", 296.056, 52.000], ["M9", 296.056, 60.000],
  ["M9", 296.056, 68.000], ["M9", 296.056, 92.000], ["M9", 296.056, 100.000], ["M9", 296.056, 108.000],
  ["M9", 296.056, 132.000], ["M9", 296.056, 140.000], ["M9", 296.056, 148.000], ["M9", 296.056, 172.000],
  ["M9", 296.056, 180.000], ["M9", 296.056, 188.000], ["M9", 296.056, 212.000], ["M9", 296.056, 220.000],
  ["M9", 296.056, 228.000], ["M9", 296.056, 252.000], ["M9", 296.056, 260.000], ["M9", 296.056, 268.000],
  ["M9", 296.056, 292.000], ["M9", 296.056, 300.000], ["M9", 296.056, 308.000], ["M9", 296.056, 332.000],
  ["M9", 296.056, 340.000], ["M9", 296.056, 348.000], ["M9", 336.056, 12.000], ["M9", 336.056, 20.000],
  ["M9", 336.056, 28.000], ["M9", 336.056, 52.000], ["M9", 336.056, 60.000], ["M9", 336.056, 68.000],
  ["M9", 336.056, 92.000], ["M9", 336.056, 100.000], ["M9", 336.056, 108.000], ["M9", 336.056, 132.000],
  ["M9", 336.056, 140.000], ["M9", 336.056, 148.000], ["M9", 336.056, 172.000], ["M9", 336.056, 180.000],
  ["M9", 336.056, 188.000], ["M9", 336.056, 212.000], ["M9", 336.056, 220.000], ["M9", 336.056, 228.000],
  ["M9", 336.056, 252.000], ["M9", 336.056, 260.000], ["M9", 336.056, 268.000], ["M9", 336.056, 292.000],
  ["M9", 336.056, 300.000], ["M9", 336.056, 308.000], ["M9", 336.056, 332.000], ["M9", 336.056, 340.000],
  ["M9", 336.056, 348.000], ["M9", 376.056, 12.000], ["M9", 376.056, 20.000], ["M9", 376.056, 28.000],
  ["M9", 376.056, 52.000], ["M9", 376.056, 60.000], ["M9", 376.056, 68.000], ["M9", 376.056, 92.000],
  ["M9", 376.056, 100.000], ["M9", 376.056, 108.000], ["M9", 376.056, 132.000], ["M9", 376.056, 140.000],
  ["M9", 376.056, 148.000], ["M9", 376.056, 172.000], ["M9", 376.056, 180.000], ["M9", 376.056, 188.000],
  ["M9", 376.056, 212.000], ["M9", 376.056, 220.000], ["M9", 376.056, 228.000], ["M9", 376.056, 252.000],
  ["M9", 376.056, 260.000], ["M9", 376.056, 268.000], ["M9", 376.056, 292.000], ["M9", 376.056, 300.000],
  ["M9", 376.056, 308.000], ["M9", 376.056, 332.000], ["M9", 376.056, 340.000], ["M9", 376.056, 348.000],
  ["M9", 416.056, 12.000], ["M9", 416.056, 20.000], ["M9", 416.056, 28.000], ["M9", 416.056, 52.000],
  ["M9", 416.056, 60.000], ["M9", 416.056, 68.000], ["M9", 416.056, 92.000], ["M9", 416.056, 100.000],
  ["M9", 416.056, 108.000], ["M9", 416.056, 132.000], ["M9", 416.056, 140.000], ["M9", 416.056, 148.000],
  ["M9", 416.056, 172.000], ["M9", 416.056, 180.000], ["M9", 416.056, 188.000], ["M9", 416.056, 212.000],
  ["M9", 416.056, 220.000], ["M9", 416.056, 228.000], ["M9", 416.056, 252.000], ["M9", 416.056, 260.000],
  ["M9", 416.056, 268.000], ["M9", 416.056, 292.000], ["M9", 416.056, 300.000], ["M9", 416.056, 308.000],
  ["M9", 416.056, 332.000], ["M9", 416.056, 340.000], ["M9", 416.056, 348.000], ["M9", 456.056, 12.000],
  ["M9", 456.056, 20.000], ["M9", 456.056, 28.000], ["M9", 456.056, 52.000], ["M9", 456.056, 60.000],
  ["M9", 456.056, 68.000], ["M9", 456.056, 92.000], ["M9", 456.056, 100.000], ["M9", 456.056, 108.000],
  ["M9", 456.056, 132.000], ["M9", 456.056, 140.000], ["M9", 456.056, 148.000], ["M9", 456.056, 172.000],
  ["M9", 456.056, 180.000], ["M9", 456.056, 188.000], ["M9", 456.056, 212.000], ["M9", 456.056, 220.000],
  ["M9", 456.056, 228.000], ["M9", 456.056, 252.000], ["M9", 456.056, 260.000], ["M9", 456.056, 268.000],
  ["M9", 456.056, 292.000], ["M9", 456.056, 300.000], ["M9", 456.056, 308.000], ["M9", 456.056, 332.000],
  ["M9", 456.056, 340.000], ["M9", 456.056, 348.000], ["M9", 496.056, 12.000], ["M9", 496.056, 20.000],
  ["M9", 496.056, 28.000], ["M9", 496.056, 52.000], ["M9", 496.056, 60.000], ["M9", 496.056, 68.000],
  ["M9", 496.056, 92.000], ["M9", 496.056, 100.000], ["M9", 496.056, 108.000], ["M9", 496.056, 132.000],
  ["M9", 496.056, 140.000], ["M9", 496.056, 148.000], ["M9", 496.056, 172.000], ["M9", 496.056, 180.000],
  ["M9", 496.056, 188.000], ["M9", 496.056, 212.000], ["M9", 496.056, 220.000], ["M9", 496.056, 228.000],
  ["M9", 496.056, 252.000], ["M9", 496.056, 260.000], ["M9", 496.056, 268.000], ["M9", 496.056, 292.000],
  ["M9", 496.056, 300.000], ["M9", 496.056, 308.000], ["M9", 496.056, 332.000], ["M9", 496.056, 340.000],
  ["M9", 496.056, 348.000], ["M9", 536.056, 12.000], ["M9", 536.056, 20.000], ["M9", 536.056, 28.000],
  ["M9", 536.056, 52.000], ["M9", 536.056, 60.000], ["M9", 536.056, 68.000], ["M9", 536.056, 92.000],
  ["M9", 536.056, 100.000], ["M9", 536.056, 108.000], ["M9", 536.056, 132.000], ["M9", 536.056, 140.000],
  ["M9", 536.056, 148.000], ["M9", 536.056, 172.000], ["M9", 536.056, 180.000], ["M9", 536.056, 188.000],
  ["M9", 536.056, 212.000], ["M9", 536.056, 220.000], ["M9", 536.056, 228.000], ["M9", 536.056, 252.000],
  ["M9", 536.056, 260.000], ["M9", 536.056, 268.000], ["M9", 536.056, 292.000], ["M9", 536.056, 300.000],
  ["M9", 536.056, 308.000], ["M9", 536.056, 332.000], ["M9", 536.056, 340.000], ["M9", 536.056, 348.000],
  ["M9", 576.056, 12.000], ["M9", 576.056, 20.000], ["M9", 576.056, 28.000], ["M9", 576.056, 52.000],
  ["M9", 576.056, 60.000], ["M9", 576.056, 68.000], ["M9", 576.056, 92.000], ["M9", 576.056, 100.000],
  ["M9", 576.056, 108.000], ["M9", 576.056, 132.000], ["M9", 576.056, 140.000], ["M9", 576.056, 148.000],
  ["M9", 576.056, 172.000], ["M9", 576.056, 180.000], ["M9", 576.056, 188.000], ["M9", 576.056, 212.000],
  ["M9", 576.056, 220.000], ["M9", 576.056, 228.000], ["M9", 576.056, 252.000], ["M9", 576.056, 260.000],
  ["M9", 576.056, 268.000], ["M9", 576.056, 292.000], ["M9", 576.056, 300.000], ["M9", 576.056, 308.000],
  ["M9", 576.056, 332.000], ["M9", 576.056, 340.000], ["M9", 576.056, 348.000], ["M9", 616.056, 12.000],
  ["M9", 616.056, 20.000], ["M9", 616.056, 28.000], ["M9", 616.056, 52.000], ["M9", 616.056, 60.000],
  ["M9", 616.056, 68.000], ["M9", 616.056, 92.000], ["M9", 616.056, 100.000], ["M9", 616.056, 108.000],
  ["M9", 616.056, 132.000], ["M9", 616.056, 140.000], ["M9", 616.056, 148.000], ["M9", 616.056, 172.000],
  ["M9", 616.056, 180.000], ["M9", 616.056, 188.000], ["M9", 616.056, 212.000], ["M9", 616.056, 220.000],
  ["M9", 616.056, 228.000], ["M9", 616.056, 252.000], ["M9", 616.056, 260.000], ["M9", 616.056, 268.000],
  ["M9", 616.056, 292.000], ["M9", 616.056, 300.000], ["M9", 616.056, 308.000], ["M9", 616.056, 332.000],
  ["M9", 616.056, 340.000], ["M9", 616.056, 348.000], ["M9", 656.056, 12.000], ["M9", 656.056, 20.000],
  ["M9", 656.056, 28.000], ["M9", 656.056, 52.000], ["M9", 656.056, 60.000], ["M9", 656.056, 68.000],
  ["M9", 656.056, 92.000], ["M9", 656.056, 100.000], ["M9", 656.056, 108.000], ["M9", 656.056, 132.000],
  ["M9", 656.056, 140.000], ["M9", 656.056, 148.000], ["M9", 656.056, 172.000], ["M9", 656.056, 180.000],
  ["M9", 656.056, 188.000], ["M9", 656.056, 212.000], ["M9", 656.056, 220.000], ["M9", 656.056, 228.000],
  ["M9", 656.056, 252.000], ["M9", 656.056, 260.000], ["M9", 656.056, 268.000], ["M9", 656.056, 292.000],
  ["M9", 656.056, 300.000], ["M9", 656.056, 308.000], ["M9", 656.056, 332.000], ["M9", 656.056, 340.000],
  ["M9", 656.056, 348.000], ["M9", 696.056, 12.000], ["M9", 696.056, 20.000], ["M9", 696.056, 28.000],
  ["M9", 696.056, 52.000], ["M9", 696.056, 60.000], ["M9", 696.056, 68.000], ["M9", 696.056, 92.000],
  ["M9", 696.056, 100.000], ["M9", 696.056, 108.000], ["M9", 696.056, 132.000], ["M9", 696.056, 140.000],
  ["M9", 696.056, 148.000], ["M9", 696.056, 172.000], ["M9", 696.056, 180.000], ["M9", 696.056, 188.000],
  ["M9", 696.056, 212.000], ["M9", 696.056, 220.000], ["M9", 696.056, 228.000], ["M9", 696.056, 252.000],
  ["M9", 696.056, 260.000], ["M9", 696.056, 268.000], ["M9", 696.056, 292.000], ["M9", 696.056, 300.000],
  ["M9", 696.056, 308.000], ["M9", 696.056, 332.000], ["M9", 696.056, 340.000], ["M9", 696.056, 348.000],
  ["M9", 736.056, 12.000], ["M9", 736.056, 20.000], ["M9", 736.056, 28.000], ["M9", 736.056, 52.000],
  ["M9", 736.056, 60.000], ["M9", 736.056, 68.000], ["M9", 736.056, 92.000], ["M9", 736.056, 100.000],
  ["M9", 736.056, 108.000], ["M9", 736.056, 132.000], ["M9", 736.056, 140.000], ["M9", 736.056, 148.000],
  ["M9", 736.056, 172.000], ["M9", 736.056, 180.000], ["M9", 736.056, 188.000], ["M9", 736.056, 212.000],
  ["M9", 736.056, 220.000], ["M9", 736.056, 228.000], ["M9", 736.056, 252.000], ["M9", 736.056, 260.000],
  ["M9", 736.056, 268.000], ["M9", 736.056, 292.000], ["M9", 736.056, 300.000], ["M9", 736.056, 308.000],
  ["M9", 736.056, 332.000], ["M9", 736.056, 340.000], ["M9", 736.056, 348.000],
]
sources.VSS = [
  ["M9", 13.456, 32.000], ["M9", 13.456, 40.000], ["M9", 13.456, 48.000], ["M9", 13.456, 72.000],
  ["M9", 13.456, 80.000], ["M9", 13.456, 88.000], ["M9", 13.456, 112.000], ["M9", 13.456, 120.000],
  ["M9", 13.456, 128.000], ["M9", 13.456, 152.000], ["M9", 13.456, 160.000], ["M9", 13.456, 168.000],
  ["M9", 13.456, 192.000], ["M9", 13.456, 200.000], ["M9", 13.456, 208.000], ["M9", 13.456, 232.000],
  ["M9", 13.456, 240.000], ["M9", 13.456, 248.000], ["M9", 13.456, 272.000], ["M9", 13.456, 280.000],
  ["M9", 13.456, 288.000], ["M9", 13.456, 312.000], ["M9", 13.456, 320.000], ["M9", 13.456, 328.000],
  ["M9", 13.456, 352.000], ["M9", 13.456, 360.000], ["M9", 13.456, 368.000], ["M9", 53.456, 32.000],
  ["M9", 53.456, 40.000], ["M9", 53.456, 48.000], ["M9", 53.456, 72.000], ["M9", 53.456, 80.000],
  ["M9", 53.456, 88.000], ["M9", 53.456, 112.000], ["M9", 53.456, 120.000], ["M9", 53.456, 128.000],
  ["M9", 53.456, 152.000], ["M9", 53.456, 160.000], ["M9", 53.456, 168.000], ["M9", 53.456, 192.000],
  ["M9", 53.456, 200.000], ["M9", 53.456, 208.000], ["M9", 53.456, 232.000], ["M9", 53.456, 240.000],
  ["M9", 53.456, 248.000], ["M9", 53.456, 272.000], ["M9", 53.456, 280.000], ["M9", 53.456, 288.000],
  ["M9", 53.456, 312.000], ["M9", 53.456, 320.000], ["M9", 53.456, 328.000], ["M9", 53.456, 352.000],
  ["M9", 53.456, 360.000], ["M9", 53.456, 368.000], ["M9", 93.456, 32.000], ["M9", 93.456, 40.000],
  ["M9", 93.456, 48.000], ["M9", 93.456, 72.000], ["M9", 93.456, 80.000], ["M9", 93.456, 88.000],
  ["M9", 93.456, 112.000], ["M9", 93.456, 120.000], ["M9", 93.456, 128.000], ["M9", 93.456, 152.000],
  ["M9", 93.456, 160.000], ["M9", 93.456, 168.000], ["M9", 93.456, 192.000], ["M9", 93.456, 200.000],
  ["M9", 93.456, 208.000], ["M9", 93.456, 232.000], ["M9", 93.456, 240.000], ["M9", 93.456, 248.000],
  ["M9", 93.456, 272.000], ["M9", 93.456, 280.000], ["M9", 93.456, 288.000], ["M9", 93.456, 312.000],
  ["M9", 93.456, 320.000], ["M9", 93.456, 328.000], ["M9", 93.456, 352.000], ["M9", 93.456, 360.000],
  ["M9", 93.456, 368.000], ["M9", 133.456, 32.000], ["M9", 133.456, 40.000], ["M9", 133.456, 48.000],
  ["M9", 133.456, 72.000], ["M9", 133.456, 80.000], ["M9", 133.456, 88.000], ["M9", 133.456, 112.000],
  ["M9", 133.456, 120.000], ["M9", 133.456, 128.000], ["M9", 133.456, 152.000], ["M9", 133.456, 160.000],
  ["M9", 133.456, 168.000], ["M9", 133.456, 192.000], ["M9", 133.456, 200.000], ["M9", 133.456, 208.000],
  ["M9", 133.456, 232.000], ["M9", 133.456, 240.000], ["M9", 133.456, 248.000], ["M9", 133.456, 272.000],
  ["M9", 133.456, 280.000], ["M9", 133.456, 288.000], ["M9", 133.456, 312.000], ["M9", 133.456, 320.000],
  ["M9", 133.456, 328.000], ["M9", 133.456, 352.000], ["M9", 133.456, 360.000], ["M9", 133.456, 368.000],
  ["M9", 173.456, 32.000], ["M9", 173.456, 40.000], ["M9", 173.456, 48.000], ["M9", 173.456, 72.000],
  ["M9", 173.456, 80.000], ["M9", 173.456, 88.000], ["M9", 173.456, 112.000], ["M9", 173.456, 120.000],
  ["M9", 173.456, 128.000], ["M9", 173.456, 152.000], ["M9", 173.456, 160.000], ["M9", 173.456, 168.000],
  ["M9", 173.456, 192.000], ["M9", 173.456, 200.000], ["M9", 173.456, 208.000], ["M9", 173.456, 232.000],
  ["M9", 173.456, 240.000], ["M9", 173.456, 248.000], ["M9", 173.456, 272.000], ["M9", 173.456, 280.000],
  ["M9", 173.456, 288.000], ["M9", 173.456, 312.000], ["M9", 173.456, 320.000], ["M9", 173.456, 328.000],
  ["M9", 173.456, 352.000], ["M9", 173.456, 360.000], ["M9", 173.456, 368.000], ["M9", 213.456, 32.000],
  ["M9", 213.456, 40.000], ["M9", 213.456, 48.000], ["M9", 213.456, 72.000], ["M9", 213.456, 80.000],
  ["M9", 213.456, 88.000], ["M9", 213.456, 112.000], ["M9", 213.456, 120.000], ["M9", 213.456, 128.000],
  ["M9", 213.456, 152.000], ["M9", 213.456, 160.000], ["M9", 213.456, 168.000], ["M9", 213.456, 192.000],
  ["M9", 213.456, 200.000], ["M9", 213.456, 208.000], ["M9", 213.456, 232.000], ["M9", 213.456, 240.000],
  ["M9", 213.456, 248.000], ["M9", 213.456, 272.000], ["M9", 213.456, 280.000], ["M9", 213.456, 288.000],
  ["M9", 213.456, 312.000], ["M9", 213.456, 320.000], ["M9", 213.456, 328.000], ["M9", 213.456, 352.000],
  ["M9", 213.456, 360.000], ["M9", 213.456, 368.000], ["M9", 253.456, 32.000], ["M9", 253.456, 40.000],
  ["M9", 253.456, 48.000], ["M9", 253.456, 72.000], ["M9", 253.456, 80.000], ["M9", 253.456, 88.000],
  ["M9", 253.456, 112.000], ["M9", 253.456, 120.000], ["M9", 253.456, 128.000], ["M9", 253.456, 152.000],
  ["M9", 253.456, 160.000], ["M9", 253.456, 168.000], ["M9", 253.456, 232.000], ["M9", 253.456, 240.000],
  ["M9", 253.456, 248.000], ["M9", 253.456, 272.000], ["M9", 253.456, 280.000], ["M9", 253.456, 288.000],
  ["M9", 253.456, 312.000], ["M9", 253.456, 320.000], ["M9", 253.456, 328.000], ["M9", 253.456, 352.000],
  ["M9", 253.456, 360.000], ["M9", 253.456, 368.000], ["M9", 293.456, 32.000], ["M9", 293.456, 40.000],
  ["M9", 293.456, 48.000], ["M9", 293.456, 72.000], ["M9", 293.456, 80.000], ["M9", 293.456, 88.000],
  ["M9", 293.456, 112.000], ["M9", 293.456, 120.000], ["M9", 293.456, 128.000], ["M9", 293.456, 152.000],
  ["M9", 293.456, 160.000], ["M9", 293.456, 168.000], ["M9", 293.456, 192.000], ["M9", 293.456, 200.000],
  ["M9", 293.456, 208.000], ["M9", 293.456, 232.000], ["M9", 293.456, 240.000], ["M9", 293.456, 248.000],
  ["M9", 293.456, 272.000], ["M9", 293.456, 280.000], ["M9", 293.456, 288.000], ["M9", 293.456, 312.000],
  ["M9", 293.456, 320.000], ["M9", 293.456, 328.000], ["M9", 293.456, 352.000], ["M9", 293.456, 360.000],
  ["M9", 293.456, 368.000], ["M9", 333.456, 32.000], ["M9", 333.456, 40.000], ["M9", 333.456, 48.000],
  ["M9", 333.456, 72.000], ["M9", 333.456, 80.000], ["M9", 333.456, 88.000], ["M9", 333.456, 112.000],
  ["M9", 333.456, 120.000], ["M9", 333.456, 128.000], ["M9", 333.456, 152.000], ["M9", 333.456, 160.000],
  ["M9", 333.456, 168.000], ["M9", 333.456, 192.000], ["M9", 333.456, 200.000], ["M9", 333.456, 208.000],
  ["M9", 333.456, 232.000], ["M9", 333.456, 240.000], ["M9", 333.456, 248.000], ["M9", 333.456, 272.000],
  ["M9", 333.456, 280.000], ["M9", 333.456, 288.000], ["M9", 333.456, 312.000], ["M9", 333.456, 320.000],
  ["M9", 333.456, 328.000], ["M9", 333.456, 352.000], ["M9", 333.456, 360.000], ["M9", 333.456, 368.000],
  ["M9", 373.456, 32.000], ["M9", 373.456, 40.000], ["M9", 373.456, 48.000], ["M9", 373.456, 72.000],
  ["M9", 373.456, 80.000], ["M9", 373.456, 88.000], ["M9", 373.456, 112.000], ["M9", 373.456, 120.000],
  ["M9", 373.456, 128.000], ["M9", 373.456, 152.000], ["M9", 373.456, 160.000], ["M9", 373.456, 168.000],
  ["M9", 373.456, 192.000], ["M9", 373.456, 200.000], ["M9", 373.456, 208.000], ["M9", 373.456, 232.000],
  ["M9", 373.456, 240.000], ["M9", 373.456, 248.000], ["M9", 373.456, 272.000], ["M9", 373.456, 280.000],
  ["M9", 373.456, 288.000], ["M9", 373.456, 312.000], ["M9", 373.456, 320.000], ["M9", 373.456, 328.000],
  ["M9", 373.456, 352.000], ["M9", 373.456, 360.000], ["M9", 373.456, 368.000], ["M9", 413.456, 32.000],
  ["M9", 413.456, 40.000], ["M9", 413.456, 48.000], ["M9", 413.456, 72.000], ["M9", 413.456, 80.000],
  ["M9", 413.456, 88.000], ["M9", 413.456, 112.000], ["M9", 413.456, 120.000], ["M9", 413.456, 128.000],
  ["M9", 413.456, 152.000], ["M9", 413.456, 160.000], ["M9", 413.456, 168.000], ["M9", 413.456, 192.000],
  ["M9", 413.456, 200.000], ["M9", 413.456, 208.000], ["M9", 413.456, 232.000], ["M9", 413.456, 240.000],
  ["M9", 413.456, 248.000], ["M9", 413.456, 272.000], ["M9", 413.456, 280.000], ["M9", 413.456, 288.000],
  ["M9", 413.456, 312.000], ["M9", 413.456, 320.000], ["M9", 413.456, 328.000], ["M9", 413.456, 352.000],
  ["M9", 413.456, 360.000], ["M9", 413.456, 368.000], ["M9", 453.456, 32.000], ["M9", 453.456, 40.000],
  ["M9", 453.456, 48.000], ["M9", 453.456, 72.000], ["M9", 453.456, 80.000], ["M9", 453.456, 88.000],
  ["M9", 453.456, 112.000], ["M9", 453.456, 120.000], ["M9", 453.456, 128.000], ["M9", 453.456, 152.000],
  ["M9", 453.456, 160.000], ["M9", 453.456, 168.000], ["M9", 453.456, 192.000], ["M9", 453.456, 200.000],
  ["M9", 453.456, 208.000], ["M9", 453.456, 232.000], ["M9", 453.456, 240.000], ["M9", 453.456, 248.000],
  ["M9", 453.456, 272.000], ["M9", 453.456, 280.000], ["M9", 453.456, 288.000], ["M9", 453.456, 312.000],
  ["M9", 453.456, 320.000], ["M9", 453.456, 328.000], ["M9", 453.456, 352.000], ["M9", 453.456, 360.000],
  ["M9", 453.456, 368.000], ["M9", 493.456, 32.000], ["M9", 493.456, 40.000], ["M9", 493.456, 48.000],
  ["M9", 493.456, 72.000], ["M9", 493.456, 80.000], ["M9", 493.456, 88.000], ["M9", 493.456, 112.000],
  ["M9", 493.456, 120.000], ["M9", 493.456, 128.000], ["M9", 493.456, 152.000], ["M9", 493.456, 160.000],
  ["M9", 493.456, 168.000], ["M9", 493.456, 192.000], ["M9", 493.456, 200.000], ["M9", 493.456, 208.000],
  ["M9", 493.456, 232.000], ["M9", 493.456, 240.000], ["M9", 493.456, 248.000], ["M9", 493.456, 272.000],
  ["M9", 493.456, 280.000], ["M9", 493.456, 288.000], ["M9", 493.456, 312.000], ["M9", 493.456, 320.000],
  ["M9", 493.456, 328.000], ["M9", 493.456, 352.000], ["M9", 493.456, 360.000], ["M9", 493.456, 368.000],
  ["M9", 533.456, 32.000], ["M9", 533.456, 40.000], ["M9", 533.456, 48.000], ["M9", 533.456, 72.000],
  ["M9", 533.456, 80.000], ["M9", 533.456, 88.000], ["M9", 533.456, 112.000], ["M9", 533.456, 120.000],
  ["M9", 533.456, 128.000], ["M9", 533.456, 152.000], ["M9", 533.456, 160.000], ["M9", 533.456, 168.000],
  ["M9", 533.456, 192.000], ["M9", 533.456, 200.000], ["M9", 533.456, 208.000], ["M9", 533.456, 232.000],
  ["M9", 533.456, 240.000], ["M9", 533.456, 248.000], ["M9", 533.456, 272.000], ["M9", 533.456, 280.000],
  ["M9", 533.456, 288.000], ["M9", 533.456, 312.000], ["M9", 533.456, 320.000], ["M9", 533.456, 328.000],
  ["M9", 533.456, 352.000], ["M9", 533.456, 360.000], ["M9", 533.456, 368.000], ["M9", 573.456, 32.000],
  ["M9", 573.456, 40.000], ["M9", 573.456, 48.000], ["M9", 573.456, 72.000], ["M9", 573.456, 80.000],
  ["M9", 573.456, 88.000], ["M9", 573.456, 112.000], ["M9", 573.456, 120.000], ["M9", 573.456, 128.000],
  ["M9", 573.456, 152.000], ["M9", 573.456, 160.000], ["M9", 573.456, 168.000], ["M9", 573.456, 192.000],
  ["M9", 573.456, 200.000], ["M9", 573.456, 208.000], ["M9", 573.456, 232.000], ["M9", 573.456, 240.000],
  ["M9", 573.456, 248.000], ["M9", 573.456, 272.000], ["M9", 573.456, 280.000], ["M9", 573.456, 288.000],
  ["M9", 573.456, 312.000], ["M9", 573.456, 320.000], ["M9", 573.456, 328.000], ["M9", 573.456, 352.000],
  ["M9", 573.456, 360.000], ["M9", 573.456, 368.000], ["M9", 613.456, 32.000], ["M9", 613.456, 40.000],
  ["M9", 613.456, 48.000], ["M9", 613.456, 72.000], ["M9", 613.456, 80.000], ["M9", 613.456, 88.000],
  ["M9", 613.456, 112.000], ["M9", 613.456, 120.000], ["M9", 613.456, 128.000], ["M9", 613.456, 152.000],
  ["M9", 613.456, 160.000], ["M9", 613.456, 168.000], ["M9", 613.456, 192.000], ["M9", 613.456, 200.000],
  ["M9", 613.456, 208.000], ["M9", 613.456, 232.000], ["M9", 613.456, 240.000], ["M9", 613.456, 248.000],
  ["M9", 613.456, 272.000], ["M9", 613.456, 280.000], ["M9", 613.456, 288.000], ["M9", 613.456, 312.000],
  ["M9", 613.456, 320.000], ["M9", 613.456, 328.000], ["M9", 613.456, 352.000], ["M9", 613.456, 360.000],
  ["M9", 613.456, 368.000], ["M9", 653.456, 32.000], ["M9", 653.456, 40.000], ["M9", 653.456, 48.000],
  ["M9", 653.456, 72.000], ["M9", 653.456, 80.000], ["M9", 653.456, 88.000], ["M9", 653.456, 112.000],
  ["M9", 653.456, 120.000], ["M9", 653.456, 128.000], ["M9", 653.456, 152.000], ["M9", 653.456, 160.000],
  ["M9", 653.456, 168.000], ["M9", 653.456, 192.000], ["M9", 653.456, 200.000], ["M9", 653.456, 208.000],
  ["M9", 653.456, 232.000], ["M9", 653.456, 240.000], ["M9", 653.456, 248.000], ["M9", 653.456, 272.000],
  ["M9", 653.456, 280.000], ["M9", 653.456, 288.000], ["M9", 653.456, 312.000], ["M9", 653.456, 320.000],
  ["M9", 653.456, 328.000], ["M9", 653.456, 352.000], ["M9", 653.456, 360.000], ["M9", 653.456, 368.000],
  ["M9", 693.456, 32.000], ["M9", 693.456, 40.000], ["M9", 693.456, 48.000], ["M9", 693.456, 72.000],
  ["M9", 693.456, 80.000], ["M9", 693.456, 88.000], ["M9", 693.456, 112.000], ["M9", 693.456, 120.000],
  ["M9", 693.456, 128.000], ["M9", 693.456, 152.000], ["M9", 693.456, 160.000], ["M9", 693.456, 168.000],
  ["M9", 693.456, 192.000], ["M9", 693.456, 200.000], ["M9", 693.456, 208.000], ["M9", 693.456, 232.000],
  ["M9", 693.456, 240.000], ["M9", 693.456, 248.000], ["M9", 693.456, 272.000], ["M9", 693.456, 280.000],
  ["M9", 693.456, 288.000], ["M9", 693.456, 312.000], ["M9", 693.456, 320.000], ["M9", 693.456, 328.000],
  ["M9", 693.456, 352.000], ["M9", 693.456, 360.000], ["M9", 693.456, 368.000], ["M9", 733.456, 32.000],
  ["M9", 733.456, 40.000], ["M9", 733.456, 48.000], ["M9", 733.456, 72.000], ["M9", 733.456, 80.000],
  ["M9", 733.456, 88.000], ["M9", 733.456, 112.000], ["M9", 733.456, 120.000], ["M9", 733.456, 128.000],
  ["M9", 733.456, 152.000], ["M9", 733.456, 160.000], ["M9", 733.456, 168.000], ["M9", 733.456, 192.000],
  ["M9", 733.456, 200.000], ["M9", 733.456, 208.000], ["M9", 733.456, 232.000], ["M9", 733.456, 240.000],
  ["M9", 733.456, 248.000], ["M9", 733.456, 272.000], ["M9", 733.456, 280.000], ["M9", 733.456, 288.000],
  ["M9", 733.456, 312.000], ["M9", 733.456, 320.000], ["M9", 733.456, 328.000], ["M9", 733.456, 352.000],
  ["M9", 733.456, 360.000], ["M9", 733.456, 368.000],
]
