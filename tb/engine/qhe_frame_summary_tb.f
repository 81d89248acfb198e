rtl/common/qhe_pkg.sv
rtl/common/qhe_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/engine/qhe_frame_summary.sv
tb/engine/qhe_frame_summary_tb.sv
