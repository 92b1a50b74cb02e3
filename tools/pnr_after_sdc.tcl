# Placement, repairs and reports read timing as sign-off will, with its
# derates and the crosstalk that it finds on long wires.
set_signoff_aim

# Sign-off asks for a buffer at each port that switches, which the aim above
# would leave out where the constraints give the port's outside.
set_opt_config -keep_port_buffers 1
