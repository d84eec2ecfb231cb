rtl/dsch_sync.sv
rtl/dsch_clock_gate.sv
rtl/dsch_regs_field.sv
rtl/dsch_regs_counter.sv
rtl/dsch_apb.sv
rtl/dsch_cfg_bridge.sv
rtl/dsch_regs.sv
models/ICGx1_ASAP7_75t_R.sv
tests/unit/apb/tb_apb.sv
