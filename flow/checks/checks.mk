# PROJECT CHECKS
# Targets of the specification that sign-off does not judge, on the final
# layouts of both levels. CHECK_STAGE=5_place runs them on the placed
# layouts, where flat timing and the clock report are estimates and fail.
CHECK_BUILD    ?= $(RESULT_ROOT)/checks
CHECK_FLOW     := flow/checks
CHECK_STAGE    ?= final
CHECK_PLACED   := $(filter 5_place,$(CHECK_STAGE))
CHECK_LANE_DEF ?= $(if $(CHECK_PLACED),$(LANE_BUILD)/5_place.def,$(LANE_BUILD)/sad_lane.def)
CHECK_TOP_DEF  ?= $(if $(CHECK_PLACED),$(TOP_BUILD)/5_place.def,$(TOP_FINAL).def)
CHECK_LANE_GDS ?= $(LANE_BUILD)/sad_lane.gds
CHECK_TOP_GDS  ?= $(TOP_FINAL).gds
CHECK_WIRES    := $(if $(CHECK_PLACED),placed,extracted)
CHECK_CLOCKS   := $(if $(CHECK_PLACED),ideal,propagated)
CHECK_TOP_METAL  := $(if $(CHECK_PLACED),$(CHECK_TOP_DEF),$(CHECK_TOP_GDS))
CHECK_LANE_METAL := $(if $(CHECK_PLACED),$(CHECK_LANE_DEF),$(CHECK_LANE_GDS))
CHECK_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CHECK_LANE_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF)
CHECK_TOP_LEFS  := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)
CHECK_SLOW_LIBS := $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB) $(TOP_SRAM_SLOW_LIB)
CHECK_FAST_LIBS := $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB) $(TOP_SRAM_FAST_LIB)
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_SDC_func  := $(TOP_SDC_FUNC)
CHECK_SDC_shift := $(TOP_SDC_SHIFT)
CHECK_CORNERS  := slow fast

CHECKS := flat_timing clock_report hold_buffers tm2_spacing lane_utilization top_aspect_channels iq_bus $(CHECK_EXTRA)

checks: python-klayout
	@failed=0; for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; echo "checks: $$failed of $(words $(CHECKS)) failed"; test $$failed -eq 0

.PHONY: checks $(addprefix check-,$(CHECKS)) check-views

# NETLISTS AND PARASITICS
# Each level's netlist and parasitics from its DEF, in the open timer's
# session, with the kit's extraction rules at their nominal corner for both
# corners. The kit's minimum and maximum rule files gave 2.3 to 2.8 times the
# nominal capacitance, so they are not used. The layout tool's own SPEF of
# placement estimates was seen to carry wrong units. CHECK_LANE_SIGNOFF and
# CHECK_TOP_SIGNOFF can name the output folders of sign-off runs on the same
# layouts instead, whose parasitics are scaled to each corner's RC.
CHECK_LANE_SIGNOFF ?=
CHECK_TOP_SIGNOFF  ?=
check_netlist = $(if $(CHECK_$(1)_SIGNOFF),$(CHECK_$(1)_SIGNOFF)/layout/final.v,$(CHECK_BUILD)/$(2).v)
check_spef = $(if $(CHECK_$(1)_SIGNOFF),$(CHECK_$(1)_SIGNOFF)/parasitics/$(CHECK_CORNER_$(3)).spef,$(CHECK_BUILD)/$(2).spef)

define check_level
	@mkdir -p $(CHECK_BUILD)/$(1)
	@CHECK_LEFS="$(2)" CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_DEF=$(3) CHECK_EXTRACT=$(CHECK_WIRES) \
	CHECK_RULES=$(CHECK_RULES) CHECK_NETLIST=$(CHECK_BUILD)/$(1)/$(4).v CHECK_SPEF=$(CHECK_BUILD)/$(1)/$(4).spef \
	openroad -no_init -exit -threads $(PNR_THREADS) $(CHECK_FLOW)/level_views.tcl > $(CHECK_BUILD)/$(1)/views.log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/$(1)/views.log; echo "CHECK $(5) FAIL no netlist or parasitics of $(3)"; exit 1; }
	@grep -q "^\*D_NET" $(CHECK_BUILD)/$(1)/$(4).spef \
	  || { echo "CHECK $(5) FAIL no parasitics in $(CHECK_BUILD)/$(1)/$(4).spef"; exit 1; }
endef

# A sign-off run's files must be newer than the layout that they stand for.
define check_signoff_age
	@for file in $(CHECK_$(1)_SIGNOFF)/layout/final.v $(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(1),,$(corner))); do \
	  test $$file -nt $(2) || { echo "CHECK flat_timing FAIL $$file is missing or older than $(2)"; exit 1; }; done
endef

# FLAT TIMING
# One session for each mode and corner, with the lanes' own netlist in all
# four places.
define check_flat
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_SDC=$(CHECK_SDC_$(1)) \
	FLAT_LANE_NETLIST=$(call check_netlist,LANE,lane/sad_lane) FLAT_LANE_SPEF=$(call check_spef,LANE,lane/sad_lane,$(2)) \
	FLAT_TOP_NETLIST=$(call check_netlist,TOP,top/sad_top) FLAT_TOP_SPEF=$(call check_spef,TOP,top/sad_top,$(2)) \
	FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_REPORT=$(CHECK_BUILD)/flat_$(1)_$(2).txt \
	$(if $(filter func,$(1)),FLAT_SINKS=$(CHECK_BUILD)/sinks_$(2).txt) \
	$(PNR_RUN) $(PNR_LOG) $(CHECK_BUILD)/flat_$(1)_$(2).log $(CHECK_FLOW)/flat_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/flat_$(1)_$(2).log; rm -f $(CHECK_BUILD)/flat_$(1)_$(2).txt; }
endef

check-views:
	$(if $(CHECK_LANE_SIGNOFF),$(call check_signoff_age,LANE,$(CHECK_LANE_DEF)),$(call check_level,lane,$(CHECK_LANE_LEFS),$(CHECK_LANE_DEF),sad_lane,flat_timing))
	$(if $(CHECK_TOP_SIGNOFF),$(call check_signoff_age,TOP,$(CHECK_TOP_DEF)),$(call check_level,top,$(CHECK_TOP_LEFS),$(CHECK_TOP_DEF),sad_top,flat_timing))

check-flat_timing: check-views
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/flat_*.txt $(CHECK_BUILD)/sinks_*.txt
	$(call check_flat,func,slow,$(CHECK_SLOW_LIBS))
	$(call check_flat,func,fast,$(CHECK_FAST_LIBS))
	$(call check_flat,shift,slow,$(CHECK_SLOW_LIBS))
	$(call check_flat,shift,fast,$(CHECK_FAST_LIBS))
	@$(PYTHON) $(CHECK_FLOW)/flat_timing.py $(CHECK_BUILD)/flat_timing.txt \
	  $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/flat_$(mode)_$(corner).txt))

# CLOCK REPORT
# From the sink arrivals that the functional flat sessions write.
check-clock_report:
	@$(PYTHON) $(CHECK_FLOW)/clock_report.py $(CHECK_TOP_DEF) $(CHECK_LANE_DEF) $(CHECK_BUILD)/clock_report.rst \
	  $(CHECK_BUILD)/sinks_slow.txt $(CHECK_BUILD)/sinks_fast.txt

# HOLD BUFFERS
check-hold_buffers:
	@$(PYTHON) $(CHECK_FLOW)/hold_buffers.py $(KIT_CELL_LEF) sad_lane $(CHECK_LANE_DEF) sad_top $(CHECK_TOP_DEF)

# TOPMETAL2 SPACING
# The final GDS of each level, or the DEF of a placed layout.
check-tm2_spacing: python-klayout
	@mkdir -p $(CHECK_BUILD)
	@cd $(CHECK_FLOW) && CHECK_LAYER_MAP=$(KIT_DIR)/sg13g2.map CHECK_LEFS="$(abspath $(CHECK_TOP_LEFS) $(LANE_SRAM_LEF))" \
	  $(PYTHON_EXE) tm2_spacing.py $(abspath $(CHECK_TOP_METAL)) $(abspath $(CHECK_LANE_METAL)) \
	  $(abspath $(CHECK_TOP_DEF)) $(abspath $(CHECK_LANE_DEF)) 2> $(abspath $(CHECK_BUILD))/tm2_spacing.log

# LANE OUTLINE AND UTILIZATION
check-lane_utilization:
	@$(PYTHON) $(CHECK_FLOW)/lane_utilization.py $(CHECK_LANE_DEF) $(LANE_BUILD)/floorplan_geometry.tcl \
	  $(LANE_BUILD)/synth.v $(LANE_SETTINGS) $(TOP_LANE_LEF) $(CHECK_TOP_DEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF)

# IQ BUS
check-iq_bus:
	@$(PYTHON) $(CHECK_FLOW)/iq_bus.py $(CHECK_TOP_DEF)

# TOP ASPECT AND CHANNELS
# The top's floorplan check on the final DEF. It holds aspect and channel
# widths and the rest of the floorplan, pin and scan rules too, and any of
# them fails this target.
check-top_aspect_channels:
	@mkdir -p $(CHECK_BUILD)
	@$(PYTHON) $(TOP_FLOW)/check_floorplan.py $(TOP_SETTINGS) $(TOP_LIMITS) $(TOP_LANE_LEF) $(TOP_SRAM_LEF) \
	  $(CHECK_TOP_DEF) > $(CHECK_BUILD)/top_floorplan.txt 2>&1; status=$$?; cat $(CHECK_BUILD)/top_floorplan.txt; \
	  figure=$$(grep -m1 "^die " $(CHECK_BUILD)/top_floorplan.txt | cut -d, -f1,3-); \
	  if [ $$status -eq 0 ] && [ -n "$$figure" ]; then echo "CHECK top_aspect_channels PASS $$figure"; \
	  else echo "CHECK top_aspect_channels FAIL $${figure:-floorplan check failed}"; exit 1; fi

# IR DROP DURING THE MEMORY TEST
# Each level's static drop with every SRAM accessed on every cycle, against
# the level's share of the supply in its limits. The rest of the logic takes
# the sustained workload's activity that sign-off annotated on the same
# layout. The top takes the lane's power for each of its lanes, so the lane
# goes first. The session reads the final DEF in the open tool, whose grid
# analysis is the one that sign-off's figures come from.
MBIST_IR_BUILD := $(CHECK_BUILD)/mbist_ir
MBIST_IR_LANE_SIGNOFF = $(or $(CHECK_LANE_SIGNOFF),$(LANE_SIGNOFF))
MBIST_IR_TOP_SIGNOFF  = $(or $(CHECK_TOP_SIGNOFF),$(TOP_SIGNOFF))
CHECK_CORNER_typ := typ_1p20V_25C

define mbist_ir_level
	@rm -rf $(MBIST_IR_BUILD)/$(1)
	@mkdir -p $(MBIST_IR_BUILD)
	@IR_LEVEL=$(1) IR_OUT=$(MBIST_IR_BUILD)/$(1) IR_LEFS="$(2)" IR_LIBS="$(3)" IR_DEF=$(4) IR_SPEF=$(5) \
	IR_SDC=$(6) IR_SRAMS=$(7) IR_ACTIVITY=$(8)/activity/activity.tcl IR_SOURCES=$(9) $(10) \
	openroad -no_init -no_splash -exit -threads $(PNR_THREADS) $(CHECK_FLOW)/mbist_ir.tcl > $(MBIST_IR_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(MBIST_IR_BUILD)/$(1).log; echo "CHECK mbist_ir FAIL the $(1)'s session ended with an error"; exit 1; }
	@grep -q "^mbist_ir session: $(1) done" $(MBIST_IR_BUILD)/$(1).log \
	  || { tail -20 $(MBIST_IR_BUILD)/$(1).log; echo "CHECK mbist_ir FAIL the $(1)'s session did not finish"; exit 1; }
endef

check-mbist_ir: check-views
	$(call mbist_ir_level,lane,$(CHECK_LANE_LEFS),$(KIT_TYP_LIB) $(LANE_SRAM_TYP_LIB),$(CHECK_LANE_DEF),$(call check_spef,LANE,lane/sad_lane,typ),$(LANE_SDC_FUNC),$(LANE_SRAM),$(MBIST_IR_LANE_SIGNOFF),,)
	$(call mbist_ir_level,top,$(CHECK_TOP_LEFS),$(KIT_TYP_LIB) $(TOP_SRAM_TYP_LIB) $(TOP_LANE_VIEWS)/sad_lane_typ.lib,$(CHECK_TOP_DEF),$(call check_spef,TOP,top/sad_top,typ),$(TOP_SDC_FUNC),$(TOP_SRAM),$(MBIST_IR_TOP_SIGNOFF),$(TOP_BUILD)/power_sources.toml,IR_LANE_SUMMARY=$(MBIST_IR_BUILD)/lane/summary.txt)
	@$(PYTHON) $(CHECK_FLOW)/mbist_ir.py $(LANE_LIMITS) $(MBIST_IR_BUILD)/lane $(TOP_LIMITS) $(MBIST_IR_BUILD)/top
