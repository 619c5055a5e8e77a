# clocks alone: every port path is left untimed, which the placement stage must refuse
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name fwd_clk -period 943 [get_ports fwd_clk]
set_case_analysis 0 [get_ports scan_en]
