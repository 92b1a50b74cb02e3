# HAND-OFF
# The views that the SoC takes of each level, from the signed-off layouts,
# in build/handoff. Nothing here changes a layout.
HANDOFF_OUT     ?= $(RESULT_ROOT)/handoff
HANDOFF_SCRATCH ?= $(RESULT_ROOT)/handoff_scratch
HANDOFF_FLOW    := flow/handoff
HANDOFF_THREADS ?= 3
HANDOFF_LANE    := $(HANDOFF_OUT)/sad_lane
HANDOFF_MODEL_SDC_FILE := $(HANDOFF_FLOW)/sad_top$(GRADE)_model.sdc
HANDOFF_TOP     := $(HANDOFF_OUT)/sad_top

# The layout tool's command with the hand-off's own thread count. The layout
# stages' stamps hold PNR_THREADS, so that is left alone.
HANDOFF_PNR = $(subst -threads $(PNR_THREADS),-threads $(HANDOFF_THREADS),$(PNR_RUN))

TOP_SRAM_TYP_LIB  := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_slow := $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB) $(TOP_SRAM_SLOW_LIB)
HANDOFF_LIBS_typ  := $(KIT_TYP_LIB) $(LANE_SRAM_TYP_LIB) $(TOP_SRAM_TYP_LIB)
HANDOFF_LIBS_fast := $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB) $(TOP_SRAM_FAST_LIB)

HANDOFF_LANE_COPIES := $(addprefix $(HANDOFF_LANE)/sad_lane,.gds .lef .v _slow.lib _typ.lib _fast.lib)
HANDOFF_VIEWS := $(HANDOFF_LANE_COPIES) $(addprefix $(HANDOFF_LANE)/sad_lane,_slow.spef _fast.spef _func.sdc _shift.sdc) \
                 $(addprefix $(HANDOFF_TOP)/sad_top,.gds .lef .v _slow.lib _typ.lib _fast.lib \
                   _slow.spef _fast.spef _func.sdc _shift.sdc) \
                 $(addprefix $(HANDOFF_TOP)/sad_lane,_slow.spef _fast.spef)

handoff: python-klayout $(HANDOFF_OUT)/MANIFEST $(HANDOFF_SCRATCH)/model_vs_flat.txt
	@$(MAKE) --no-print-directory handoff-check

.PHONY: handoff handoff-check

# run_handoff,LOG,SCRIPT,VARIABLES: one session of the layout tool, whose log
# must show no constraint that matched nothing.
define run_handoff
	@mkdir -p $(HANDOFF_SCRATCH)/logs $(@D)
	$(3) $(HANDOFF_PNR) $(PNR_LOG) $(HANDOFF_SCRATCH)/logs/$(1).log $(HANDOFF_FLOW)/$(2) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_SCRATCH)/logs/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(HANDOFF_SCRATCH)/logs/$(1).log
	@test -s $@
endef

# LANE VIEWS
# The lane's GDS, abstract, netlist and timing views are taken as they are.
$(HANDOFF_LANE_COPIES): $(HANDOFF_LANE)/%: $(LANE_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The open timer extracts each level from its DEF with sign-off's rules and
# cut resistances, and scales the capacitance to each corner as sign-off
# does. The typical corner serves only the typical timing model. The writer
# puts the time of writing in the header's date field, which is left empty
# so that a rebuild gives the same file.
HANDOFF_SPEF_LEFS_LANE := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_SRAM_LEF)
HANDOFF_SPEF_LEFS_TOP  := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(LANE_SRAM_LEF) $(LANE_BUILD)/sad_lane.lef

# handoff_spef,DESIGN,DEF,LEVEL
define handoff_spef
$(HANDOFF_$(3))/$(1)_slow.spef $(HANDOFF_$(3))/$(1)_fast.spef $(HANDOFF_SCRATCH)/$(1)_typ.spef &: \
    $(2) $(HANDOFF_FLOW)/spef.tcl $(KIT_RCX) $(HANDOFF_SPEF_LEFS_$(3))
	@mkdir -p $(HANDOFF_$(3)) $(HANDOFF_SCRATCH)/logs
	HANDOFF_LEFS="$(HANDOFF_SPEF_LEFS_$(3))" HANDOFF_DEF=$(2) HANDOFF_TECH_LEF=$(KIT_TECH_LEF) HANDOFF_RULES=$(KIT_RCX) \
	HANDOFF_SPEF_SLOW=$(HANDOFF_$(3))/$(1)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_$(3))/$(1)_fast.spef \
	HANDOFF_SPEF_TYP=$(HANDOFF_SCRATCH)/$(1)_typ.spef \
	openroad -no_init -no_splash -exit -threads 1 $(HANDOFF_FLOW)/spef.tcl > $(HANDOFF_SCRATCH)/logs/spef_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_SCRATCH)/logs/spef_$(1).log; exit 1; }
	@for file in $(HANDOFF_$(3))/$(1)_slow.spef $(HANDOFF_$(3))/$(1)_fast.spef $(HANDOFF_SCRATCH)/$(1)_typ.spef; do \
	  grep -q '^\*D_NET' $$$$file || { echo "$$$$file holds no net"; exit 1; }; \
	  sed -i '1,10s/^\*DATE .*/*DATE ""/' $$$$file; grep -q '^\*DATE ""$$$$' $$$$file || { echo "$$$$file keeps its date"; exit 1; }; done
endef
$(eval $(call handoff_spef,sad_lane,$(LANE_BUILD)/sad_lane.def,LANE))
$(eval $(call handoff_spef,sad_top,$(TOP_FINAL).def,TOP))

$(HANDOFF_TOP)/sad_lane_%.spef: $(HANDOFF_LANE)/sad_lane_%.spef
	cp $< $@

# TOP NETLIST, ABSTRACT AND GDS
# The top's own module is kept apart for the sessions that take the lanes
# from their timing views. The GDS is the top's, with the lanes merged.
$(HANDOFF_SCRATCH)/sad_top_module.v $(HANDOFF_TOP)/sad_top.lef &: $(TOP_FINAL).odb $(TOP_FINAL).def \
    $(HANDOFF_FLOW)/top_views.tcl
	@mkdir -p $(HANDOFF_TOP)
	$(call run_handoff,top_views,top_views.tcl,HANDOFF_TOP_ODB=$(TOP_FINAL).odb HANDOFF_TOP_DEF=$(TOP_FINAL).def \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_SCRATCH)/sad_top_module.v HANDOFF_TOP_LEF=$(HANDOFF_TOP)/sad_top.lef)

$(HANDOFF_TOP)/sad_top.v: $(HANDOFF_SCRATCH)/sad_top_module.v $(LANE_BUILD)/sad_lane.v
	cat $^ > $@

$(HANDOFF_TOP)/sad_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Each mode's constraints as the timer reads them after the clock tree, with
# both corners' parasitics, written out whole. A speed grade's files set the
# core period and read the project's own.
HANDOFF_SDC_lane_func  := $(LANE_SDC_FUNC)
HANDOFF_SDC_lane_shift := $(LANE_SDC_SHIFT)
HANDOFF_SDC_top_func   := $(TOP_SDC_FUNC)
HANDOFF_SDC_top_shift  := $(TOP_SDC_SHIFT)

# handoff_sdc,MODE
define handoff_sdc
$(HANDOFF_LANE)/sad_lane_$(1).sdc: $(HANDOFF_SDC_lane_$(1)) $(LANE_SDC_ALL) $(HANDOFF_FLOW)/sdc.tcl \
    $(LANE_BUILD)/sad_lane.v $(HANDOFF_LANE)/sad_lane_slow.spef $(HANDOFF_LANE)/sad_lane_fast.spef
	$$(call run_handoff,sdc_lane_$(1),sdc.tcl,HANDOFF_SLOW_LIBS="$(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)" \
	  HANDOFF_FAST_LIBS="$(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB)" HANDOFF_NETLISTS=$(LANE_BUILD)/sad_lane.v \
	  HANDOFF_DESIGN=sad_lane HANDOFF_SPEF_SLOW=$(HANDOFF_LANE)/sad_lane_slow.spef \
	  HANDOFF_SPEF_FAST=$(HANDOFF_LANE)/sad_lane_fast.spef HANDOFF_MODE_SDC=$(HANDOFF_SDC_lane_$(1)) HANDOFF_SDC_OUT=$$@)

$(HANDOFF_TOP)/sad_top_$(1).sdc: $(HANDOFF_SDC_top_$(1)) $(TOP_SDC_ALL) $(HANDOFF_FLOW)/sdc.tcl \
    $(HANDOFF_SCRATCH)/sad_top_module.v $(HANDOFF_TOP)/sad_top_slow.spef $(HANDOFF_TOP)/sad_top_fast.spef \
    $(LANE_BUILD)/sad_lane_slow.lib $(LANE_BUILD)/sad_lane_fast.lib
	$$(call run_handoff,sdc_top_$(1),sdc.tcl,HANDOFF_SLOW_LIBS="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB) $(LANE_BUILD)/sad_lane_slow.lib" \
	  HANDOFF_FAST_LIBS="$(KIT_FAST_LIB) $(TOP_SRAM_FAST_LIB) $(LANE_BUILD)/sad_lane_fast.lib" \
	  HANDOFF_NETLISTS=$(HANDOFF_SCRATCH)/sad_top_module.v HANDOFF_DESIGN=sad_top \
	  HANDOFF_SPEF_SLOW=$(HANDOFF_TOP)/sad_top_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_TOP)/sad_top_fast.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_top_$(1)) HANDOFF_SDC_OUT=$$@)
endef
$(foreach mode,func shift,$(eval $(call handoff_sdc,$(mode))))

# TOP TIMING MODEL
# The lanes enter as their own netlist with their parasitics, so that the
# model covers the port paths inside them. One corner a session. The model
# is written twice, with propagated and with ideal clocks, both with
# sign-off's derates in their checks. Its clock pins are then timed in a
# wrapper and against the flat design, and compensate.py moves each clock's
# arcs by the offset between the two.
handoff_spef_at = $(if $(filter typ,$(2)),$(HANDOFF_SCRATCH)/$(1)_typ.spef,$(HANDOFF_$(3))/$(1)_$(2).spef)
HANDOFF_FLAT = HANDOFF_FLOW=$(HANDOFF_FLOW) HANDOFF_LANE_NETLIST=$(LANE_BUILD)/sad_lane.v \
               HANDOFF_TOP_NETLIST=$(HANDOFF_SCRATCH)/sad_top_module.v
HANDOFF_MODEL_INPUTS = $(HANDOFF_FLOW)/procs.tcl $(HANDOFF_FLOW)/flat.tcl $(HANDOFF_MODEL_SDC_FILE) $(HANDOFF_FLOW)/sad_top_model.sdc \
                       $(HANDOFF_TOP)/sad_top_func.sdc $(LANE_BUILD)/sad_lane.v $(HANDOFF_SCRATCH)/sad_top_module.v

# handoff_model,CORNER
define handoff_model
$(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib $(HANDOFF_SCRATCH)/sad_top_$(1)_ideal.lib &: $(HANDOFF_FLOW)/model.tcl \
    $(HANDOFF_MODEL_INPUTS) $(call handoff_spef_at,sad_lane,$(1),LANE) $(call handoff_spef_at,sad_top,$(1),TOP)
	$$(call run_handoff,model_$(1),model.tcl,$(HANDOFF_FLAT) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	  HANDOFF_LANE_SPEF=$(call handoff_spef_at,sad_lane,$(1),LANE) HANDOFF_TOP_SPEF=$(call handoff_spef_at,sad_top,$(1),TOP) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC_FILE) HANDOFF_SDC=$(HANDOFF_TOP)/sad_top_func.sdc \
	  HANDOFF_LIB_OUT=$(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib HANDOFF_IDEAL_OUT=$(HANDOFF_SCRATCH)/sad_top_$(1)_ideal.lib)
	@test -s $(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib

$(HANDOFF_SCRATCH)/clock_pins_$(1).txt: $(HANDOFF_FLOW)/clock_pins.tcl $(HANDOFF_FLOW)/procs.tcl \
    $(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib $(HANDOFF_TOP)/sad_top_func.sdc $(HANDOFF_SCRATCH)/sad_top_module.v
	$$(call run_handoff,clock_pins_$(1),clock_pins.tcl,HANDOFF_FLOW=$(HANDOFF_FLOW) \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_SCRATCH)/sad_top_module.v HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" \
	  HANDOFF_MODEL_LIB=$(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib HANDOFF_SDC=$(HANDOFF_TOP)/sad_top_func.sdc \
	  HANDOFF_CLOCKS_OUT=$$@)

$(HANDOFF_SCRATCH)/clock_offsets_$(1).txt: $(HANDOFF_FLOW)/clock_ports.tcl $(HANDOFF_MODEL_INPUTS) \
    $(HANDOFF_SCRATCH)/clock_pins_$(1).txt \
    $(call handoff_spef_at,sad_lane,$(1),LANE) $(call handoff_spef_at,sad_top,$(1),TOP)
	$$(call run_handoff,clock_offsets_$(1),clock_ports.tcl,$(HANDOFF_FLAT) HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_LANE_SPEF=$(call handoff_spef_at,sad_lane,$(1),LANE) \
	  HANDOFF_TOP_SPEF=$(call handoff_spef_at,sad_top,$(1),TOP) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC_FILE) \
	  HANDOFF_SDC=$(HANDOFF_TOP)/sad_top_func.sdc HANDOFF_CLOCK_PINS=$(HANDOFF_SCRATCH)/clock_pins_$(1).txt \
	  HANDOFF_CLOCKS_OUT=$$@)

$(HANDOFF_TOP)/sad_top_$(1).lib: $(HANDOFF_FLOW)/compensate.py $(HANDOFF_SCRATCH)/sad_top_$(1)_written.lib \
    $(HANDOFF_SCRATCH)/sad_top_$(1)_ideal.lib $(HANDOFF_SCRATCH)/clock_offsets_$(1).txt \
    $(HANDOFF_TOP)/sad_top_func.sdc $(HANDOFF_TOP)/sad_top_shift.sdc
	@mkdir -p $$(@D) $(HANDOFF_SCRATCH)/logs
	$(PYTHON) $$< $$@ $$(wordlist 2,99,$$^) > $(HANDOFF_SCRATCH)/logs/compensate_$(1).log 2>&1 \
	  || { cat $(HANDOFF_SCRATCH)/logs/compensate_$(1).log; exit 1; }
endef
$(foreach corner,slow typ fast,$(eval $(call handoff_model,$(corner))))

# MODEL AGAINST FLAT TIMING
# The worst slack of each port group and of each port in both modes, once
# over both levels' netlists and once through the model in a wrapper with
# the same port constraints, with the constraints' derates and without them.
HANDOFF_COMPARISONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach derates,on off,$(mode)_$(corner)_$(derates))))

# handoff_ports,MODE,CORNER,DERATES
define handoff_ports
$(HANDOFF_SCRATCH)/ports_flat_$(1)_$(2)_$(3).txt: $(HANDOFF_FLOW)/ports.tcl $(HANDOFF_FLOW)/procs.tcl $(HANDOFF_FLOW)/flat.tcl \
    $(HANDOFF_TOP)/sad_top_$(1).sdc $(LANE_BUILD)/sad_lane.v $(HANDOFF_SCRATCH)/sad_top_module.v \
    $(HANDOFF_LANE)/sad_lane_$(2).spef $(HANDOFF_TOP)/sad_top_$(2).spef
	$$(call run_handoff,ports_flat_$(1)_$(2)_$(3),ports.tcl,$(HANDOFF_FLAT) HANDOFF_CONTEXT=flat HANDOFF_CORNER=$(2) \
	  HANDOFF_DERATES=$(3) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_LANE_SPEF=$(HANDOFF_LANE)/sad_lane_$(2).spef \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/sad_top_$(2).spef HANDOFF_SDC=$(HANDOFF_TOP)/sad_top_$(1).sdc HANDOFF_PORTS_OUT=$$@)

$(HANDOFF_SCRATCH)/ports_model_$(1)_$(2)_$(3).txt: $(HANDOFF_FLOW)/ports.tcl $(HANDOFF_FLOW)/procs.tcl \
    $(HANDOFF_TOP)/sad_top_$(1).sdc $(HANDOFF_TOP)/sad_top_$(2).lib $(HANDOFF_SCRATCH)/ports_flat_$(1)_$(2)_$(3).txt \
    $(HANDOFF_SCRATCH)/sad_top_module.v
	$$(call run_handoff,ports_model_$(1)_$(2)_$(3),ports.tcl,$(HANDOFF_FLAT) HANDOFF_CONTEXT=model HANDOFF_CORNER=$(2) \
	  HANDOFF_DERATES=$(3) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_MODEL_LIB=$(HANDOFF_TOP)/sad_top_$(2).lib \
	  HANDOFF_REFERENCES=$(HANDOFF_SCRATCH)/ports_flat_$(1)_$(2)_$(3).txt HANDOFF_SDC=$(HANDOFF_TOP)/sad_top_$(1).sdc \
	  HANDOFF_PORTS_OUT=$$@)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach derates,on off,\
  $(eval $(call handoff_ports,$(mode),$(corner),$(derates))))))

$(HANDOFF_SCRATCH)/model_vs_flat.txt: $(HANDOFF_FLOW)/compare.py \
    $(foreach run,$(HANDOFF_COMPARISONS),$(HANDOFF_SCRATCH)/ports_flat_$(run).txt $(HANDOFF_SCRATCH)/ports_model_$(run).txt)
	$(PYTHON) $< $@ $(foreach run,$(HANDOFF_COMPARISONS),$(subst _, ,$(run)) \
	  $(HANDOFF_SCRATCH)/ports_flat_$(run).txt $(HANDOFF_SCRATCH)/ports_model_$(run).txt)

# MANIFEST
# Every view with its hash and the commit of the checkout that made it,
# marked dirty where the checkout had changes.
$(HANDOFF_OUT)/MANIFEST: $(HANDOFF_VIEWS)
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit-dirty"; fi; \
	cd $(HANDOFF_OUT) && find sad_lane sad_top -type f | LC_ALL=C sort | xargs sha256sum \
	  | sed "s/\$$/  $$commit/" > MANIFEST.part && mv MANIFEST.part MANIFEST; \
	echo "$$(wc -l < MANIFEST) views in $@ at $$commit"

# READ-BACK CHECK
# HANDOFF_CHECK_DIR may name another copy of the views, such as a damaged one.
HANDOFF_CHECK_DIR ?= $(HANDOFF_OUT)
handoff-check: python-klayout
	@HANDOFF_CHECK_RUN="$(HANDOFF_PNR)" HANDOFF_CHECK_LOG="$(PNR_LOG)" HANDOFF_CHECK_LOG_CHECK=$(PNR_LOG_CHECK) \
	HANDOFF_CHECK_PYTHON=$(PYTHON_EXE) HANDOFF_KIT_LEFS="$(KIT_TECH_LEF)" \
	HANDOFF_SLOW_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_FAST_LIBS="$(HANDOFF_LIBS_fast)" \
	$(HANDOFF_FLOW)/check.sh $(HANDOFF_CHECK_DIR) $(HANDOFF_SCRATCH)/check
