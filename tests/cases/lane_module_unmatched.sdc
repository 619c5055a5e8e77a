# the functional constraints and one bound on a port that the partition lacks,
# which the placement stage must refuse
source constraints/lane_module/func.sdc
set_max_delay 500 -to [get_ports sts_ready]
