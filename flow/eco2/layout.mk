# SECOND ECO, LAYOUT
# Release 1.4 changes release 1.3's routed top in metal alone. The change is
# made of spare cells that release 1.3 placed: the stage frees their inputs
# from the ties, wires them into the logic, routes the changed nets and
# repairs timing with other spare cells and the routes, with a saved
# database after each step. The lane is release 1.3's.
ECO2_BUILD    := $(TOP_BUILD)/eco2
ECO2_SRC      ?= build/150mhz/eco2/src
ECO2_FLOW     := flow/eco2
ECO2_TOP_RTL   = $(addprefix $(ECO2_SRC)/,$(patsubst $(ECO1_SRC)/%,%,$(TOP_RTL)))
ECO2_DESIGNS  := build/150mhz/eco2/designs
GRADE_PERIOD_eco2  = $(GRADE_PERIOD_150mhz)

# The checks of release 1.4 take the ECO's layout and chains, and the reset
# simulation the twice-patched RTL and its testbench.
ifeq ($(VARIANT),eco2)
TOP_FINAL          := $(ECO2_BUILD)/3_final
SIM_TOP_STITCH_LOG := $(ECO2_BUILD)/logs/wire.log
SIM_XRESET_RTL      = $(sort $(LANE_RTL) $(ECO2_TOP_RTL))
SIM_XRESET_TB      := $(ECO2_SRC)/tb/xreset/xreset_tb.sv
SIM_XRESET_SOURCE  := $(ECO2_SRC)/design.json
GRADE_TOP_DESIGN   := $(ECO2_DESIGNS)/sad_top.json
GRADE_TOP_START    := eco2-frozen-start
endif

export ECO2_BUILD

# SIGN-OFF'S DESCRIPTION
# The twice-patched copy with the grade's core period.
$(ECO2_DESIGNS)/sad_top.json: $(ECO2_SRC)/design.json designs/sad_lane.json flow/grade/design_json.py
	$(PYTHON) flow/grade/design_json.py $(ECO2_SRC)/design.json designs/sad_lane.json $(ECO2_DESIGNS) \
	  $(GRADE_PERIOD_150mhz) _150mhz

eco2-designs: $(ECO2_DESIGNS)/sad_top.json
.PHONY: eco2-designs

# TWICE-PATCHED TOP
# Synthesis of the changed RTL with the released top's script and
# constraints. Equivalence proves the ECO's netlist against it.
$(ECO2_TOP_RTL): $(ECO2_SRC)/design.json

$(ECO2_BUILD)/synth.stamp: $(ECO2_TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) $(TOP_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_THREADS))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.stamp
	SYNTH_TOP=sad_top SYNTH_RESET="rst_core_n rst_ahb_n" SYNTH_RTL="$(ECO2_TOP_RTL)" SYNTH_SDC="$(TOP_SDC_FUNC)" \
	SYNTH_LIBS="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB) $(TOP_LANE_SLOW_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(ECO2_BUILD)/synth.log 2>&1 || { tail -20 $(ECO2_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area" $(ECO2_BUILD)/synth.log

eco2-synth: $(ECO2_BUILD)/synth.v
.PHONY: eco2-synth

ifeq ($(VARIANT),eco2)
top-signoff: $(ECO2_BUILD)/synth.v
endif

# RELEASE 1.3 AS THE START
# The ECO starts from release 1.3's routed top as make builds it in the same
# run, which must be the released top byte for byte.
ECO2_START := $(TOP_BUILD)/9_eco
RELEASE_1_3_TOP_DEF := 52bd47983da4e31664040ceeb9842a156d9ae94fd30c31fefc636042921bdb5d

RELEASE_1_3_TOP_GDS := b118fa98f5ec1d2cb2071e92688980fdc0a2c04ae4ea28bffc96585136a08659

eco2-frozen-start: python-klayout $(ECO2_START).def $(ECO2_START).gds
	@echo "$(RELEASE_1_3_TOP_DEF)  $(ECO2_START).def" | sha256sum -c - \
	  || { echo "$(ECO2_START).def is not release 1.3's routed top"; exit 1; }
	@echo "$(RELEASE_1_3_TOP_GDS)  $(ECO2_START).gds" | sha256sum -c - \
	  || { echo "$(ECO2_START).gds is not release 1.3's top layout"; exit 1; }
.PHONY: eco2-frozen-start

# BASE LAYERS
# Every GDS layer that the router does not write, by the kit's stream map,
# must equal release 1.3's, so that only metal and via masks are remade.
ifeq ($(VARIANT),eco2)
CHECK_EXTRA := base_layers
endif

check-base_layers: python-klayout
	@$(PYTHON_EXE) flow/checks/base_layers.py $(KIT_DIR)/sg13g2.map $(ECO2_START).gds $(TOP_FINAL).gds
.PHONY: check-base_layers

# TAPS
# The routed netlist of release 1.3's top, and the nets of it that the
# change reads where no register names them.
ECO2_SETTINGS := $(ECO2_FLOW)/settings.tcl
export ECO2_SETTINGS

$(ECO2_BUILD)/start.v: eco2-frozen-start $(ECO2_FLOW)/netlist.tcl
	@mkdir -p $(ECO2_BUILD)/logs
	ECO2_START=$(ECO2_START).odb ECO2_NETLIST=$@.part \
	$(PNR_RUN) $(PNR_LOG) $(ECO2_BUILD)/logs/netlist.log $(ECO2_FLOW)/netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/netlist.log; exit 1; }
	@mv $@.part $@

$(ECO2_BUILD)/taps.tcl: $(ECO2_BUILD)/start.v $(ECO2_FLOW)/taps.py $(KIT_SLOW_LIB)
	$(PYTHON) $(ECO2_FLOW)/taps.py $(KIT_SLOW_LIB) $< $@ '\u_ahb_slave.ahb_hrdata'

# STAGES
# The wiring of the spare cells, the incremental route, and the final
# database with its reports on extracted wires.
ECO2_STAGE_FILES := $(ECO2_SETTINGS) $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) \
                    $(TOP_FLOW)/domains.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/corners.tcl flow/common/rc.tcl \
                    flow/common/parasitics.tcl

$(ECO2_BUILD)/wire.stamp: $(ECO2_START).odb $(ECO2_BUILD)/taps.tcl $(ECO2_FLOW)/wire.tcl $(ECO2_STAGE_FILES) FORCE
	$(call stamp,$(PNR_RUN))
$(ECO2_BUILD)/route.stamp: $(ECO2_BUILD)/1_wire.odb $(ECO2_FLOW)/route.tcl $(ECO2_STAGE_FILES) FORCE
	$(call stamp,$(PNR_RUN))
$(ECO2_BUILD)/final.stamp: $(ECO2_BUILD)/2_route.odb $(ECO2_FLOW)/final.tcl $(ECO2_STAGE_FILES) \
                           $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/corner_slack.tcl \
                           $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/report.tcl $(KIT_RCX) FORCE
	$(call stamp,$(PNR_RUN))

$(ECO2_BUILD)/1_wire.odb: $(ECO2_BUILD)/wire.stamp
	$(call eco2_stage,wire,ECO2_START=$(ECO2_START).odb ECO2_TAPS=$(ECO2_BUILD)/taps.tcl)

$(ECO2_BUILD)/2_route.odb: $(ECO2_BUILD)/route.stamp
	$(call eco2_stage,route,)

$(ECO2_BUILD)/3_final.odb: $(ECO2_BUILD)/final.stamp
	$(call eco2_stage,final,)

$(ECO2_BUILD)/3_final.def: $(ECO2_BUILD)/3_final.odb $(ECO2_BUILD)/timing_func.txt $(ECO2_BUILD)/timing_shift.txt
	@test -s $@

# Each mode's timing of the change's own paths, in a session of its own.
ECO2_MODE_SDC_func  := $(TOP_SDC_FUNC)
ECO2_MODE_SDC_shift := $(TOP_SDC_SHIFT)

$(ECO2_BUILD)/timing_%.txt: $(ECO2_BUILD)/3_final.odb $(ECO2_FLOW)/timing.tcl $(ECO2_STAGE_FILES) \
                            $(TOP_FLOW)/corner_slack.tcl $(KIT_RCX)
	@mkdir -p $(ECO2_BUILD)/logs
	ECO2_MODE=$* ECO2_MODE_SDC=$(ECO2_MODE_SDC_$*) $(PNR_RUN) $(PNR_LOG) $(ECO2_BUILD)/logs/timing_$*.log \
	  $(ECO2_FLOW)/timing.tcl > /dev/null 2>&1 || { tail -30 $(ECO2_BUILD)/logs/timing_$*.log; exit 1; }
	$(PNR_LOG_CHECK) $(ECO2_BUILD)/logs/timing_$*.log
	@grep -h "^eco2: \|^slow\|^fast" $(ECO2_BUILD)/logs/timing_$*.log > $@.part
	@mv $@.part $@
	@grep -h "^slow\|^fast" $@

eco2-wire: python-klayout $(ECO2_BUILD)/1_wire.odb
eco2-route: python-klayout $(ECO2_BUILD)/2_route.odb
eco2-final: python-klayout $(ECO2_BUILD)/3_final.def
eco2-gds: python-klayout $(ECO2_BUILD)/3_final.gds
.PHONY: eco2-wire eco2-route eco2-final eco2-gds

define eco2_stage
	@mkdir -p $(ECO2_BUILD)/logs
	@date -u +"%H:%M:%S start eco2 $(1)"
	$(2) $(PNR_RUN) $(PNR_LOG) $(ECO2_BUILD)/logs/$(1).log $(ECO2_FLOW)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(ECO2_BUILD)/logs/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(ECO2_BUILD)/logs/$(1).log
	@grep -h "^eco2: \|^router markers" $(ECO2_BUILD)/logs/$(1).log || true
	@date -u +"%H:%M:%S end eco2 $(1)"
	@test -s $@
endef

# PICTURE
# The README's view of the change: the spine between the two spare groups
# that it took, with the cells that it wired and the nets that it made
# highlighted, cut to eight colours.
ECO2_PICTURE_AREA := 1440 930 2220 1130
ECO2_PICTURE_NETS := previous_high eco2_run_next eco2_run_hold eco2_sad_high_d eco2_read_data_0

$(ECO2_BUILD)/used_spares.txt: $(ECO2_BUILD)/3_final.def $(ECO2_FLOW)/used_spares.py
	$(PYTHON) $(ECO2_FLOW)/used_spares.py $< $@

doc/sad_top_eco2_cells.png: $(ECO2_BUILD)/used_spares.txt $(ECO2_BUILD)/3_final.def $(ECO2_FLOW)/picture.tcl
	@mkdir -p $(ECO2_BUILD)/logs
	ECO2_PICTURE_DEF=$(ECO2_BUILD)/3_final.def ECO2_PICTURE_CELLS=$< ECO2_PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	ECO2_PICTURE_NETS="$(ECO2_PICTURE_NETS)" ECO2_PICTURE_PNG=$(ECO2_BUILD)/cells.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(ECO2_FLOW)/picture.tcl > $(ECO2_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/picture.log; exit 1; }
	convert $(ECO2_BUILD)/cells.png -resize 1000x -colors 8 $@
