# Smoke testbench files besides the RTL and the primitive models
sim/models/board_model.sv
sim/models/bridge_model.sv
sim/models/sdram_model.sv
sim/models/flash_model.sv
sim/models/boot_model.sv
tb/smoke/tb_smoke.sv
