rtl/prs_pkg.sv
rtl/prs_partition.sv
rtl/prs_window_buffer.sv
rtl/prs_lookup_select.sv
rtl/prs_engine.sv
rtl/prs_table_port.sv
rtl/prs_sram_transition.sv
rtl/prs_sram_action.sv
rtl/prs_extractor.sv
rtl/prs_header_vector.sv
rtl/prs_vector_output.sv
rtl/prs_mbist.sv
rtl/prs_clock_gate.sv
rtl/prs_cluster.sv
rtl/prs_config_unit.sv
rtl/prs_vector_merge.sv
rtl/prs_pass_pipe.sv
rtl/prs_reset_sync.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv
model/prs_model_pkg.sv
tb/prs_tb_pkg.sv
tb/prs_tb.sv
