# SIMULATIONS
# A gate-level scan shift through the final netlists of both levels, and a
# four-state run of the top from X through both resets.
SIM_BUILD   ?= $(RESULT_ROOT)/sims
SIM_SEED    ?= 1
SIM_TIMEOUT ?= 1200
SIM_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v)

# NETLISTS
# The lane's hand-off netlist is linked under the top's, which is written
# from the top's final DEF.
SIM_TOP_DEF         ?= $(TOP_FINAL).def
SIM_LANE_NETLIST    ?= $(LANE_BUILD)/sad_lane.v
SIM_LANE_SPEF       ?= $(LANE_BUILD)/sad_lane.spef
SIM_TOP_STITCH_LOG  ?= $(TOP_BUILD)/logs/place.log
SIM_LANE_STITCH_LOG ?= $(LANE_BUILD)/logs/place.log

# INPUT COPIES
# The flow may rewrite a layout while a check runs, so every input is copied
# first, checked for its last line, and named by its hash in the output. The
# steps below read only the copies.
SIM_COPY    := $(SIM_BUILD)/inputs
SIM_SOURCES  = $(SIM_TOP_DEF) $(TOP_LANE_LEF) $(SIM_LANE_NETLIST) $(SIM_LANE_SPEF) $(SIM_TOP_STITCH_LOG) $(SIM_LANE_STITCH_LOG)
SIM_COPIES  := sad_top.def sad_lane.lef sad_lane.v sad_lane.spef top_place.log lane_place.log
SIM_TOP_NETLIST ?= $(SIM_BUILD)/sad_top.v

# TIMED SHIFT
# Hold decides a shift at 25 MHz, so the timed run takes the fast corner. The
# lane's parasitics are its hand-off extraction, and the top's are extracted
# with the same nominal rules when its netlist is written.
SIM_FAST_LIBS  := $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB) $(TOP_SRAM_FAST_LIB)
SIM_TIMED_SDF  ?= $(SIM_BUILD)/sad_top_fast.sdf

# SLOW SHIFT
# Setup decides the shift at the slow corner, along the chains and on the
# scan enable, which the slow run pulses low between the clock edges. Both
# levels are read as sign-off exported them, with its slow-corner parasitics.
# Those are the kit's nominal extraction with every capacitance scaled by
# 1.12 and the resistance left nominal, the highest RC that sign-off and flat
# timing use. The router's timer writes this SDF, because it joins the two
# parts of each net across the lane boundary, where the open timer leaves the
# lane's part out.
SIM_SLOW_LANE_SIGNOFF ?= $(LANE_SIGNOFF)
SIM_SLOW_TOP_SIGNOFF  ?= $(TOP_SIGNOFF)
SIM_SLOW_LANE_DEF     ?= $(LANE_BUILD)/sad_lane.def
SIM_SLOW_CORNER       := slow_1p08V_125C
SIM_SLOW_LIBS  := $(KIT_SLOW_LIB) $(LANE_SRAM_SLOW_LIB) $(TOP_SRAM_SLOW_LIB)
SIM_SLOW_SDF   ?= $(SIM_BUILD)/sad_top_slow.sdf
SIM_SLOW_CHECKS = $(SIM_BUILD)/timing_checks_slow.txt

# A sign-off run stands for a layout when its own copy of the DEF equals the
# layout's and its netlist and SPEF are not older than that copy. The dates
# of the layout itself are only reported, because the flow rewrites a DEF
# with the same content when it reruns a stage.
define sim_slow_inputs
	@set -- lane $(SIM_SLOW_LANE_DEF) $(SIM_SLOW_LANE_DEF) $(SIM_SLOW_LANE_SIGNOFF) \
	  top $(SIM_TOP_DEF) $(SIM_COPY)/sad_top.def $(SIM_SLOW_TOP_SIGNOFF); \
	while [ $$# -gt 0 ]; do \
	  level=$$1 layout=$$2 def=$$3 run=$$4; shift 4; \
	  netlist=$$run/layout/final.v spef=$$run/parasitics/$(SIM_SLOW_CORNER).spef; \
	  for file in $$def $$run/layout/final.def $$netlist $$spef; do \
	    test -s $$file || { echo "CHECK scan_shift FAIL chains=20 no $$file"; exit 1; }; \
	  done; \
	  cmp -s $$def $$run/layout/final.def \
	    || { echo "CHECK scan_shift FAIL chains=20 $$run judged another layout than $$layout"; exit 1; }; \
	  for file in $$netlist $$spef; do \
	    test $$file -ot $$run/layout/final.def \
	      && { echo "CHECK scan_shift FAIL chains=20 $$file is older than $$run/layout/final.def"; exit 1; }; \
	    cp $$file $(SIM_COPY)/slow_$$level.$${file##*.} || { echo "CHECK scan_shift FAIL chains=20 no copy of $$file"; exit 1; }; \
	  done; \
	  if [ $$run/layout/final.def -ot $$layout ]; then echo "note: $$run is older than $$layout, and judged the same content"; fi; \
	done
	@tail -1 $(SIM_COPY)/slow_lane.v | grep -q '^endmodule' && tail -1 $(SIM_COPY)/slow_top.v | grep -q '^endmodule' \
	  || { echo "CHECK scan_shift FAIL chains=20 a sign-off netlist was cut short"; exit 1; }
	@cd $(SIM_COPY) && sha256sum slow_lane.v slow_lane.spef slow_top.v slow_top.spef | awk '{print "input", substr($$1, 1, 12), $$2}'
endef

# The checks name no flow output as a prerequisite, so that they never start
# the flow. The top's netlist is written again on every run.
define sim_inputs
	@rm -rf $(SIM_COPY) && mkdir -p $(SIM_COPY)
	@set -- $(SIM_COPIES); for file in $(SIM_SOURCES); do \
	  cp $$file $(SIM_COPY)/$$1 2>/dev/null || { echo "CHECK $(1) FAIL no $$file"; exit 1; }; shift; \
	done
	@tail -1 $(SIM_COPY)/sad_top.def | grep -q '^END DESIGN' && tail -1 $(SIM_COPY)/sad_lane.v | grep -q '^endmodule' \
	  || { echo "CHECK $(1) FAIL the top's DEF or the lane's netlist was cut short"; exit 1; }
	@cd $(SIM_COPY) && sha256sum $(SIM_COPIES) | awk '{print "input", substr($$1, 1, 12), $$2}'
	@SIM_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(SIM_COPY)/sad_lane.lef" \
	SIM_LIBS="$(KIT_FAST_LIB) $(TOP_SRAM_FAST_LIB) $(TOP_LANE_FAST_LIB)" \
	SIM_DEF=$(SIM_COPY)/sad_top.def SIM_NETLIST=$(SIM_BUILD)/sad_top.v SIM_SPEF=$(SIM_BUILD)/sad_top.spef \
	openroad -no_init -exit -threads $(SIM_THREADS) flow/checks/scan_shift_netlist.tcl > $(SIM_BUILD)/netlist_top.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/netlist_top.log; echo "CHECK $(1) FAIL no netlist from $(SIM_TOP_DEF)"; exit 1; }
endef

# SCAN SHIFT
check-scan_shift: PNR_THREADS = $(SIM_THREADS)
check-scan_shift:
	$(call sim_inputs,scan_shift)
	@rm -f $(SIM_BUILD)/sad_top_fast.sdf
	@SIM_LIBS="$(SIM_FAST_LIBS)" SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) \
	SIM_LANE_SPEF=$(SIM_COPY)/sad_lane.spef SIM_TOP_SPEF=$(SIM_BUILD)/sad_top.spef SIM_SDF=$(SIM_BUILD)/sad_top_fast.sdf \
	sta -no_init -exit -threads $(SIM_THREADS) flow/checks/scan_shift_sdf.tcl > $(SIM_BUILD)/sdf.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/sdf.log; echo "CHECK scan_shift FAIL chains=20 no SDF, see $(SIM_BUILD)/sdf.log"; exit 1; }
	$(sim_slow_inputs)
	@rm -f $(SIM_SLOW_SDF)
	@SIM_LIBS="$(SIM_SLOW_LIBS)" SIM_LANE_NETLIST=$(SIM_COPY)/slow_lane.v SIM_TOP_NETLIST=$(SIM_COPY)/slow_top.v \
	SIM_LANE_SPEF=$(SIM_COPY)/slow_lane.spef SIM_TOP_SPEF=$(SIM_COPY)/slow_top.spef SIM_SDF=$(SIM_SLOW_SDF) \
	$(PNR_RUN) flow/checks/scan_shift_sdf.tcl > $(SIM_BUILD)/sdf_slow.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/sdf_slow.log; echo "CHECK scan_shift FAIL chains=20 no slow SDF, see $(SIM_BUILD)/sdf_slow.log"; exit 1; }
	@grep "^unannotated" $(SIM_BUILD)/sdf_slow.log || { echo "CHECK scan_shift FAIL chains=20 no annotation count in $(SIM_BUILD)/sdf_slow.log"; exit 1; }
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v \
	SIM_TOP_STITCH_LOG=$(SIM_COPY)/top_place.log SIM_LANE_STITCH_LOG=$(SIM_COPY)/lane_place.log \
	SIM_COMMAND="$(call sim_check,$(SIM_BUILD)/scan_shift.f,scan_shift_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	SIM_TIMED_SDF=$(SIM_TIMED_SDF) SIM_TIMED_COMMAND="$(call sim_check,$(SIM_BUILD)/scan_shift.f,scan_shift_tb,$(SIM_SEED)) \
	  $(call sim_timed_args,scan_shift_tb.dut,$(SIM_TIMED_SDF),$(SIM_BUILD)/timing_checks.txt) +timed" \
	SIM_SLOW_TOP_NETLIST=$(SIM_COPY)/slow_top.v SIM_SLOW_LANE_NETLIST=$(SIM_COPY)/slow_lane.v \
	SIM_SLOW_TOP_SPEF=$(SIM_COPY)/slow_top.spef SIM_SLOW_LANE_SPEF=$(SIM_COPY)/slow_lane.spef \
	SIM_SLOW_SDF=$(SIM_SLOW_SDF) SIM_SLOW_CHECKS=$(SIM_SLOW_CHECKS) \
	SIM_SLOW_COMMAND="$(call sim_check,$(SIM_BUILD)/scan_shift_slow.f,scan_shift_tb,$(SIM_SEED)) \
	  $(call sim_timed_args,scan_shift_tb.dut,$(SIM_SLOW_SDF),$(SIM_SLOW_CHECKS)) +timed" \
	SIM_SDF_LINE='$(SIM_SDF_LINE)' SIM_SDF_MISSED='$(SIM_SDF_MISSED)' \
	SIM_TCHK_LINE='$(SIM_TCHK_LINE)' SIM_TCHK_COUNT='$(SIM_TCHK_COUNT)' \
	flow/checks/scan_shift.sh

# RESET FROM X
# The RTL of both levels, then the final netlists. SIM_XRESET_NETLIST= leaves
# the netlists out. Both runs get the release's core period as +period_ns.
# A release built from a patched copy names the copy's design.json in
# SIM_XRESET_SOURCE, so that the bench is the patched one.
SIM_XRESET_RTL     ?= $(sort $(LANE_RTL) $(TOP_RTL))
SIM_XRESET_TB      ?= tb/xreset/xreset_tb.sv
SIM_XRESET_NETLIST ?= $(SIM_TOP_NETLIST)
SIM_XRESET_PERIOD  ?= $(or $(GRADE_PERIOD_$(VARIANT)),7.5)
SIM_XRESET_SOURCE  ?=

check-xreset: $(SIM_XRESET_SOURCE)
	$(if $(SIM_XRESET_NETLIST),$(call sim_inputs,xreset))
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_XRESET_RTL="$(SIM_XRESET_RTL)" SIM_XRESET_TB=$(SIM_XRESET_TB) SIM_TOP_NETLIST=$(SIM_XRESET_NETLIST) SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v \
	SIM_RTL_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_rtl.f,xreset_tb,$(SIM_SEED)) +period_ns=$(SIM_XRESET_PERIOD)" \
	SIM_NETLIST_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_netlist.f,xreset_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS) \
	  +period_ns=$(SIM_XRESET_PERIOD)" \
	flow/checks/xreset.sh

.PHONY: check-scan_shift check-xreset
