models/fakeram_256x64.v
rtl/dsch_sram_1p.sv
rtl/dsch_shaper.sv
rtl/dsch_grant_return.sv
rtl/dsch_grant_enqueue.sv
rtl/dsch_grant_transit.sv
rtl/dsch_grant.sv
tests/unit/grant/tb_shaper_ref.sv
