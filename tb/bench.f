model/lphy_ref.sv
tb/link_model.sv
tb/lphy_tb.sv
tb/lane_gating_rules.sv
