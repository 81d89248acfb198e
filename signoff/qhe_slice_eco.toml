include = "signoff/qhe_slice.limits.toml"
design = "designs/qhe_slice.json"

# The kit update ECO of the frozen slice; synthesis is unchanged
[files]
synth = "build/qhe_slice/1_synth.v"
def = "build/qhe_slice_eco/7_final.def"
gds = "build/qhe_slice_eco/7_final.gds"

[frozen]
start = "build/qhe_slice/6_route.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the frozen slice, whose outline and pins the top is built around; the start is the routed slice before fill, of which the frozen final layout is the filled copy"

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

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/qhe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/qhe_slice.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Port budgets of the slice, flop to flop across the top
[[timing.port]]
name = "scan_*"
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
