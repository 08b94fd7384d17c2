model/lphy_ref.sv
tb/link_model.sv
tb/lphy_tb.sv
