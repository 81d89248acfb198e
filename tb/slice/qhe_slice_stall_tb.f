rtl/common/qhe_pkg.sv
rtl/common/qhe_clock_gate.sv
rtl/common/qhe_sync.sv
rtl/common/qhe_sram_256x64.sv
rtl/common/qhe_sram_64x256.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_64x256.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/slice/qhe_bank_unit.sv
rtl/slice/qhe_binner.sv
rtl/slice/qhe_edge_clamp.sv
rtl/slice/qhe_edge_table.sv
rtl/slice/qhe_event_totals.sv
rtl/slice/qhe_export.sv
rtl/slice/qhe_histogram.sv
rtl/slice/qhe_scan_lane.sv
rtl/slice/qhe_slice.sv
rtl/slice/qhe_slice_config.sv
rtl/slice/qhe_slice_input.sv
rtl/slice/qhe_threshold_count.sv
rtl/slice/qhe_update_ctrl.sv
tb/slice/qhe_slice_stall_tb.sv
