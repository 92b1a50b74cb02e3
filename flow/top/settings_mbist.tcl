source [file join [file dirname [info script]] settings_low_power.tcl]

# MEMORY TEST
# Release 1.6's top is release 1.5's with the memory test's start, sequencer
# and the merger macros' controller, on the same die, pins and decap.
