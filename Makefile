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
KIT_TYP_LIB  := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_RC       := $(KIT_DIR)/setRC.tcl
KIT_RCX      := $(KIT_DIR)/IHP_rcx_patterns.rules
KIT_LYT      := $(KIT_DIR)/sg13g2.lyt
KIT_CELL_GDS := $(KIT_DIR)/gds/sg13g2_stdcell.gds
LANE_SRAM    := RM_IHPSG13_1P_256x48_c2_bm_bist
LANE_SRAM_LEF      := $(KIT_DIR)/lef/$(LANE_SRAM).lef
LANE_SRAM_GDS      := $(KIT_DIR)/gds/$(LANE_SRAM).gds
LANE_SRAM_SLOW_LIB := $(KIT_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
LANE_SRAM_TYP_LIB  := $(KIT_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
LANE_SRAM_FAST_LIB := $(KIT_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib

# KLAYOUT'S PYTHON
# The GDS merges, the TopMetal2 and base layer checks and the hand-off's GDS
# read-back import KLayout's module under PYTHON_EXE. Every target that
# reaches them takes python-klayout first, so that a missing or wrong Python
# stops it at once with a plain message, not with a shell error at the end
# of a long run. The GDS rules take it as order-only, so that it never puts
# a layout out of date.
python-klayout:
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set: the GDS merges and checks need a Python 3 with the klayout module"; exit 1; }
	@$(PYTHON_EXE) -c "import klayout.db" > /dev/null 2>&1 || { echo "PYTHON_EXE=$(PYTHON_EXE) cannot import klayout"; exit 1; }
.PHONY: python-klayout

# VARIANT
# The first outline, release 1.0, builds in build/. VARIANT=compact builds
# the compact outline in build/compact/, with settings that change some of
# the first outline's and sign-off configurations of their own. The modules
# are the same in both.
#
# VARIANT=eco1 is release 1.2, an ECO on the compact top. It builds release
# 1.1 in build/compact/ first, with that release's settings, lane and
# configurations, and keeps the ECO's layouts under the top's folder and its
# checks, simulations and hand-off in build/compact/eco1/.
#
# VARIANT=150mhz is release 1.3, a speed grade of release 1.2: the patched
# RTL synthesized in full and laid out afresh at both levels on the compact
# outline, with clk_core at 6.666 ns, decap and spare cells. It builds in
# build/150mhz/. Its constraints set the core period and then read the
# project's own, and its settings source the compact outline's.
#
# VARIANT=eco2 is release 1.4, a metal-only ECO on release 1.3's routed top
# that uses only its spare cells. It builds release 1.3 in build/150mhz/
# first and keeps the ECO's layouts under the top's folder and its checks,
# simulations and hand-off in build/150mhz/eco2/.
#
# VARIANT=low_power is release 1.5, release 1.4 at lower power: the sources
# with eco/admission.patch, both ECO patches and eco/low_power.patch, which
# gates more of the lane's clocks, synthesized in full and laid out afresh at
# both levels at the grade's core period, in build/low_power/. Its
# constraints are the grade's, and its settings source the grade's.
#
# VARIANT=mbist is release 1.6, release 1.5 with a built-in self-test of its
# 18 SRAMs: the sources of release 1.5 and eco/mbist.patch, synthesized in
# full and laid out afresh at both levels at the grade's core period, in
# build/mbist/. The top's constraints are the grade's, the lane's add its
# memory test ports, and the settings source release 1.5's.
#
# eco/admission.patch holds the RF admission of releases 1.5 and 1.6, which
# takes a line's first beat only while its lane has a free bank. It is a
# diff against the released RTL and goes first. The variants of releases
# 1.0 to 1.4 build those releases as they were shipped, and release 1.3's
# routed top is the frozen start of releases 1.5 and 1.6.
VARIANT ?=
ECO_BASE_eco1  := compact
ECO_BASE_eco2  := 150mhz
GRADE_150mhz   := _150mhz
GRADE_eco2     := _150mhz
GRADE_low_power := _150mhz
GRADE_mbist    := _150mhz
GRADE          := $(GRADE_$(VARIANT))
BASE_VARIANT   := $(if $(ECO_BASE_$(VARIANT)),$(ECO_BASE_$(VARIANT)),$(VARIANT))
BUILD_ROOT     := build$(if $(BASE_VARIANT),/$(BASE_VARIANT))
RESULT_ROOT    := $(BUILD_ROOT)$(if $(ECO_BASE_$(VARIANT)),/$(VARIANT))
VARIANT_SUFFIX := $(if $(VARIANT),_$(VARIANT))
BASE_SUFFIX    := $(if $(BASE_VARIANT),_$(BASE_VARIANT))

# LANE
LANE_BUILD ?= $(BUILD_ROOT)/sad_lane
LANE_FLOW  := flow/lane
LANE_SOURCES ?= $(sort $(wildcard rtl/lane/*.sv))
LANE_RTL   := $(LANE_SOURCES) rtl/common/clock_gate.sv rtl/common/sram_256x48.sv \
              rtl/common/skid_buffer.sv rtl/common/sync_2ff.sv
SDC_GRADE := $(if $(filter mbist,$(VARIANT)),_mbist,$(GRADE))
LANE_SDC_FUNC  := constraints/sad_lane$(SDC_GRADE)_func.sdc
LANE_SDC_SHIFT := constraints/sad_lane$(if $(filter mbist,$(VARIANT)),_mbist)_shift.sdc
LANE_SDC_VIEW  := constraints/sad_lane$(GRADE)_view.sdc
LANE_SDC_ALL   := $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) constraints/sad_lane_boundary.sdc \
                  $(filter-out $(LANE_SDC_FUNC),constraints/sad_lane_func.sdc) \
                  $(if $(filter mbist,$(VARIANT)),constraints/sad_lane_shift.sdc \
                    constraints/sad_lane_mbist_ports.sdc)
LANE_SETTINGS  := $(LANE_FLOW)/settings$(BASE_SUFFIX).tcl
LANE_SETTINGS_FILES := $(sort $(LANE_FLOW)/settings.tcl $(LANE_SETTINGS))
LANE_LIMITS    := signoff/sad_lane$(BASE_SUFFIX).limits.toml
LANE_CONFIG    := signoff/sad_lane$(BASE_SUFFIX).toml
LANE_VIEWS     := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF) $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)
LANE_EARLY     ?= $(LANE_BUILD)/signoff_early
LANE_HANDOFF   := $(addprefix $(LANE_BUILD)/sad_lane,.def .v .sdc .spef .lef .gds _slow.lib _typ.lib _fast.lib)

# A speed grade takes both levels' RTL from the patched copy of release 1.2.
ifneq ($(GRADE),)
ECO1_SRC := $(BUILD_ROOT)/src
ifeq ($(VARIANT),low_power)
ECO1_SRC_PATCHES  := eco/admission.patch eco/eco1.patch eco/eco2.patch eco/low_power.patch
ECO1_SRC_RTL_ONLY := eco/admission.patch eco/low_power.patch
TOP_FINAL          = $(TOP_BUILD)/10_clock
endif
ifeq ($(VARIANT),mbist)
ECO1_SRC_PATCHES  := eco/admission.patch eco/eco1.patch eco/eco2.patch eco/low_power.patch eco/mbist.patch
ECO1_SRC_RTL_ONLY := eco/admission.patch eco/low_power.patch
TOP_FINAL          = $(TOP_BUILD)/10_clock
LANE_RTL          += rtl/common/mbist_controller.sv
endif
LANE_RTL := $(addprefix $(ECO1_SRC)/,$(LANE_RTL))
$(LANE_RTL): $(ECO1_SRC)/design.json
SIM_XRESET_TB := $(ECO1_SRC)/tb/xreset/xreset_tb.sv
SIM_XRESET_SOURCE := $(ECO1_SRC)/design.json
endif

export LANE_BUILD LANE_FLOW LANE_SETTINGS LANE_SDC_FUNC LANE_SRAM PYTHON
export KIT_TECH_LEF KIT_CELL_LEF KIT_SLOW_LIB KIT_RC LANE_SRAM_LEF LANE_SRAM_SLOW_LIB
export KIT_FAST_LIB KIT_RCX LANE_SRAM_FAST_LIB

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
lane-cts: $(LANE_BUILD)/6_cts.odb
lane-route: $(LANE_BUILD)/7_route.odb
lane-fill: $(LANE_BUILD)/8_fill.odb
lane-eco: $(LANE_BUILD)/9_eco.odb
lane-views: python-klayout $(LANE_HANDOFF)
.PHONY: all lane lane-synth lane-floorplan lane-pins lane-pdn lane-scan lane-place
.PHONY: lane-cts lane-route lane-fill lane-eco lane-views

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
                                 $(LANE_SETTINGS_FILES) $(LANE_SDC_ALL) $(LANE_VIEWS) FORCE
	$(call stamp,)
$(LANE_BUILD)/2_pins.stamp: $(LANE_BUILD)/1_floorplan.odb $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/pins.py $(LANE_SETTINGS_FILES) FORCE
	$(call stamp,)
$(LANE_BUILD)/3_pdn.stamp: $(LANE_BUILD)/2_pins.odb $(LANE_FLOW)/pdn.tcl $(LANE_SETTINGS_FILES) FORCE
	$(call stamp,)
$(LANE_BUILD)/4_scan.stamp: $(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/scan_swap.tcl $(LANE_SETTINGS_FILES) FORCE
	$(call stamp,)
$(LANE_BUILD)/5_place.stamp: $(LANE_BUILD)/4_scan.odb $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/scan_trace.tcl \
                             $(LANE_FLOW)/report.tcl flow/common/spares.tcl $(LANE_SETTINGS_FILES) $(LANE_SDC_ALL) $(LANE_VIEWS) \
                             $(KIT_RC) $(PNR_AFTER_SDC) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(LANE_BUILD)/5_place.def.stamp: $(LANE_BUILD)/5_place.odb $(LANE_FLOW)/write_def.tcl FORCE
	$(call stamp,)

# From the clock tree on, every stage times both corners.
LANE_CORNER_FILES := $(LANE_FLOW)/corners.tcl $(LANE_FLOW)/hold.tcl flow/common/rc.tcl $(LANE_SETTINGS_FILES) $(LANE_SDC_ALL) $(LANE_VIEWS) \
                     $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB) $(KIT_RC) $(PNR_AFTER_SDC) $(PNR_PROCS) flow/common/parasitics.tcl
$(LANE_BUILD)/6_cts.stamp: $(LANE_BUILD)/5_place.odb $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/clock_report.tcl $(LANE_FLOW)/sram_clock.tcl \
                           flow/common/bist_clock.tcl \
                           $(LANE_FLOW)/report.tcl $(LANE_CORNER_FILES) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(LANE_BUILD)/7_route.stamp: $(LANE_BUILD)/6_cts.odb $(LANE_FLOW)/route.tcl flow/common/decap.tcl $(LANE_CORNER_FILES) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(LANE_BUILD)/8_fill.stamp: $(LANE_BUILD)/7_route.odb $(LANE_FLOW)/finish.tcl $(LANE_FLOW)/clock_report.tcl \
                            $(LANE_FLOW)/corner_report.tcl $(LANE_FLOW)/report.tcl $(KIT_RCX) $(LANE_CORNER_FILES) FORCE
	$(call stamp,$(PNR_RUN))
$(LANE_BUILD)/9_eco.stamp: $(LANE_BUILD)/8_fill.odb $(LANE_FLOW)/eco.tcl flow/common/decap.tcl $(LANE_FLOW)/clock_report.tcl $(LANE_FLOW)/sram_clock.tcl \
                           $(LANE_FLOW)/corner_report.tcl $(LANE_FLOW)/report.tcl $(KIT_RCX) $(LANE_CORNER_FILES) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(LANE_BUILD)/final.stamp: $(LANE_BUILD)/9_eco.odb $(LANE_FLOW)/final.tcl $(LANE_CORNER_FILES) FORCE
	$(call stamp,$(PNR_RUN))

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

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/6_cts.stamp
	$(call pnr_stage,cts)

$(LANE_BUILD)/7_route.odb: $(LANE_BUILD)/7_route.stamp
	$(call pnr_stage,route)

$(LANE_BUILD)/8_fill.odb: $(LANE_BUILD)/8_fill.stamp
	$(call pnr_stage,finish)

$(LANE_BUILD)/9_eco.odb: $(LANE_BUILD)/9_eco.stamp
	$(call pnr_stage,eco)

# HAND-OFF
# The final DEF, netlist, constraints, parasitics and abstract come from the
# database after the ECO. The GDS is merged from the DEF and the kit's cell
# and SRAM layouts. Each corner's timing view is written in a session of its
# own.
$(LANE_BUILD)/sad_lane.def: $(LANE_BUILD)/final.stamp
	$(call pnr_stage,final)
$(addprefix $(LANE_BUILD)/sad_lane,.v .sdc .spef .lef): $(LANE_BUILD)/sad_lane.def
	@test -s $@

$(LANE_BUILD)/sad_lane.gds: $(LANE_BUILD)/sad_lane.def $(LANE_FLOW)/gds.py $(KIT_LYT) $(KIT_CELL_GDS) $(LANE_SRAM_GDS) | python-klayout
	LANE_GDS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF)" LANE_GDS_CELLS="$(KIT_CELL_GDS) $(LANE_SRAM_GDS)" \
	$(PYTHON_EXE) $(LANE_FLOW)/gds.py $< $@.part $(KIT_LYT) > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/gds.log; exit 1; }
	@mv $@.part $@
	@tail -1 $(LANE_BUILD)/logs/gds.log

$(LANE_BUILD)/sad_lane_slow.lib: LANE_VIEW_LIBS := $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)
$(LANE_BUILD)/sad_lane_typ.lib:  LANE_VIEW_LIBS := $(KIT_TYP_LIB) $(LANE_SRAM_TYP_LIB)
$(LANE_BUILD)/sad_lane_fast.lib: LANE_VIEW_LIBS := $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB)
$(LANE_BUILD)/sad_lane_%.lib: $(LANE_BUILD)/9_eco.odb $(LANE_FLOW)/view.tcl flow/common/rc.tcl $(LANE_SDC_VIEW) $(KIT_RCX) \
                              $(PNR_PROCS) $(PNR_AFTER_SDC) flow/common/parasitics.tcl \
                              $(KIT_SLOW_LIB) $(KIT_TYP_LIB) $(KIT_FAST_LIB) \
                              $(LANE_SRAM_SLOW_LIB) $(LANE_SRAM_TYP_LIB) $(LANE_SRAM_FAST_LIB)
	LANE_VIEW_CORNER=$* LANE_VIEW_CELL_LIB=$(word 1,$(LANE_VIEW_LIBS)) LANE_VIEW_SRAM_LIB=$(word 2,$(LANE_VIEW_LIBS)) \
	LANE_VIEW_SDC=$(LANE_SDC_VIEW) \
	$(PNR_RUN) $(PNR_LOG) $(LANE_BUILD)/logs/view_$*.log $(LANE_FLOW)/view.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/view_$*.log; exit 1; }
	$(PNR_LOG_CHECK) $(LANE_BUILD)/logs/view_$*.log
	@test -s $@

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

# The routed lane after the ECO, on extracted wires, at both corners.
lane-routed-func lane-routed-shift: lane-routed-%: $(LANE_BUILD)/9_eco.odb
	LANE_MODE=$* LANE_MODE_SDC=constraints/sad_lane_$*.sdc \
	$(PNR_RUN) $(PNR_LOG) $(LANE_BUILD)/logs/routed_$*.log $(LANE_FLOW)/routed_timing.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/routed_$*.log; exit 1; }
	$(PNR_LOG_CHECK) $(LANE_BUILD)/logs/routed_$*.log
	@grep -E "^(slow|fast) |^hold cells" $(LANE_BUILD)/logs/routed_$*.log
.PHONY: lane-routed-func lane-routed-shift

# FLOORPLAN AND SCAN CHECK
# The placed DEF against the floorplan and scan targets: utilization,
# keep-outs, pin sides, macro orientation, chains and routing layers.
lane-check: $(LANE_BUILD)/5_place.def
	LANE_LIMITS=$(LANE_LIMITS) \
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
	LANE_PICTURE=5_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LANE_FLOW)/picture.tcl \
	  > $(LANE_BUILD)/logs/picture.log 2>&1

# The routed lane, from the hand-off DEF.
doc/sad_lane$(BASE_SUFFIX).png: $(LANE_BUILD)/sad_lane.def $(LANE_FLOW)/picture.tcl
	LANE_PICTURE=sad_lane QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LANE_FLOW)/picture.tcl \
	  > $(LANE_BUILD)/logs/picture_routed.log 2>&1
	convert $(LANE_BUILD)/sad_lane.png -colors 8 $@

# The documents' picture of the placed lane, cut to eight colours to stay small.
doc/sad_lane$(BASE_SUFFIX)_place.png: lane-picture
	convert $(LANE_BUILD)/5_place.png -colors 8 $@

lane-early: $(LANE_BUILD)/5_place.def
	signoff run $(LANE_CONFIG) -j 4 --early $(LANE_BUILD)/5_place.def --out $(LANE_EARLY)

# FULL SIGN-OFF
# The routed lane with its hand-off views, judged by every check.
LANE_SIGNOFF ?= $(BUILD_ROOT)/signoff_lane_full
LANE_SIGNOFF_JOBS ?= 6
LANE_SIGNOFF_ARGS ?=
lane-signoff: python-klayout $(LANE_HANDOFF)
	signoff run $(LANE_CONFIG) --out $(LANE_SIGNOFF) -j $(LANE_SIGNOFF_JOBS) $(LANE_SIGNOFF_ARGS)

.PHONY: lane-picture lane-early lane-signoff lane-timing-func lane-timing-shift lane-equiv lane-check lane-ci

-include flow/top/top.mk
-include flow/eco1/layout.mk
-include flow/eco2/layout.mk
-include flow/low_power/layout.mk
-include flow/mbist/mbist.mk
-include flow/checks/checks.mk
-include flow/ci/ci.mk
-include flow/checks/sim.mk
-include flow/handoff/handoff.mk
-include flow/eco1/source.mk
-include flow/grade/grade.mk
-include flow/clock_ratio/clock_ratio.mk
-include flow/eco2/source.mk
-include flow/xreset_period/xreset_period.mk
-include flow/power/power.mk
-include flow/proofs/proofs.mk
-include flow/lockstep/lockstep.mk
-include flow/admission/admission.mk
