tb/d2d_tb_pkg.sv
tb/reg_master.sv
tb/far_die.sv
tb/stream_agent.sv
tb/d2d_adapter_tb.sv
