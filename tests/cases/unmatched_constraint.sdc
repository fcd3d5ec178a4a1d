# Functional constraints with one constraint that matches nothing
source constraints/quadrant/func.sdc
set_false_path -to [get_ports no_such_port]
