# FIRST ECO, LAYOUT
# Release 1.2 changes release 1.1's routed top. The change's own logic is
# synthesized alone and its cells are put into the routed database, placed in
# free sites, joined to the clock trees and scan chains and routed, with a
# saved database after each step. The lane is release 1.1's.
ECO1_BUILD    := $(TOP_BUILD)/eco1
ECO1_SRC      ?= $(BUILD_ROOT)/eco1/src
ECO1_FLOW     := flow/eco1
ECO1_SETTINGS := $(ECO1_FLOW)/settings.tcl
ECO1_TOP_RTL   = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_LOGIC    := eco/eco1_logic.sv rtl/common/clock_gate.sv
ECO1_LOGIC_SDC := constraints/eco1_logic.sdc

# The checks of release 1.2 take the ECO's layout and chains, and the reset
# simulation the patched RTL and its testbench.
ifeq ($(VARIANT),eco1)
TOP_FINAL          := $(ECO1_BUILD)/5_final
SIM_TOP_STITCH_LOG := $(ECO1_BUILD)/logs/insert.log
SIM_XRESET_RTL     := $(sort $(LANE_RTL) $(ECO1_TOP_RTL))
SIM_XRESET_TB      := $(ECO1_SRC)/tb/xreset/xreset_tb.sv
SIM_XRESET_SOURCE  := $(ECO1_SRC)/design.json
endif

export ECO1_BUILD ECO1_SETTINGS

eco1-synth: $(ECO1_BUILD)/synth.v
eco1-insert: $(ECO1_BUILD)/3_clock_scan.odb
eco1-route: $(ECO1_BUILD)/4_route.odb
eco1-final: $(ECO1_BUILD)/5_final.def
eco1-gds: python-klayout $(ECO1_BUILD)/5_final.gds
.PHONY: eco1-synth eco1-insert eco1-route eco1-final eco1-gds

# PATCHED TOP
# Synthesis of the patched RTL, with the released top's script and
# constraints. Equivalence proves the ECO's netlist against it, and the
# change's registers take their names from it.
$(ECO1_TOP_RTL): $(ECO1_SRC)/design.json

$(ECO1_BUILD)/synth.stamp: $(ECO1_TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) $(TOP_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_THREADS))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp
	SYNTH_TOP=sad_top SYNTH_RESET="rst_core_n rst_ahb_n" SYNTH_RTL="$(ECO1_TOP_RTL)" SYNTH_SDC="$(TOP_SDC_FUNC)" \
	SYNTH_LIBS="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB) $(TOP_LANE_SLOW_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(ECO1_BUILD)/synth.log 2>&1 || { tail -20 $(ECO1_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area" $(ECO1_BUILD)/synth.log

# THE CHANGE ALONE
$(ECO1_BUILD)/cells.stamp: $(ECO1_LOGIC) $(ECO1_LOGIC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_THREADS))

$(ECO1_BUILD)/cells.v: $(ECO1_BUILD)/cells.stamp
	SYNTH_TOP=eco1_logic SYNTH_RESET="ahb_rst_n core_rst_n" SYNTH_RTL="$(ECO1_LOGIC)" SYNTH_SDC="$(ECO1_LOGIC_SDC)" \
	SYNTH_LIBS="$(KIT_SLOW_LIB)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(ECO1_BUILD)/cells.log 2>&1 || { tail -20 $(ECO1_BUILD)/cells.log; exit 1; }
	@grep -E "FLOW-040" $(ECO1_BUILD)/cells.log

$(ECO1_BUILD)/cells.tcl: $(ECO1_BUILD)/cells.v $(ECO1_BUILD)/synth.v $(ECO1_FLOW)/cells.py
	$(PYTHON) $(ECO1_FLOW)/cells.py $(ECO1_BUILD)/cells.v $(ECO1_BUILD)/synth.v $@

# STAGES
# Cells, placement, clock leaves and scan chains in one session, which saves
# a database after each; then the incremental route, and the repairs on the
# extracted wires.
ECO1_STAGE_FILES := $(ECO1_SETTINGS) $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) \
                    $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/domains.tcl $(TOP_FLOW)/clock_groups.tcl \
                    $(TOP_FLOW)/corner_slack.tcl $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/report.tcl $(TOP_FLOW)/libraries.tcl \
                    flow/common/parasitics.tcl flow/common/rc.tcl $(KIT_RCX)

$(ECO1_BUILD)/insert.stamp: $(TOP_BUILD)/9_eco.odb $(ECO1_BUILD)/cells.tcl $(ECO1_FLOW)/insert.tcl $(ECO1_STAGE_FILES) FORCE
	$(call stamp,$(PNR_RUN))
$(ECO1_BUILD)/route.stamp: $(ECO1_BUILD)/3_clock_scan.odb $(ECO1_FLOW)/route.tcl $(ECO1_STAGE_FILES) FORCE
	$(call stamp,$(PNR_RUN))
$(ECO1_BUILD)/final.stamp: $(ECO1_BUILD)/4_route.odb $(ECO1_FLOW)/final.tcl $(ECO1_STAGE_FILES) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))

$(ECO1_BUILD)/3_clock_scan.odb: $(ECO1_BUILD)/insert.stamp
	$(call eco1_stage,insert,ECO1_START=$(TOP_BUILD)/9_eco.odb ECO1_CELLS=$(ECO1_BUILD)/cells.tcl)

$(ECO1_BUILD)/4_route.odb: $(ECO1_BUILD)/route.stamp
	$(call eco1_stage,route,)

$(ECO1_BUILD)/5_final.odb: $(ECO1_BUILD)/final.stamp
	$(call eco1_stage,final,)

$(ECO1_BUILD)/5_final.def: $(ECO1_BUILD)/5_final.odb
	@test -s $@

define eco1_stage
	@mkdir -p $(ECO1_BUILD)/logs
	@date -u +"%H:%M:%S start eco1 $(1)"
	$(2) $(PNR_RUN) $(PNR_LOG) $(ECO1_BUILD)/logs/$(1).log $(ECO1_FLOW)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(ECO1_BUILD)/logs/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(ECO1_BUILD)/logs/$(1).log
	@grep -h "^eco1: [0-9]\|^scan chain\|^router markers" $(ECO1_BUILD)/logs/$(1).log || true
	@date -u +"%H:%M:%S end eco1 $(1)"
	@test -s $@
endef

# PICTURE
# The README's view of the change: the middle of the spine with the cells
# that the ECO added highlighted, cut to eight colours to stay small.
ECO1_PICTURE_AREA := 1250 760 2150 1130

$(ECO1_BUILD)/new_cells.txt: $(TOP_BUILD)/9_eco.def $(ECO1_BUILD)/5_final.def $(ECO1_FLOW)/new_cells.py
	$(PYTHON) $(ECO1_FLOW)/new_cells.py $(TOP_BUILD)/9_eco.def $(ECO1_BUILD)/5_final.def $@

doc/sad_top_eco1_cells.png: $(ECO1_BUILD)/new_cells.txt $(ECO1_BUILD)/5_final.def $(ECO1_FLOW)/picture.tcl
	@mkdir -p $(ECO1_BUILD)/logs
	ECO1_PICTURE_DEF=$(ECO1_BUILD)/5_final.def ECO1_PICTURE_CELLS=$< ECO1_PICTURE_AREA="$(ECO1_PICTURE_AREA)" \
	ECO1_PICTURE_PNG=$(ECO1_BUILD)/cells.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(ECO1_FLOW)/picture.tcl \
	  > $(ECO1_BUILD)/logs/picture.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/picture.log; exit 1; }
	convert $(ECO1_BUILD)/cells.png -resize 1000x -colors 8 $@
