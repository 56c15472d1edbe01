../../rtl/rfe_pkg.sv
ICGx1_ASAP7_75t_R.sv
../../rtl/rfe_icg.sv
../../rtl/rfe_cmd.sv
../../rtl/rfe_split.sv
rfe_front_tb.sv
