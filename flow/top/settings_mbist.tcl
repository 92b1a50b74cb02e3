source [file join [file dirname [info script]] settings_low_power.tcl]

# MEMORY TEST
# Release 1.6's top is release 1.5's with the memory test's start, sequencer
# and the merger macros' controller, on the same die, pins and decap.

# CLOCK ROUNDS
# Each round routes its changes one at a time and keeps only those that
# bring the worst sink of their branch nearer the top's mean without moving
# any top sink further out. The rounds end when one keeps nothing or leaves
# the worst top sink no nearer.
set clock_round_keep   1
set clock_rounds       6          ;# at most
set clock_round_gain   0.001      ;# ns that a change must bring its branch nearer

# ECO GATE CLOCKS
# Release 1.6's first top moved seven late gates onto one branch buffer,
# which then drove 12 pins against the kit's limit of 8 and came late
# itself. A gate moves up only to a net with room under the limit.
set clock_rewire_fanout $cts_cluster_size

# CLOCK BRANCH CELLS
# A leaf sized down to buf_2 to slow its bank drove eight flops 160 um away
# at 158 ps of slew at the typical corner, over sign-off's 150 ps, so the
# branches of release 1.6 size between buf_4 and buf_16.
set clock_branch_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM BIST CLOCKS
# Each macro's BIST clock pin is put back onto its functional clock pin's
# net after the tree is built, so that both pins of a macro have one arrival.
set bist_clock_joined 1

# PLACEMENT GUIDES
# With the memory test's registers the AHB region fills the spine's height,
# over the reset region, and keeps clear of it.
set ahb_clear_of_reset 1

# RESET BYPASS
# Synthesis split release 1.6's bypass into three NAND terms, one of them the
# raw reset, which the crossings check refused. The floorplan rebuilds it as
# one mux cell.
set reset_bypass_mux   1

# ECO MARGIN
# The core reset's release runs from the synchronizer at the south channel's
# mouth through about 25 repeaters to the clock gate of the east output
# skid. The ECO's repair met it by 0.054 ns on estimated wires, the
# extracted top read -0.117 ns and the clock rounds -0.192 ns, so the ECO
# repairs setup with that gap as margin.
set eco_setup_margin   0.30

# PORT NETS
# The AHB pins sit at the north end of the channel between lanes 0 and 1,
# some 800 um from the slave. In release 1.6's first top, setup repair had
# moved the buffers of ahb_hwdata[0] and others 430 um down the channel,
# and the timing model read that wire 16.8 ps optimistic at hold.
set port_nets_kept {ahb_*}
