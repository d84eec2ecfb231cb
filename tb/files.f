+incdir+tb
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-y models
-y rtl
+libext+.sv+.v
rtl/dsch_heap_pkg.sv
tb/dsch_ref_model.sv
tb/dsch_tb_source.sv
tb/dsch_tb_sink.sv
tb/dsch_tb_apb_master.sv
tb/dsch_tb_handshake_monitor.sv
tb/ouzel_dsch_tb.sv
