SHELL  := /bin/bash
PYTHON ?= python3
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# KIT
# The views are the flow platform's, which sign-off reads too. Its technology
# LEF names the top via rules differently from the PDK's copy.
KIT_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_FAST_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_RC       := $(KIT_DIR)/setRC.tcl
LANE_SRAM    := RM_IHPSG13_1P_256x48_c2_bm_bist
LANE_SRAM_LEF      := $(KIT_DIR)/lef/$(LANE_SRAM).lef
LANE_SRAM_SLOW_LIB := $(KIT_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib

# LANE
LANE_BUILD ?= build/sad_lane
LANE_FLOW  := flow/lane
LANE_SOURCES ?= $(sort $(wildcard rtl/lane/*.sv))
LANE_RTL   := $(LANE_SOURCES) rtl/common/clock_gate.sv rtl/common/sram_256x48.sv \
              rtl/common/skid_buffer.sv rtl/common/sync_2ff.sv
LANE_SDC_FUNC  := constraints/sad_lane_func.sdc
LANE_SDC_SHIFT := constraints/sad_lane_shift.sdc
LANE_SDC_ALL   := $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) constraints/sad_lane_boundary.sdc
LANE_SETTINGS  := $(LANE_FLOW)/settings.tcl
LANE_VIEWS     := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF) $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)
LANE_EARLY     ?= $(LANE_BUILD)/signoff_early

export LANE_BUILD LANE_FLOW LANE_SETTINGS LANE_SDC_FUNC LANE_SRAM PYTHON
export KIT_TECH_LEF KIT_CELL_LEF KIT_SLOW_LIB KIT_RC LANE_SRAM_LEF LANE_SRAM_SLOW_LIB

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. The
# stamp of a stage holds the hashes of its inputs and is rewritten only when
# they differ, so make sees it as new only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

all: lane

lane: $(LANE_BUILD)/5_place.def
lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/1_floorplan.odb
lane-pins: $(LANE_BUILD)/2_pins.odb
lane-pdn: $(LANE_BUILD)/3_pdn.odb
lane-scan: $(LANE_BUILD)/4_scan.odb
lane-place: $(LANE_BUILD)/5_place.odb
.PHONY: all lane lane-synth lane-floorplan lane-pins lane-pdn lane-scan lane-place

# SYNTHESIS
$(LANE_BUILD)/synth.stamp: $(LANE_RTL) $(LANE_SDC_ALL) $(LANE_VIEWS) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_THREADS))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	SYNTH_TOP=sad_lane SYNTH_RESET=rst_core_n SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC="$(LANE_SDC_FUNC)" \
	SYNTH_LIBS="$(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(LANE_BUILD)/synth.log 2>&1 || { tail -20 $(LANE_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area" $(LANE_BUILD)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
$(LANE_BUILD)/1_floorplan.stamp: $(LANE_BUILD)/synth.v $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/floorplan.py \
                                 $(LANE_SETTINGS) $(LANE_SDC_ALL) $(LANE_VIEWS) FORCE
	$(call stamp,)
$(LANE_BUILD)/2_pins.stamp: $(LANE_BUILD)/1_floorplan.odb $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/pins.py $(LANE_SETTINGS) FORCE
	$(call stamp,)
$(LANE_BUILD)/3_pdn.stamp: $(LANE_BUILD)/2_pins.odb $(LANE_FLOW)/pdn.tcl $(LANE_SETTINGS) FORCE
	$(call stamp,)
$(LANE_BUILD)/4_scan.stamp: $(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/scan_swap.tcl $(LANE_SETTINGS) FORCE
	$(call stamp,)
$(LANE_BUILD)/5_place.stamp: $(LANE_BUILD)/4_scan.odb $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/scan_trace.tcl \
                             $(LANE_FLOW)/report.tcl $(LANE_SETTINGS) $(LANE_SDC_ALL) $(LANE_VIEWS) $(KIT_RC) $(PNR_AFTER_SDC) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(LANE_BUILD)/5_place.def.stamp: $(LANE_BUILD)/5_place.odb $(LANE_FLOW)/write_def.tcl FORCE
	$(call stamp,)

$(LANE_BUILD)/1_floorplan.odb: $(LANE_BUILD)/1_floorplan.stamp
	$(PYTHON) $(LANE_FLOW)/floorplan.py $(LANE_BUILD)/synth.v $(LANE_BUILD)/floorplan_geometry.tcl
	$(call pnr_stage,floorplan)

$(LANE_BUILD)/2_pins.odb: $(LANE_BUILD)/2_pins.stamp
	$(PYTHON) $(LANE_FLOW)/pins.py $(LANE_BUILD)/floorplan_geometry.tcl $(LANE_BUILD)/synth.v $(LANE_BUILD)/pin_places.tcl
	$(call pnr_stage,pins)

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/3_pdn.stamp
	$(call pnr_stage,pdn)

$(LANE_BUILD)/4_scan.odb: $(LANE_BUILD)/4_scan.stamp
	$(call pnr_stage,scan_swap)

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/5_place.stamp
	$(call pnr_stage,place)

$(LANE_BUILD)/5_place.def: $(LANE_BUILD)/5_place.def.stamp
	$(call pnr_stage,write_def)

define pnr_stage
	@mkdir -p $(LANE_BUILD)/logs
	@date -u +"%H:%M:%S start $(1)"
	$(PNR_RUN) $(PNR_LOG) $(LANE_BUILD)/logs/$(1).log $(LANE_FLOW)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(LANE_BUILD)/logs/$(1).log
	@date -u +"%H:%M:%S end $(1)"
	@test -s $@
endef

# TIMING BY MODE
# Placement reports the functional mode. These time the placed lane in either
# mode on its own, hold included.
lane-timing-func lane-timing-shift: lane-timing-%: $(LANE_BUILD)/5_place.odb
	LANE_MODE=$* LANE_MODE_SDC=constraints/sad_lane_$*.sdc \
	$(PNR_RUN) $(PNR_LOG) $(LANE_BUILD)/logs/timing_$*.log $(LANE_FLOW)/timing.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/timing_$*.log; exit 1; }
	$(PNR_LOG_CHECK) $(LANE_BUILD)/logs/timing_$*.log
	@sed -n '/^timing at/,/^instances/p' $(LANE_BUILD)/logs/timing_$*.log

# FLOORPLAN AND SCAN CHECK
# The placed DEF against the floorplan and scan targets: utilization,
# keep-outs, pin sides, macro orientation, chains and routing layers.
lane-check: $(LANE_BUILD)/5_place.def
	LANE_LIMITS=signoff/sad_lane.limits.toml \
	$(PYTHON) $(LANE_FLOW)/check_floorplan.py $< $(LANE_BUILD)/synth.v $(LANE_BUILD)/floorplan_geometry.tcl

# CONTINUOUS INTEGRATION
# The lane's share: the flow through placement with its own checks, the
# floorplan check, the proof against the RTL and sign-off's early run.
lane-ci: lane lane-check lane-equiv lane-early

# EQUIVALENCE
# The placed netlist, scan chains and repairs included, against the RTL, with
# the scan enable held low.
lane-equiv: $(LANE_BUILD)/5_place.odb
	LANE_EQUIV_NETLIST=$(LANE_BUILD)/5_place_equiv.v \
	$(PNR_RUN) $(PNR_LOG) $(LANE_BUILD)/logs/write_netlist.log $(LANE_FLOW)/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/write_netlist.log; exit 1; }
	EQUIV_WORK=$(LANE_BUILD)/equiv EQUIV_NETLIST=$(LANE_BUILD)/5_place_equiv.v EQUIV_TOP=sad_lane \
	EQUIV_RTL="$(LANE_RTL)" EQUIV_LIBS="$(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)" \
	EQUIV_REMOVED_PORTS=scan_out EQUIV_LOW_INPUTS=scan_en EQUIV_CLOCKS=clk_core EQUIV_RESET='rst_core_n: 0' \
	$(EQUIV_RUN) > $(LANE_BUILD)/logs/equiv.log 2>&1 || { tail -30 $(LANE_BUILD)/logs/equiv.log; exit 1; }
	@tail -3 $(LANE_BUILD)/logs/equiv.log

# PICTURE AND EARLY SIGN-OFF
lane-picture: $(LANE_BUILD)/5_place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/logs/picture.log 2>&1

# The documents' picture of the placed lane, cut to eight colours to stay small.
doc/sad_lane_place.png: lane-picture
	convert $(LANE_BUILD)/5_place.png -colors 8 $@

lane-early: $(LANE_BUILD)/5_place.def
	signoff run signoff/sad_lane.toml -j 4 --early $(LANE_BUILD)/5_place.def --out $(LANE_EARLY)

.PHONY: lane-picture lane-early lane-timing-func lane-timing-shift lane-equiv lane-check lane-ci

-include flow/top/top.mk
-include flow/checks/checks.mk
