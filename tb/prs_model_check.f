rtl/prs_pkg.sv
model/prs_model_pkg.sv
tb/prs_tb_pkg.sv
tb/prs_model_check.sv
