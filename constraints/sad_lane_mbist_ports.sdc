# MEMORY TEST
# The start and the lane's results are registered at the pins like every
# other lane port, and take the same budget.
set_input_delay {*}$outside -max $boundary [get_ports mbist_start]
set_input_delay {*}$outside -min 0 [get_ports mbist_start]
set_output_delay {*}$outside -max $boundary [get_ports {mbist_busy mbist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_busy mbist_fail[*]}]
