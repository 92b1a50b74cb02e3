# SIMULATIONS
# A gate-level scan shift through the final netlists of both levels, and a
# four-state run of the top from X through both resets.
SIM_BUILD   ?= build/sims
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
SIM_TOP_DEF         ?= $(TOP_BUILD)/9_eco.def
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
check-scan_shift:
	$(call sim_inputs,scan_shift)
	@rm -f $(SIM_BUILD)/sad_top_fast.sdf
	@SIM_LIBS="$(SIM_FAST_LIBS)" SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) \
	SIM_LANE_SPEF=$(SIM_COPY)/sad_lane.spef SIM_TOP_SPEF=$(SIM_BUILD)/sad_top.spef SIM_SDF=$(SIM_BUILD)/sad_top_fast.sdf \
	sta -no_init -exit -threads $(SIM_THREADS) flow/checks/scan_shift_sdf.tcl > $(SIM_BUILD)/sdf.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/sdf.log; echo "CHECK scan_shift FAIL chains=20 no SDF, see $(SIM_BUILD)/sdf.log"; exit 1; }
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v \
	SIM_TOP_STITCH_LOG=$(SIM_COPY)/top_place.log SIM_LANE_STITCH_LOG=$(SIM_COPY)/lane_place.log \
	SIM_COMMAND="$(call sim_check,$(SIM_BUILD)/scan_shift.f,scan_shift_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	SIM_TIMED_SDF=$(SIM_TIMED_SDF) SIM_TIMED_COMMAND="$(call sim_check,$(SIM_BUILD)/scan_shift.f,scan_shift_tb,$(SIM_SEED)) \
	  $(call sim_timed_args,scan_shift_tb.dut,$(SIM_TIMED_SDF),$(SIM_BUILD)/timing_checks.txt) +timed" \
	flow/checks/scan_shift.sh

# RESET FROM X
# The RTL of both levels, then the final netlists. SIM_XRESET_NETLIST= leaves
# the netlists out.
SIM_XRESET_RTL     ?= $(sort $(LANE_RTL) $(TOP_RTL))
SIM_XRESET_NETLIST ?= $(SIM_TOP_NETLIST)

check-xreset:
	$(if $(SIM_XRESET_NETLIST),$(call sim_inputs,xreset))
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_XRESET_RTL="$(SIM_XRESET_RTL)" SIM_TOP_NETLIST=$(SIM_XRESET_NETLIST) SIM_LANE_NETLIST=$(SIM_COPY)/sad_lane.v \
	SIM_RTL_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_rtl.f,xreset_tb,$(SIM_SEED))" \
	SIM_NETLIST_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_netlist.f,xreset_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	flow/checks/xreset.sh

.PHONY: check-scan_shift check-xreset
