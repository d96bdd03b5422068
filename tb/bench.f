+libext+.sv
-y tb/cells
-y rtl/models
-y rtl/common
-y rtl/handler
-y rtl/top
tb/dtu_model.sv
tb/dtu_tb.sv
