// ==========================================================================
// files.f    Sources of the boundary unit testbench
// ==========================================================================
../../../models/fakeram_256x64.v
../../../rtl/dsch_sram_1p.sv
../../../rtl/dsch_clock_gate.sv
../../../rtl/dsch_tmsg_compile.sv
../../../rtl/dsch_tmsg.sv
../../../rtl/dsch_boundary_pick.sv
../../../rtl/dsch_boundary_fetch.sv
../../../rtl/dsch_boundary_stage.sv
../../../rtl/dsch_boundary_list.sv
../../../rtl/dsch_boundary_eligible.sv
../../../rtl/dsch_boundary_obuf.sv
../../../rtl/dsch_boundary.sv
tb_boundary.sv
