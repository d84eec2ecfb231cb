models/fakeram_256x64.v
rtl/dsch_sram_1p.sv
rtl/dsch_queue_free.sv
rtl/dsch_queue_lines.sv
rtl/dsch_queue_peek.sv
rtl/dsch_queue.sv
tests/unit/queue/tb_queue.sv
