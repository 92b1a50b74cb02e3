source [file join [file dirname [info script]] settings_150mhz.tcl]

# LOW POWER
# Release 1.5's top is release 1.4's RTL on the grade's die, pins, spare
# groups and decap, laid out afresh around the low-power lanes.

# CLOCK ROUNDS
# After the ECO, rounds on the extracted wires size every leaf buffer with a
# sink further than this from the top's mean, and move a late one a level up.
set clock_rounds       3
set clock_round_limit  0.15       ;# ns, against the clock report's 0.175
