+incdir+model
model/munia_model_pkg.sv
rtl/munia_pkg.sv
rtl/sram_2p_256x32.sv
rtl/lane_multiplier.sv
rtl/lane.sv
rtl/lane_adder.sv
rtl/slicer.sv
rtl/history_control.sv
rtl/engine_scheduler.sv
rtl/coef_access.sv
rtl/filter_engine.sv
tb/engine_tb.sv
