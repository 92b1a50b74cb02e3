# TOP
TOP_BUILD ?= $(BUILD_ROOT)/sad_top
TOP_FLOW  := flow/top
TOP_RTL   ?= $(sort $(wildcard rtl/top/*.sv)) rtl/common/clock_gate.sv rtl/common/sram_256x32.sv \
             rtl/common/skid_buffer.sv rtl/common/sync_2ff.sv
# The memory test adds two modules that the released sources do not have.
ifeq ($(VARIANT),mbist)
TOP_RTL   += rtl/top/mbist_control.sv rtl/common/mbist_controller.sv
endif
TOP_SDC_FUNC  := constraints/sad_top$(SDC_GRADE)_func.sdc
TOP_SDC_SHIFT := constraints/sad_top$(GRADE)_shift.sdc
TOP_SDC_ALL   := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/sad_top_common.sdc \
                 $(if $(GRADE),constraints/sad_top_func.sdc constraints/sad_top_shift.sdc)
TOP_SETTINGS  := $(TOP_FLOW)/settings$(BASE_SUFFIX).tcl
TOP_SETTINGS_FILES := $(sort $(TOP_FLOW)/settings.tcl $(TOP_SETTINGS))
TOP_LIMITS    := signoff/sad_top$(VARIANT_SUFFIX).limits.toml
TOP_CONFIG    := signoff/sad_top$(VARIANT_SUFFIX).toml
TOP_EARLY     ?= $(TOP_BUILD)/signoff_early
# The layout that sign-off, the checks and the hand-off take, without its
# extension: the routed top after its last ECO.
TOP_FINAL     ?= $(TOP_BUILD)/9_eco
ifneq ($(GRADE),)
TOP_RTL       := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
$(TOP_RTL): $(ECO1_SRC)/design.json
endif
TOP_SRAM      := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM_LEF      := $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef
TOP_SRAM_GDS      := $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds
TOP_SRAM_SLOW_LIB := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_SRAM_FAST_LIB := $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib

# LANE VIEWS
# The top takes each lane as a block. Once the lane is routed, its own flow
# writes the abstract, the GDS and timing views at three corners beside its
# database, and the top reads those. Until then the top's flow writes the
# abstract and the timing views from the placed lane, without the lane's port
# drivers, and the layout stops short of the GDS.
TOP_LANE_PLACED   := $(TOP_BUILD)/lane
ifneq ($(wildcard $(LANE_BUILD)/sad_lane.gds),)
TOP_LANE_VIEWS    ?= $(LANE_BUILD)
else
TOP_LANE_VIEWS    ?= $(TOP_LANE_PLACED)
endif
TOP_LANE_LEF      := $(TOP_LANE_VIEWS)/sad_lane.lef
TOP_LANE_GDS      := $(TOP_LANE_VIEWS)/sad_lane.gds
TOP_LANE_SLOW_LIB := $(TOP_LANE_VIEWS)/sad_lane_slow.lib
TOP_LANE_FAST_LIB := $(TOP_LANE_VIEWS)/sad_lane_fast.lib
KIT_TYP_LIB        := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LANE_SRAM_TYP_LIB  := $(KIT_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib
LANE_SRAM_FAST_LIB := $(KIT_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib

export TOP_BUILD TOP_FLOW TOP_SETTINGS TOP_SDC_FUNC TOP_SDC_SHIFT TOP_SRAM_LEF TOP_SRAM_SLOW_LIB
export TOP_LANE_VIEWS TOP_LANE_LEF TOP_LANE_GDS TOP_LANE_SLOW_LIB TOP_LANE_FAST_LIB PNR_THREADS
export KIT_FAST_LIB TOP_SRAM_FAST_LIB

top: $(TOP_BUILD)/5_place.def $(TOP_BUILD)/reports/shift_worst_paths.txt
top-lane-views: $(TOP_LANE_LEF)
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-pins: $(TOP_BUILD)/2_pins.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-final: $(TOP_BUILD)/8_final.def
top-eco: $(TOP_BUILD)/9_eco.def
top-gds: python-klayout $(TOP_BUILD)/9_eco.gds
.PHONY: top top-lane-views top-synth top-floorplan top-pins top-pdn top-scan top-place top-cts top-route top-final
.PHONY: top-eco top-gds

# LANE VIEWS OF THE PLACED LANE
ifeq ($(TOP_LANE_VIEWS),$(TOP_LANE_PLACED))
$(TOP_BUILD)/lane.stamp: $(LANE_BUILD)/5_place.odb $(TOP_FLOW)/lane_views.tcl $(TOP_SETTINGS_FILES) $(LANE_SDC_ALL) FORCE
	$(call stamp,)

$(TOP_LANE_LEF): $(TOP_BUILD)/lane.stamp
	@mkdir -p $(TOP_LANE_VIEWS)
	sed -e '/set_driving_cell/d' constraints/sad_lane_boundary.sdc > $(TOP_LANE_VIEWS)/sad_lane_boundary.sdc
	{ grep -h '^set core_period' $(LANE_SDC_FUNC); \
	  sed -e '/set_driving_cell/d' -e 's|constraints/sad_lane_boundary.sdc|$(TOP_LANE_VIEWS)/sad_lane_boundary.sdc|' \
	    constraints/sad_lane_func.sdc; } > $(TOP_LANE_VIEWS)/sad_lane_views.sdc
	$(call lane_view,slow,$(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB))
	$(call lane_view,typ,$(KIT_TYP_LIB) $(LANE_SRAM_TYP_LIB))
	$(call lane_view,fast,$(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB))

$(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB): $(TOP_LANE_LEF)
endif

# SYNTHESIS
# The lanes are library cells here, from their timing view, so their RTL is
# left out.
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) $(TOP_LANE_SLOW_LIB) FORCE
	$(call stamp,$(SYNTH_RUN) $(SYNTH_DONT_USE) $(SYNTH_THREADS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	SYNTH_TOP=sad_top SYNTH_RESET="rst_core_n rst_ahb_n" SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC_FUNC)" \
	SYNTH_LIBS="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB) $(TOP_LANE_SLOW_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|Chip area" $(TOP_BUILD)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
$(TOP_BUILD)/1_floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_LANE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/floorplan.py \
                                $(TOP_FLOW)/domains.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) FORCE
	$(call stamp,)
$(TOP_BUILD)/2_pins.stamp: $(TOP_BUILD)/1_floorplan.odb $(TOP_FLOW)/pins.tcl $(TOP_SETTINGS_FILES) FORCE
	$(call stamp,)
$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_pins.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS_FILES) FORCE
	$(call stamp,)
$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan_swap.tcl $(TOP_SETTINGS_FILES) FORCE
	$(call stamp,)
$(TOP_BUILD)/5_place.stamp: $(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl flow/common/spares.tcl \
                            $(TOP_FLOW)/domains.tcl $(TOP_FLOW)/report.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SETTINGS_FILES) \
                            $(TOP_SDC_ALL) $(PNR_AFTER_SDC) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))
$(TOP_BUILD)/5_place.def.stamp: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/write_def.tcl $(TOP_FLOW)/check_floorplan.py FORCE
	$(call stamp,)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	$(PYTHON) $(TOP_FLOW)/floorplan.py $(TOP_SETTINGS) $(TOP_BUILD)/synth.v $(TOP_LANE_LEF) $(TOP_SRAM_LEF) $(TOP_BUILD)/floorplan_geometry.tcl
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_pins.odb: $(TOP_BUILD)/2_pins.stamp
	$(call top_stage,pins)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_stage,pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(call top_stage,scan_swap)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.stamp
	$(call top_stage,place)

# CLOCK TREE AND TIMING REPAIR
$(TOP_BUILD)/6_cts.stamp: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl flow/common/bist_clock.tcl $(TOP_FLOW)/corners.tcl flow/common/parasitics.tcl flow/common/rc.tcl $(TOP_FLOW)/hold.tcl \
                          $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/domains.tcl $(TOP_FLOW)/report.tcl \
                          $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) $(TOP_LANE_FAST_LIB) $(TOP_SRAM_FAST_LIB) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	$(call top_stage,cts)

# ROUTING
$(TOP_BUILD)/7_route.stamp: $(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/route.tcl flow/common/decap.tcl $(TOP_FLOW)/corners.tcl flow/common/parasitics.tcl flow/common/rc.tcl $(TOP_FLOW)/hold.tcl \
                            $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.stamp
	$(call top_stage,route)

# FILL, LAYOUT CHECKS AND EXTRACTED TIMING
$(TOP_BUILD)/8_final.stamp: $(TOP_BUILD)/7_route.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/corners.tcl flow/common/parasitics.tcl flow/common/rc.tcl $(TOP_FLOW)/hold.tcl \
                            $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/corner_slack.tcl $(TOP_FLOW)/report.tcl \
                            $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) $(KIT_RCX) FORCE
	$(call stamp,$(PNR_RUN))

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.stamp
	$(call top_stage,final)

# The stage writes its DEF beside its database. The check makes make look at
# the DEF's new date, so that the GDS follows it.
$(TOP_BUILD)/8_final.def: $(TOP_BUILD)/8_final.odb
	@test -s $@

# ECO
# The last repairs on the routed database, with only their cells moved and
# only their nets routed again.
$(TOP_BUILD)/9_eco.stamp: $(TOP_BUILD)/8_final.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_branches.tcl flow/common/decap.tcl $(TOP_FLOW)/corners.tcl flow/common/parasitics.tcl flow/common/rc.tcl $(TOP_FLOW)/hold.tcl \
                          $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/corner_slack.tcl $(TOP_FLOW)/report.tcl \
                          $(TOP_SETTINGS_FILES) $(TOP_SDC_ALL) $(PNR_AFTER_SDC) $(PNR_PROCS) $(KIT_RCX) FORCE
	$(call stamp,$(PNR_RUN) $(PNR_REPAIR_DESIGN_ARGS))

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco.stamp
	$(call top_stage,eco)

$(TOP_BUILD)/9_eco.def: $(TOP_BUILD)/9_eco.odb
	@test -s $@

# GDS
# The DEF with the kit's cells, both SRAMs and the lane from their own GDS.
# The lane's own cells are the kit's, so they are read once.
$(TOP_BUILD)/%.gds: $(TOP_BUILD)/%.def $(TOP_FLOW)/gds.py $(KIT_LYT) $(KIT_CELL_GDS) $(TOP_SRAM_GDS) $(LANE_SRAM_GDS) \
                    $(TOP_LANE_GDS) $(TOP_LANE_LEF) | python-klayout
	@mkdir -p $(TOP_BUILD)/logs
	TOP_GDS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)" \
	TOP_GDS_CELLS="$(KIT_CELL_GDS) $(TOP_SRAM_GDS) $(LANE_SRAM_GDS) $(TOP_LANE_GDS)" \
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py $< $@.part $(KIT_LYT) > $(TOP_BUILD)/logs/gds_$(subst /,_,$*).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds_$(subst /,_,$*).log; exit 1; }
	@mv $@.part $@
	@tail -1 $(TOP_BUILD)/logs/gds_$(subst /,_,$*).log

# The shift mode is timed on the placed design in a session of its own.
$(TOP_BUILD)/reports/shift_worst_paths.txt: export TOP_TIMING_MODE := shift
$(TOP_BUILD)/reports/shift_worst_paths.txt: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/report.tcl \
                                            $(TOP_FLOW)/libraries.tcl $(TOP_SDC_ALL) $(PNR_AFTER_SDC)
	$(call top_stage,timing)

$(TOP_BUILD)/5_place.def: $(TOP_BUILD)/5_place.def.stamp
	$(call top_stage,write_def)
	$(PYTHON) $(TOP_FLOW)/check_floorplan.py $(TOP_SETTINGS) $(TOP_LIMITS) $(TOP_LANE_LEF) $(TOP_SRAM_LEF) $@

define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@date -u +"%H:%M:%S start top $(1)"
	$(PNR_RUN) $(PNR_LOG) $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(TOP_BUILD)/logs/$(1).log
	@date -u +"%H:%M:%S end top $(1)"
	@test -s $@
endef

define lane_view
	@mkdir -p $(TOP_BUILD)/logs
	TOP_VIEW_CORNER=$(1) TOP_VIEW_LIBS="$(2)" $(PNR_RUN) $(PNR_LOG) $(TOP_BUILD)/logs/lane_view_$(1).log \
	  $(TOP_FLOW)/lane_views.tcl > /dev/null 2>&1 || { tail -30 $(TOP_BUILD)/logs/lane_view_$(1).log; exit 1; }
	@test -s $(TOP_LANE_VIEWS)/sad_lane_$(1).lib
endef

# EQUIVALENCE
# The placed netlist, scan chains and repairs included, against the RTL, with
# the scan enable held low. The lanes are library cells on both sides.
top-equiv: $(TOP_BUILD)/5_place.odb
	TOP_EQUIV_NETLIST=$(TOP_BUILD)/5_place_equiv.v \
	$(PNR_RUN) $(PNR_LOG) $(TOP_BUILD)/logs/write_netlist.log $(TOP_FLOW)/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/write_netlist.log; exit 1; }
	EQUIV_WORK=$(TOP_BUILD)/equiv EQUIV_NETLIST=$(TOP_BUILD)/5_place_equiv.v EQUIV_TOP=sad_top \
	EQUIV_RTL="$(TOP_RTL)" EQUIV_LIBS="$(KIT_SLOW_LIB) $(TOP_SRAM_SLOW_LIB) $(realpath $(TOP_LANE_SLOW_LIB))" \
	EQUIV_REMOVED_PORTS=scan_out EQUIV_LOW_INPUTS=scan_en \
	EQUIV_CLOCKS="clk_core, clk_ahb" EQUIV_RESET="rst_core_n: 0, rst_ahb_n: 0" \
	$(EQUIV_RUN) > $(TOP_BUILD)/logs/equiv.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/equiv.log; exit 1; }
	@tail -3 $(TOP_BUILD)/logs/equiv.log

# PICTURE AND EARLY SIGN-OFF
top-picture: $(TOP_BUILD)/5_place.def
	TOP_PICTURE_DEF=$< TOP_PICTURE_PNG=$(TOP_BUILD)/place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# The README's picture of the routed top, cut to eight colours to stay small.
doc/sad_top$(VARIANT_SUFFIX).png: $(TOP_FINAL).def $(TOP_FLOW)/picture.tcl
	@mkdir -p $(TOP_BUILD)/logs
	TOP_PICTURE_DEF=$< TOP_PICTURE_PNG=$(TOP_BUILD)/route.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture_route.log 2>&1
	convert $(TOP_BUILD)/route.png -resize 1000x -colors 8 $@

top-early: $(TOP_BUILD)/5_place.def
	signoff run $(TOP_CONFIG) -j 4 --early $(TOP_BUILD)/5_place.def --out $(TOP_EARLY) \
	  -D lane_views=$(TOP_LANE_VIEWS)

# CONTINUOUS INTEGRATION
# The top's share: the flow through placement with its floorplan check, the
# proof against the RTL and sign-off's early run.
top-ci: top top-equiv top-early

.PHONY: top-picture top-early top-equiv top-ci
