rtl/rim_pkg.sv
rtl/burg_pkg.sv
rtl/burg_ram.sv
rtl/dsp_multiplier.sv
rtl/burg_divider.sv
rtl/burg_levinson.sv
rtl/burg_trainer.sv
rtl/burg_predictor.sv
rtl/burg_fill.sv
rtl/burg_planner.sv
rtl/burg_controller.sv
rtl/burg_repair_engine.sv
