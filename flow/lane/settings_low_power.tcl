source [file join [file dirname [info script]] settings_150mhz.tcl]

# LOW POWER
# Release 1.5 is the 150 MHz grade's lane with more of its registers behind
# clock gates. Outline, pins, spare groups and decap stay as the grade's.
