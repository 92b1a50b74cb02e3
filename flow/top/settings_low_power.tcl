source [file join [file dirname [info script]] settings_150mhz.tcl]

# LOW POWER
# Release 1.5's top is release 1.4's RTL on the grade's die, pins, spare
# groups and decap, laid out afresh around the low-power lanes.
