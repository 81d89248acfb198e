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
# The slice's own sign-off run, whose verdict the level check reads and whose
# power each slice counts with (ECO state; both states have the same GDS and RTL)
report = "build/signoff/qhe_slice_eco/report.json"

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
# covering 16 um of its strap. The slices' power comes from their own runs.
# Generated by scripts/bump_sources.py --def build/qhe_engine/7_final.def
sources.VDD = [
  ["M9", 20.000, 12.000], ["M9", 20.000, 20.000], ["M9", 20.000, 28.000], ["M9", 20.000, 52.000],
  ["M9", 20.000, 60.000], ["M9", 20.000, 68.000], ["M9", 20.000, 92.000], ["M9", 20.000, 100.000],
  ["M9", 20.000, 108.000], ["M9", 20.000, 132.000], ["M9", 20.000, 140.000], ["M9", 20.000, 148.000],
  ["M9", 20.000, 172.000], ["M9", 20.000, 180.000], ["M9", 20.000, 188.000], ["M9", 20.000, 212.000],
  ["M9", 20.000, 220.000], ["M9", 20.000, 228.000], ["M9", 20.000, 252.000], ["M9", 20.000, 260.000],
  ["M9", 20.000, 268.000], ["M9", 20.000, 292.000], ["M9", 20.000, 300.000], ["M9", 20.000, 308.000],
  ["M9", 20.000, 332.000], ["M9", 20.000, 340.000], ["M9", 20.000, 348.000], ["M9", 20.000, 372.000],
  ["M9", 20.000, 380.000], ["M9", 20.000, 388.000], ["M9", 60.000, 12.000], ["M9", 60.000, 20.000],
  ["M9", 60.000, 28.000], ["M9", 60.000, 52.000], ["M9", 60.000, 60.000], ["M9", 60.000, 68.000],
  ["M9", 60.000, 92.000], ["M9", 60.000, 100.000], ["M9", 60.000, 108.000], ["M9", 60.000, 132.000],
  ["M9", 60.000, 140.000], ["M9", 60.000, 148.000], ["M9", 60.000, 172.000], ["M9", 60.000, 180.000],
  ["M9", 60.000, 188.000], ["M9", 60.000, 212.000], ["M9", 60.000, 220.000], ["M9", 60.000, 228.000],
  ["M9", 60.000, 252.000], ["M9", 60.000, 260.000], ["M9", 60.000, 268.000], ["M9", 60.000, 292.000],
  ["M9", 60.000, 300.000], ["M9", 60.000, 308.000], ["M9", 60.000, 332.000], ["M9", 60.000, 340.000],
  ["M9", 60.000, 348.000], ["M9", 60.000, 372.000], ["M9", 60.000, 380.000], ["M9", 60.000, 388.000],
  ["M9", 100.000, 12.000], ["M9", 100.000, 20.000], ["M9", 100.000, 28.000], ["M9", 100.000, 52.000],
  ["M9", 100.000, 60.000], ["M9", 100.000, 68.000], ["M9", 100.000, 92.000], ["M9", 100.000, 100.000],
  ["M9", 100.000, 108.000], ["M9", 100.000, 132.000], ["M9", 100.000, 140.000], ["M9", 100.000, 148.000],
  ["M9", 100.000, 172.000], ["M9", 100.000, 180.000], ["M9", 100.000, 188.000], ["M9", 100.000, 212.000],
  ["M9", 100.000, 220.000], ["M9", 100.000, 228.000], ["M9", 100.000, 252.000], ["M9", 100.000, 260.000],
  ["M9", 100.000, 268.000], ["M9", 100.000, 292.000], ["M9", 100.000, 300.000], ["M9", 100.000, 308.000],
  ["M9", 100.000, 332.000], ["M9", 100.000, 340.000], ["M9", 100.000, 348.000], ["M9", 100.000, 372.000],
  ["M9", 100.000, 380.000], ["M9", 100.000, 388.000], ["M9", 140.000, 12.000], ["M9", 140.000, 20.000],
  ["M9", 140.000, 28.000], ["M9", 140.000, 52.000], ["M9", 140.000, 60.000], ["M9", 140.000, 68.000],
  ["M9", 140.000, 92.000], ["M9", 140.000, 100.000], ["M9", 140.000, 108.000], ["M9", 140.000, 132.000],
  ["M9", 140.000, 140.000], ["M9", 140.000, 148.000], ["M9", 140.000, 172.000], ["M9", 140.000, 180.000],
  ["M9", 140.000, 188.000], ["M9", 140.000, 212.000], ["M9", 140.000, 220.000], ["M9", 140.000, 228.000],
  ["M9", 140.000, 252.000], ["M9", 140.000, 260.000], ["M9", 140.000, 268.000], ["M9", 140.000, 292.000],
  ["M9", 140.000, 300.000], ["M9", 140.000, 308.000], ["M9", 140.000, 332.000], ["M9", 140.000, 340.000],
  ["M9", 140.000, 348.000], ["M9", 140.000, 372.000], ["M9", 140.000, 380.000], ["M9", 140.000, 388.000],
  ["M9", 180.000, 12.000], ["M9", 180.000, 20.000], ["M9", 180.000, 28.000], ["M9", 180.000, 52.000],
  ["M9", 180.000, 60.000], ["M9", 180.000, 68.000], ["M9", 180.000, 92.000], ["M9", 180.000, 100.000],
  ["M9", 180.000, 108.000], ["M9", 180.000, 132.000], ["M9", 180.000, 140.000], ["M9", 180.000, 148.000],
  ["M9", 180.000, 172.000], ["M9", 180.000, 180.000], ["M9", 180.000, 188.000], ["M9", 180.000, 212.000],
  ["M9", 180.000, 220.000], ["M9", 180.000, 228.000], ["M9", 180.000, 252.000], ["M9", 180.000, 260.000],
  ["M9", 180.000, 268.000], ["M9", 180.000, 292.000], ["M9", 180.000, 300.000], ["M9", 180.000, 308.000],
  ["M9", 180.000, 332.000], ["M9", 180.000, 340.000], ["M9", 180.000, 348.000], ["M9", 180.000, 372.000],
  ["M9", 180.000, 380.000], ["M9", 180.000, 388.000], ["M9", 220.000, 12.000], ["M9", 220.000, 20.000],
  ["M9", 220.000, 28.000], ["M9", 220.000, 52.000], ["M9", 220.000, 60.000], ["M9", 220.000, 68.000],
  ["M9", 220.000, 92.000], ["M9", 220.000, 100.000], ["M9", 220.000, 108.000], ["M9", 220.000, 132.000],
  ["M9", 220.000, 140.000], ["M9", 220.000, 148.000], ["M9", 220.000, 172.000], ["M9", 220.000, 180.000],
  ["M9", 220.000, 188.000], ["M9", 220.000, 212.000], ["M9", 220.000, 220.000], ["M9", 220.000, 228.000],
  ["M9", 220.000, 252.000], ["M9", 220.000, 260.000], ["M9", 220.000, 268.000], ["M9", 220.000, 292.000],
  ["M9", 220.000, 300.000], ["M9", 220.000, 308.000], ["M9", 220.000, 332.000], ["M9", 220.000, 340.000],
  ["M9", 220.000, 348.000], ["M9", 220.000, 372.000], ["M9", 220.000, 380.000], ["M9", 220.000, 388.000],
  ["M9", 260.000, 12.000], ["M9", 260.000, 20.000], ["M9", 260.000, 28.000], ["M9", 260.000, 52.000],
  ["M9", 260.000, 60.000], ["M9", 260.000, 68.000], ["M9", 260.000, 92.000], ["M9", 260.000, 100.000],
  ["M9", 260.000, 108.000], ["M9", 260.000, 132.000], ["M9", 260.000, 140.000], ["M9", 260.000, 148.000],
  ["M9", 260.000, 252.000], ["M9", 260.000, 260.000], ["M9", 260.000, 268.000], ["M9", 260.000, 292.000],
  ["M9", 260.000, 300.000], ["M9", 260.000, 308.000], ["M9", 260.000, 332.000], ["M9", 260.000, 340.000],
  ["M9", 260.000, 348.000], ["M9", 260.000, 372.000], ["M9", 260.000, 380.000], ["M9", 260.000, 388.000],
  ["M9", 300.000, 12.000], ["M9", 300.000, 20.000], ["M9", 300.000, 28.000], ["M9", 300.000, 52.000],
  ["M9", 300.000, 60.000], ["M9", 300.000, 68.000], ["M9", 300.000, 92.000], ["M9", 300.000, 100.000],
  ["M9", 300.000, 108.000], ["M9", 300.000, 132.000], ["M9", 300.000, 140.000], ["M9", 300.000, 148.000],
  ["M9", 300.000, 172.000], ["M9", 300.000, 180.000], ["M9", 300.000, 188.000], ["M9", 300.000, 212.000],
  ["M9", 300.000, 220.000], ["M9", 300.000, 228.000], ["M9", 300.000, 252.000], ["M9", 300.000, 260.000],
  ["M9", 300.000, 268.000], ["M9", 300.000, 292.000], ["M9", 300.000, 300.000], ["M9", 300.000, 308.000],
  ["M9", 300.000, 332.000], ["M9", 300.000, 340.000], ["M9", 300.000, 348.000], ["M9", 300.000, 372.000],
  ["M9", 300.000, 380.000], ["M9", 300.000, 388.000], ["M9", 340.000, 12.000], ["M9", 340.000, 20.000],
  ["M9", 340.000, 28.000], ["M9", 340.000, 52.000], ["M9", 340.000, 60.000], ["M9", 340.000, 68.000],
  ["M9", 340.000, 92.000], ["M9", 340.000, 100.000], ["M9", 340.000, 108.000], ["M9", 340.000, 132.000],
  ["M9", 340.000, 140.000], ["M9", 340.000, 148.000], ["M9", 340.000, 172.000], ["M9", 340.000, 180.000],
  ["M9", 340.000, 188.000], ["M9", 340.000, 212.000], ["M9", 340.000, 220.000], ["M9", 340.000, 228.000],
  ["M9", 340.000, 252.000], ["M9", 340.000, 260.000], ["M9", 340.000, 268.000], ["M9", 340.000, 292.000],
  ["M9", 340.000, 300.000], ["M9", 340.000, 308.000], ["M9", 340.000, 332.000], ["M9", 340.000, 340.000],
  ["M9", 340.000, 348.000], ["M9", 340.000, 372.000], ["M9", 340.000, 380.000], ["M9", 340.000, 388.000],
  ["M9", 380.000, 12.000], ["M9", 380.000, 20.000], ["M9", 380.000, 28.000], ["M9", 380.000, 52.000],
  ["M9", 380.000, 60.000], ["M9", 380.000, 68.000], ["M9", 380.000, 92.000], ["M9", 380.000, 100.000],
  ["M9", 380.000, 108.000], ["M9", 380.000, 132.000], ["M9", 380.000, 140.000], ["M9", 380.000, 148.000],
  ["M9", 380.000, 172.000], ["M9", 380.000, 180.000], ["M9", 380.000, 188.000], ["M9", 380.000, 212.000],
  ["M9", 380.000, 220.000], ["M9", 380.000, 228.000], ["M9", 380.000, 252.000], ["M9", 380.000, 260.000],
  ["M9", 380.000, 268.000], ["M9", 380.000, 292.000], ["M9", 380.000, 300.000], ["M9", 380.000, 308.000],
  ["M9", 380.000, 332.000], ["M9", 380.000, 340.000], ["M9", 380.000, 348.000], ["M9", 380.000, 372.000],
  ["M9", 380.000, 380.000], ["M9", 380.000, 388.000], ["M9", 420.000, 12.000], ["M9", 420.000, 20.000],
  ["M9", 420.000, 28.000], ["M9", 420.000, 52.000], ["M9", 420.000, 60.000], ["M9", 420.000, 68.000],
  ["M9", 420.000, 92.000], ["M9", 420.000, 100.000], ["M9", 420.000, 108.000], ["M9", 420.000, 132.000],
  ["M9", 420.000, 140.000], ["M9", 420.000, 148.000], ["M9", 420.000, 172.000], ["M9", 420.000, 180.000],
  ["M9", 420.000, 188.000], ["M9", 420.000, 212.000], ["M9", 420.000, 220.000], ["M9", 420.000, 228.000],
  ["M9", 420.000, 252.000], ["M9", 420.000, 260.000], ["M9", 420.000, 268.000], ["M9", 420.000, 292.000],
  ["M9", 420.000, 300.000], ["M9", 420.000, 308.000], ["M9", 420.000, 332.000], ["M9", 420.000, 340.000],
  ["M9", 420.000, 348.000], ["M9", 420.000, 372.000], ["M9", 420.000, 380.000], ["M9", 420.000, 388.000],
  ["M9", 460.000, 12.000], ["M9", 460.000, 20.000], ["M9", 460.000, 28.000], ["M9", 460.000, 52.000],
  ["M9", 460.000, 60.000], ["M9", 460.000, 68.000], ["M9", 460.000, 92.000], ["M9", 460.000, 100.000],
  ["M9", 460.000, 108.000], ["M9", 460.000, 132.000], ["M9", 460.000, 140.000], ["M9", 460.000, 148.000],
  ["M9", 460.000, 172.000], ["M9", 460.000, 180.000], ["M9", 460.000, 188.000], ["M9", 460.000, 212.000],
  ["M9", 460.000, 220.000], ["M9", 460.000, 228.000], ["M9", 460.000, 252.000], ["M9", 460.000, 260.000],
  ["M9", 460.000, 268.000], ["M9", 460.000, 292.000], ["M9", 460.000, 300.000], ["M9", 460.000, 308.000],
  ["M9", 460.000, 332.000], ["M9", 460.000, 340.000], ["M9", 460.000, 348.000], ["M9", 460.000, 372.000],
  ["M9", 460.000, 380.000], ["M9", 460.000, 388.000], ["M9", 500.000, 12.000], ["M9", 500.000, 20.000],
  ["M9", 500.000, 28.000], ["M9", 500.000, 52.000], ["M9", 500.000, 60.000], ["M9", 500.000, 68.000],
  ["M9", 500.000, 92.000], ["M9", 500.000, 100.000], ["M9", 500.000, 108.000], ["M9", 500.000, 132.000],
  ["M9", 500.000, 140.000], ["M9", 500.000, 148.000], ["M9", 500.000, 172.000], ["M9", 500.000, 180.000],
  ["M9", 500.000, 188.000], ["M9", 500.000, 212.000], ["M9", 500.000, 220.000], ["M9", 500.000, 228.000],
  ["M9", 500.000, 252.000], ["M9", 500.000, 260.000], ["M9", 500.000, 268.000], ["M9", 500.000, 292.000],
  ["M9", 500.000, 300.000], ["M9", 500.000, 308.000], ["M9", 500.000, 332.000], ["M9", 500.000, 340.000],
  ["M9", 500.000, 348.000], ["M9", 500.000, 372.000], ["M9", 500.000, 380.000], ["M9", 500.000, 388.000],
  ["M9", 540.000, 12.000], ["M9", 540.000, 20.000], ["M9", 540.000, 28.000], ["M9", 540.000, 52.000],
  ["M9", 540.000, 60.000], ["M9", 540.000, 68.000], ["M9", 540.000, 92.000], ["M9", 540.000, 100.000],
  ["M9", 540.000, 108.000], ["M9", 540.000, 132.000], ["M9", 540.000, 140.000], ["M9", 540.000, 148.000],
  ["M9", 540.000, 172.000], ["M9", 540.000, 180.000], ["M9", 540.000, 188.000], ["M9", 540.000, 212.000],
  ["M9", 540.000, 220.000], ["M9", 540.000, 228.000], ["M9", 540.000, 252.000], ["M9", 540.000, 260.000],
  ["M9", 540.000, 268.000], ["M9", 540.000, 292.000], ["M9", 540.000, 300.000], ["M9", 540.000, 308.000],
  ["M9", 540.000, 332.000], ["M9", 540.000, 340.000], ["M9", 540.000, 348.000], ["M9", 540.000, 372.000],
  ["M9", 540.000, 380.000], ["M9", 540.000, 388.000], ["M9", 580.000, 12.000], ["M9", 580.000, 20.000],
  ["M9", 580.000, 28.000], ["M9", 580.000, 52.000], ["M9", 580.000, 60.000], ["M9", 580.000, 68.000],
  ["M9", 580.000, 92.000], ["M9", 580.000, 100.000], ["M9", 580.000, 108.000], ["M9", 580.000, 132.000],
  ["M9", 580.000, 140.000], ["M9", 580.000, 148.000], ["M9", 580.000, 172.000], ["M9", 580.000, 180.000],
  ["M9", 580.000, 188.000], ["M9", 580.000, 212.000], ["M9", 580.000, 220.000], ["M9", 580.000, 228.000],
  ["M9", 580.000, 252.000], ["M9", 580.000, 260.000], ["M9", 580.000, 268.000], ["M9", 580.000, 292.000],
  ["M9", 580.000, 300.000], ["M9", 580.000, 308.000], ["M9", 580.000, 332.000], ["M9", 580.000, 340.000],
  ["M9", 580.000, 348.000], ["M9", 580.000, 372.000], ["M9", 580.000, 380.000], ["M9", 580.000, 388.000],
  ["M9", 620.000, 12.000], ["M9", 620.000, 20.000], ["M9", 620.000, 28.000], ["M9", 620.000, 52.000],
  ["M9", 620.000, 60.000], ["M9", 620.000, 68.000], ["M9", 620.000, 92.000], ["M9", 620.000, 100.000],
  ["M9", 620.000, 108.000], ["M9", 620.000, 132.000], ["M9", 620.000, 140.000], ["M9", 620.000, 148.000],
  ["M9", 620.000, 172.000], ["M9", 620.000, 180.000], ["M9", 620.000, 188.000], ["M9", 620.000, 212.000],
  ["M9", 620.000, 220.000], ["M9", 620.000, 228.000], ["M9", 620.000, 252.000], ["M9", 620.000, 260.000],
  ["M9", 620.000, 268.000], ["M9", 620.000, 292.000], ["M9", 620.000, 300.000], ["M9", 620.000, 308.000],
  ["M9", 620.000, 332.000], ["M9", 620.000, 340.000], ["M9", 620.000, 348.000], ["M9", 620.000, 372.000],
  ["M9", 620.000, 380.000], ["M9", 620.000, 388.000], ["M9", 660.000, 12.000], ["M9", 660.000, 20.000],
  ["M9", 660.000, 28.000], ["M9", 660.000, 52.000], ["M9", 660.000, 60.000], ["M9", 660.000, 68.000],
  ["M9", 660.000, 92.000], ["M9", 660.000, 100.000], ["M9", 660.000, 108.000], ["M9", 660.000, 132.000],
  ["M9", 660.000, 140.000], ["M9", 660.000, 148.000], ["M9", 660.000, 172.000], ["M9", 660.000, 180.000],
  ["M9", 660.000, 188.000], ["M9", 660.000, 212.000], ["M9", 660.000, 220.000], ["M9", 660.000, 228.000],
  ["M9", 660.000, 252.000], ["M9", 660.000, 260.000], ["M9", 660.000, 268.000], ["M9", 660.000, 292.000],
  ["M9", 660.000, 300.000], ["M9", 660.000, 308.000], ["M9", 660.000, 332.000], ["M9", 660.000, 340.000],
  ["M9", 660.000, 348.000], ["M9", 660.000, 372.000], ["M9", 660.000, 380.000], ["M9", 660.000, 388.000],
  ["M9", 700.000, 12.000], ["M9", 700.000, 20.000], ["M9", 700.000, 28.000], ["M9", 700.000, 52.000],
  ["M9", 700.000, 60.000], ["M9", 700.000, 68.000], ["M9", 700.000, 92.000], ["M9", 700.000, 100.000],
  ["M9", 700.000, 108.000], ["M9", 700.000, 132.000], ["M9", 700.000, 140.000], ["M9", 700.000, 148.000],
  ["M9", 700.000, 172.000], ["M9", 700.000, 180.000], ["M9", 700.000, 188.000], ["M9", 700.000, 212.000],
  ["M9", 700.000, 220.000], ["M9", 700.000, 228.000], ["M9", 700.000, 252.000], ["M9", 700.000, 260.000],
  ["M9", 700.000, 268.000], ["M9", 700.000, 292.000], ["M9", 700.000, 300.000], ["M9", 700.000, 308.000],
  ["M9", 700.000, 332.000], ["M9", 700.000, 340.000], ["M9", 700.000, 348.000], ["M9", 700.000, 372.000],
  ["M9", 700.000, 380.000], ["M9", 700.000, 388.000], ["M9", 740.000, 12.000], ["M9", 740.000, 20.000],
  ["M9", 740.000, 28.000], ["M9", 740.000, 52.000], ["M9", 740.000, 60.000], ["M9", 740.000, 68.000],
  ["M9", 740.000, 92.000], ["M9", 740.000, 100.000], ["M9", 740.000, 108.000], ["M9", 740.000, 132.000],
  ["M9", 740.000, 140.000], ["M9", 740.000, 148.000], ["M9", 740.000, 172.000], ["M9", 740.000, 180.000],
  ["M9", 740.000, 188.000], ["M9", 740.000, 212.000], ["M9", 740.000, 220.000], ["M9", 740.000, 228.000],
  ["M9", 740.000, 252.000], ["M9", 740.000, 260.000], ["M9", 740.000, 268.000], ["M9", 740.000, 292.000],
  ["M9", 740.000, 300.000], ["M9", 740.000, 308.000], ["M9", 740.000, 332.000], ["M9", 740.000, 340.000],
  ["M9", 740.000, 348.000], ["M9", 740.000, 372.000], ["M9", 740.000, 380.000], ["M9", 740.000, 388.000],
]
sources.VSS = [
  ["M9", 44.000, 32.000], ["M9", 44.000, 40.000], ["M9", 44.000, 48.000], ["M9", 44.000, 72.000],
  ["M9", 44.000, 80.000], ["M9", 44.000, 88.000], ["M9", 44.000, 112.000], ["M9", 44.000, 120.000],
  ["M9", 44.000, 128.000], ["M9", 44.000, 152.000], ["M9", 44.000, 160.000], ["M9", 44.000, 168.000],
  ["M9", 44.000, 192.000], ["M9", 44.000, 200.000], ["M9", 44.000, 208.000], ["M9", 44.000, 232.000],
  ["M9", 44.000, 240.000], ["M9", 44.000, 248.000], ["M9", 44.000, 272.000], ["M9", 44.000, 280.000],
  ["M9", 44.000, 288.000], ["M9", 44.000, 312.000], ["M9", 44.000, 320.000], ["M9", 44.000, 328.000],
  ["M9", 44.000, 352.000], ["M9", 44.000, 360.000], ["M9", 44.000, 368.000], ["M9", 84.000, 32.000],
  ["M9", 84.000, 40.000], ["M9", 84.000, 48.000], ["M9", 84.000, 72.000], ["M9", 84.000, 80.000],
  ["M9", 84.000, 88.000], ["M9", 84.000, 112.000], ["M9", 84.000, 120.000], ["M9", 84.000, 128.000],
  ["M9", 84.000, 152.000], ["M9", 84.000, 160.000], ["M9", 84.000, 168.000], ["M9", 84.000, 192.000],
  ["M9", 84.000, 200.000], ["M9", 84.000, 208.000], ["M9", 84.000, 232.000], ["M9", 84.000, 240.000],
  ["M9", 84.000, 248.000], ["M9", 84.000, 272.000], ["M9", 84.000, 280.000], ["M9", 84.000, 288.000],
  ["M9", 84.000, 312.000], ["M9", 84.000, 320.000], ["M9", 84.000, 328.000], ["M9", 84.000, 352.000],
  ["M9", 84.000, 360.000], ["M9", 84.000, 368.000], ["M9", 124.000, 32.000], ["M9", 124.000, 40.000],
  ["M9", 124.000, 48.000], ["M9", 124.000, 72.000], ["M9", 124.000, 80.000], ["M9", 124.000, 88.000],
  ["M9", 124.000, 112.000], ["M9", 124.000, 120.000], ["M9", 124.000, 128.000], ["M9", 124.000, 152.000],
  ["M9", 124.000, 160.000], ["M9", 124.000, 168.000], ["M9", 124.000, 192.000], ["M9", 124.000, 200.000],
  ["M9", 124.000, 208.000], ["M9", 124.000, 232.000], ["M9", 124.000, 240.000], ["M9", 124.000, 248.000],
  ["M9", 124.000, 272.000], ["M9", 124.000, 280.000], ["M9", 124.000, 288.000], ["M9", 124.000, 312.000],
  ["M9", 124.000, 320.000], ["M9", 124.000, 328.000], ["M9", 124.000, 352.000], ["M9", 124.000, 360.000],
  ["M9", 124.000, 368.000], ["M9", 164.000, 32.000], ["M9", 164.000, 40.000], ["M9", 164.000, 48.000],
  ["M9", 164.000, 72.000], ["M9", 164.000, 80.000], ["M9", 164.000, 88.000], ["M9", 164.000, 112.000],
  ["M9", 164.000, 120.000], ["M9", 164.000, 128.000], ["M9", 164.000, 152.000], ["M9", 164.000, 160.000],
  ["M9", 164.000, 168.000], ["M9", 164.000, 192.000], ["M9", 164.000, 200.000], ["M9", 164.000, 208.000],
  ["M9", 164.000, 232.000], ["M9", 164.000, 240.000], ["M9", 164.000, 248.000], ["M9", 164.000, 272.000],
  ["M9", 164.000, 280.000], ["M9", 164.000, 288.000], ["M9", 164.000, 312.000], ["M9", 164.000, 320.000],
  ["M9", 164.000, 328.000], ["M9", 164.000, 352.000], ["M9", 164.000, 360.000], ["M9", 164.000, 368.000],
  ["M9", 204.000, 32.000], ["M9", 204.000, 40.000], ["M9", 204.000, 48.000], ["M9", 204.000, 72.000],
  ["M9", 204.000, 80.000], ["M9", 204.000, 88.000], ["M9", 204.000, 112.000], ["M9", 204.000, 120.000],
  ["M9", 204.000, 128.000], ["M9", 204.000, 152.000], ["M9", 204.000, 160.000], ["M9", 204.000, 168.000],
  ["M9", 204.000, 192.000], ["M9", 204.000, 200.000], ["M9", 204.000, 208.000], ["M9", 204.000, 232.000],
  ["M9", 204.000, 240.000], ["M9", 204.000, 248.000], ["M9", 204.000, 272.000], ["M9", 204.000, 280.000],
  ["M9", 204.000, 288.000], ["M9", 204.000, 312.000], ["M9", 204.000, 320.000], ["M9", 204.000, 328.000],
  ["M9", 204.000, 352.000], ["M9", 204.000, 360.000], ["M9", 204.000, 368.000], ["M9", 244.000, 32.000],
  ["M9", 244.000, 40.000], ["M9", 244.000, 48.000], ["M9", 244.000, 72.000], ["M9", 244.000, 80.000],
  ["M9", 244.000, 88.000], ["M9", 244.000, 112.000], ["M9", 244.000, 120.000], ["M9", 244.000, 128.000],
  ["M9", 244.000, 152.000], ["M9", 244.000, 160.000], ["M9", 244.000, 168.000], ["M9", 244.000, 232.000],
  ["M9", 244.000, 240.000], ["M9", 244.000, 248.000], ["M9", 244.000, 272.000], ["M9", 244.000, 280.000],
  ["M9", 244.000, 288.000], ["M9", 244.000, 312.000], ["M9", 244.000, 320.000], ["M9", 244.000, 328.000],
  ["M9", 244.000, 352.000], ["M9", 244.000, 360.000], ["M9", 244.000, 368.000], ["M9", 284.000, 32.000],
  ["M9", 284.000, 40.000], ["M9", 284.000, 48.000], ["M9", 284.000, 72.000], ["M9", 284.000, 80.000],
  ["M9", 284.000, 88.000], ["M9", 284.000, 112.000], ["M9", 284.000, 120.000], ["M9", 284.000, 128.000],
  ["M9", 284.000, 152.000], ["M9", 284.000, 160.000], ["M9", 284.000, 168.000], ["M9", 284.000, 232.000],
  ["M9", 284.000, 240.000], ["M9", 284.000, 248.000], ["M9", 284.000, 272.000], ["M9", 284.000, 280.000],
  ["M9", 284.000, 288.000], ["M9", 284.000, 312.000], ["M9", 284.000, 320.000], ["M9", 284.000, 328.000],
  ["M9", 284.000, 352.000], ["M9", 284.000, 360.000], ["M9", 284.000, 368.000], ["M9", 324.000, 32.000],
  ["M9", 324.000, 40.000], ["M9", 324.000, 48.000], ["M9", 324.000, 72.000], ["M9", 324.000, 80.000],
  ["M9", 324.000, 88.000], ["M9", 324.000, 112.000], ["M9", 324.000, 120.000], ["M9", 324.000, 128.000],
  ["M9", 324.000, 152.000], ["M9", 324.000, 160.000], ["M9", 324.000, 168.000], ["M9", 324.000, 192.000],
  ["M9", 324.000, 200.000], ["M9", 324.000, 208.000], ["M9", 324.000, 232.000], ["M9", 324.000, 240.000],
  ["M9", 324.000, 248.000], ["M9", 324.000, 272.000], ["M9", 324.000, 280.000], ["M9", 324.000, 288.000],
  ["M9", 324.000, 312.000], ["M9", 324.000, 320.000], ["M9", 324.000, 328.000], ["M9", 324.000, 352.000],
  ["M9", 324.000, 360.000], ["M9", 324.000, 368.000], ["M9", 364.000, 32.000], ["M9", 364.000, 40.000],
  ["M9", 364.000, 48.000], ["M9", 364.000, 72.000], ["M9", 364.000, 80.000], ["M9", 364.000, 88.000],
  ["M9", 364.000, 112.000], ["M9", 364.000, 120.000], ["M9", 364.000, 128.000], ["M9", 364.000, 152.000],
  ["M9", 364.000, 160.000], ["M9", 364.000, 168.000], ["M9", 364.000, 192.000], ["M9", 364.000, 200.000],
  ["M9", 364.000, 208.000], ["M9", 364.000, 232.000], ["M9", 364.000, 240.000], ["M9", 364.000, 248.000],
  ["M9", 364.000, 272.000], ["M9", 364.000, 280.000], ["M9", 364.000, 288.000], ["M9", 364.000, 312.000],
  ["M9", 364.000, 320.000], ["M9", 364.000, 328.000], ["M9", 364.000, 352.000], ["M9", 364.000, 360.000],
  ["M9", 364.000, 368.000], ["M9", 404.000, 32.000], ["M9", 404.000, 40.000], ["M9", 404.000, 48.000],
  ["M9", 404.000, 72.000], ["M9", 404.000, 80.000], ["M9", 404.000, 88.000], ["M9", 404.000, 112.000],
  ["M9", 404.000, 120.000], ["M9", 404.000, 128.000], ["M9", 404.000, 152.000], ["M9", 404.000, 160.000],
  ["M9", 404.000, 168.000], ["M9", 404.000, 192.000], ["M9", 404.000, 200.000], ["M9", 404.000, 208.000],
  ["M9", 404.000, 232.000], ["M9", 404.000, 240.000], ["M9", 404.000, 248.000], ["M9", 404.000, 272.000],
  ["M9", 404.000, 280.000], ["M9", 404.000, 288.000], ["M9", 404.000, 312.000], ["M9", 404.000, 320.000],
  ["M9", 404.000, 328.000], ["M9", 404.000, 352.000], ["M9", 404.000, 360.000], ["M9", 404.000, 368.000],
  ["M9", 444.000, 32.000], ["M9", 444.000, 40.000], ["M9", 444.000, 48.000], ["M9", 444.000, 72.000],
  ["M9", 444.000, 80.000], ["M9", 444.000, 88.000], ["M9", 444.000, 112.000], ["M9", 444.000, 120.000],
  ["M9", 444.000, 128.000], ["M9", 444.000, 152.000], ["M9", 444.000, 160.000], ["M9", 444.000, 168.000],
  ["M9", 444.000, 192.000], ["M9", 444.000, 200.000], ["M9", 444.000, 208.000], ["M9", 444.000, 232.000],
  ["M9", 444.000, 240.000], ["M9", 444.000, 248.000], ["M9", 444.000, 272.000], ["M9", 444.000, 280.000],
  ["M9", 444.000, 288.000], ["M9", 444.000, 312.000], ["M9", 444.000, 320.000], ["M9", 444.000, 328.000],
  ["M9", 444.000, 352.000], ["M9", 444.000, 360.000], ["M9", 444.000, 368.000], ["M9", 484.000, 32.000],
  ["M9", 484.000, 40.000], ["M9", 484.000, 48.000], ["M9", 484.000, 72.000], ["M9", 484.000, 80.000],
  ["M9", 484.000, 88.000], ["M9", 484.000, 112.000], ["M9", 484.000, 120.000], ["M9", 484.000, 128.000],
  ["M9", 484.000, 152.000], ["M9", 484.000, 160.000], ["M9", 484.000, 168.000], ["M9", 484.000, 192.000],
  ["M9", 484.000, 200.000], ["M9", 484.000, 208.000], ["M9", 484.000, 232.000], ["M9", 484.000, 240.000],
  ["M9", 484.000, 248.000], ["M9", 484.000, 272.000], ["M9", 484.000, 280.000], ["M9", 484.000, 288.000],
  ["M9", 484.000, 312.000], ["M9", 484.000, 320.000], ["M9", 484.000, 328.000], ["M9", 484.000, 352.000],
  ["M9", 484.000, 360.000], ["M9", 484.000, 368.000], ["M9", 524.000, 32.000], ["M9", 524.000, 40.000],
  ["M9", 524.000, 48.000], ["M9", 524.000, 72.000], ["M9", 524.000, 80.000], ["M9", 524.000, 88.000],
  ["M9", 524.000, 112.000], ["M9", 524.000, 120.000], ["M9", 524.000, 128.000], ["M9", 524.000, 152.000],
  ["M9", 524.000, 160.000], ["M9", 524.000, 168.000], ["M9", 524.000, 192.000], ["M9", 524.000, 200.000],
  ["M9", 524.000, 208.000], ["M9", 524.000, 232.000], ["M9", 524.000, 240.000], ["M9", 524.000, 248.000],
  ["M9", 524.000, 272.000], ["M9", 524.000, 280.000], ["M9", 524.000, 288.000], ["M9", 524.000, 312.000],
  ["M9", 524.000, 320.000], ["M9", 524.000, 328.000], ["M9", 524.000, 352.000], ["M9", 524.000, 360.000],
  ["M9", 524.000, 368.000], ["M9", 564.000, 32.000], ["M9", 564.000, 40.000], ["M9", 564.000, 48.000],
  ["M9", 564.000, 72.000], ["M9", 564.000, 80.000], ["M9", 564.000, 88.000], ["M9", 564.000, 112.000],
  ["M9", 564.000, 120.000], ["M9", 564.000, 128.000], ["M9", 564.000, 152.000], ["M9", 564.000, 160.000],
  ["M9", 564.000, 168.000], ["M9", 564.000, 192.000], ["M9", 564.000, 200.000], ["M9", 564.000, 208.000],
  ["M9", 564.000, 232.000], ["M9", 564.000, 240.000], ["M9", 564.000, 248.000], ["M9", 564.000, 272.000],
  ["M9", 564.000, 280.000], ["M9", 564.000, 288.000], ["M9", 564.000, 312.000], ["M9", 564.000, 320.000],
  ["M9", 564.000, 328.000], ["M9", 564.000, 352.000], ["M9", 564.000, 360.000], ["M9", 564.000, 368.000],
  ["M9", 604.000, 32.000], ["M9", 604.000, 40.000], ["M9", 604.000, 48.000], ["M9", 604.000, 72.000],
  ["M9", 604.000, 80.000], ["M9", 604.000, 88.000], ["M9", 604.000, 112.000], ["M9", 604.000, 120.000],
  ["M9", 604.000, 128.000], ["M9", 604.000, 152.000], ["M9", 604.000, 160.000], ["M9", 604.000, 168.000],
  ["M9", 604.000, 192.000], ["M9", 604.000, 200.000], ["M9", 604.000, 208.000], ["M9", 604.000, 232.000],
  ["M9", 604.000, 240.000], ["M9", 604.000, 248.000], ["M9", 604.000, 272.000], ["M9", 604.000, 280.000],
  ["M9", 604.000, 288.000], ["M9", 604.000, 312.000], ["M9", 604.000, 320.000], ["M9", 604.000, 328.000],
  ["M9", 604.000, 352.000], ["M9", 604.000, 360.000], ["M9", 604.000, 368.000], ["M9", 644.000, 32.000],
  ["M9", 644.000, 40.000], ["M9", 644.000, 48.000], ["M9", 644.000, 72.000], ["M9", 644.000, 80.000],
  ["M9", 644.000, 88.000], ["M9", 644.000, 112.000], ["M9", 644.000, 120.000], ["M9", 644.000, 128.000],
  ["M9", 644.000, 152.000], ["M9", 644.000, 160.000], ["M9", 644.000, 168.000], ["M9", 644.000, 192.000],
  ["M9", 644.000, 200.000], ["M9", 644.000, 208.000], ["M9", 644.000, 232.000], ["M9", 644.000, 240.000],
  ["M9", 644.000, 248.000], ["M9", 644.000, 272.000], ["M9", 644.000, 280.000], ["M9", 644.000, 288.000],
  ["M9", 644.000, 312.000], ["M9", 644.000, 320.000], ["M9", 644.000, 328.000], ["M9", 644.000, 352.000],
  ["M9", 644.000, 360.000], ["M9", 644.000, 368.000], ["M9", 684.000, 32.000], ["M9", 684.000, 40.000],
  ["M9", 684.000, 48.000], ["M9", 684.000, 72.000], ["M9", 684.000, 80.000], ["M9", 684.000, 88.000],
  ["M9", 684.000, 112.000], ["M9", 684.000, 120.000], ["M9", 684.000, 128.000], ["M9", 684.000, 152.000],
  ["M9", 684.000, 160.000], ["M9", 684.000, 168.000], ["M9", 684.000, 192.000], ["M9", 684.000, 200.000],
  ["M9", 684.000, 208.000], ["M9", 684.000, 232.000], ["M9", 684.000, 240.000], ["M9", 684.000, 248.000],
  ["M9", 684.000, 272.000], ["M9", 684.000, 280.000], ["M9", 684.000, 288.000], ["M9", 684.000, 312.000],
  ["M9", 684.000, 320.000], ["M9", 684.000, 328.000], ["M9", 684.000, 352.000], ["M9", 684.000, 360.000],
  ["M9", 684.000, 368.000], ["M9", 724.000, 32.000], ["M9", 724.000, 40.000], ["M9", 724.000, 48.000],
  ["M9", 724.000, 72.000], ["M9", 724.000, 80.000], ["M9", 724.000, 88.000], ["M9", 724.000, 112.000],
  ["M9", 724.000, 120.000], ["M9", 724.000, 128.000], ["M9", 724.000, 152.000], ["M9", 724.000, 160.000],
  ["M9", 724.000, 168.000], ["M9", 724.000, 192.000], ["M9", 724.000, 200.000], ["M9", 724.000, 208.000],
  ["M9", 724.000, 232.000], ["M9", 724.000, 240.000], ["M9", 724.000, 248.000], ["M9", 724.000, 272.000],
  ["M9", 724.000, 280.000], ["M9", 724.000, 288.000], ["M9", 724.000, 312.000], ["M9", 724.000, 320.000],
  ["M9", 724.000, 328.000], ["M9", 724.000, 352.000], ["M9", 724.000, 360.000], ["M9", 724.000, 368.000],
]
