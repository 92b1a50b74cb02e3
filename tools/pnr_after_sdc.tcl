# Placement, repairs and reports read timing as sign-off does, from the
# Liberty tables with the constraints' derates and no crosstalk term. The aim
# is stored in the database, so it is turned off here in every stage.
set_signoff_aim -off

# Sign-off asks for a buffer at each port that switches.
set_opt_config -keep_port_buffers 1
