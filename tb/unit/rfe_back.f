../../rtl/rfe_pkg.sv
ICGx1_ASAP7_75t_R.sv
../../rtl/rfe_icg.sv
../../rtl/macros/fakeregfile_32x46.sv
../../rtl/rfe_tagmem.sv
../../rtl/rfe_tag.sv
../../rtl/rfe_mtrk.sv
../../rtl/rfe_issue.sv
../../rtl/rfe_fill.sv
rfe_back_tb.sv
