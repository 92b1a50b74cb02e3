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
SIM_LANE_NETLIST    ?= $(LANE_BUILD)/sad_lane.v
SIM_TOP_DEF         ?= $(TOP_BUILD)/9_eco.def
SIM_TOP_NETLIST     ?= $(SIM_BUILD)/sad_top.v
SIM_LANE_STITCH_LOG ?= $(LANE_BUILD)/logs/place.log
SIM_TOP_STITCH_LOG  ?= $(TOP_BUILD)/logs/place.log
SIM_TOP_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_LANE_LEF)

# TIMED SHIFT
# Hold decides a shift at 25 MHz, so the timed run takes the fast corner. The
# lane's parasitics are its hand-off extraction, and the top's are extracted
# with the same nominal rules when its netlist is written.
SIM_FAST_LIBS  := $(KIT_FAST_LIB) $(LANE_SRAM_FAST_LIB) $(TOP_SRAM_FAST_LIB)
SIM_LANE_SPEF  ?= $(LANE_BUILD)/sad_lane.spef
SIM_TIMED_SDF  ?= $(SIM_BUILD)/sad_top_fast.sdf

# The checks name no flow output as a prerequisite, so that they never start
# the flow. The top's netlist is written again on every run.
define sim_top_netlist
	@mkdir -p $(SIM_BUILD)
	@test -s $(SIM_TOP_DEF) && test -s $(SIM_LANE_NETLIST) \
	  || { echo "CHECK $(1) FAIL no $(SIM_TOP_DEF) or $(SIM_LANE_NETLIST)"; exit 1; }
	@SIM_LEFS="$(SIM_TOP_LEFS)" SIM_LIBS="$(KIT_FAST_LIB) $(TOP_SRAM_FAST_LIB) $(TOP_LANE_FAST_LIB)" \
	SIM_DEF=$(SIM_TOP_DEF) SIM_NETLIST=$(SIM_BUILD)/sad_top.v SIM_SPEF=$(SIM_BUILD)/sad_top.spef \
	openroad -no_init -exit -threads $(SIM_THREADS) flow/checks/scan_shift_netlist.tcl > $(SIM_BUILD)/netlist_top.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/netlist_top.log; echo "CHECK $(1) FAIL no netlist from $(SIM_TOP_DEF)"; exit 1; }
endef

# SCAN SHIFT
check-scan_shift:
	$(call sim_top_netlist,scan_shift)
	@rm -f $(SIM_BUILD)/sad_top_fast.sdf
	@SIM_LIBS="$(SIM_FAST_LIBS)" SIM_LANE_NETLIST=$(SIM_LANE_NETLIST) SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) \
	SIM_LANE_SPEF=$(SIM_LANE_SPEF) SIM_TOP_SPEF=$(SIM_BUILD)/sad_top.spef SIM_SDF=$(SIM_BUILD)/sad_top_fast.sdf \
	sta -no_init -exit -threads $(SIM_THREADS) flow/checks/scan_shift_sdf.tcl > $(SIM_BUILD)/sdf.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/sdf.log; echo "CHECK scan_shift FAIL chains=20 no SDF, see $(SIM_BUILD)/sdf.log"; exit 1; }
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) SIM_LANE_NETLIST=$(SIM_LANE_NETLIST) \
	SIM_TOP_STITCH_LOG=$(SIM_TOP_STITCH_LOG) SIM_LANE_STITCH_LOG=$(SIM_LANE_STITCH_LOG) \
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
	$(if $(SIM_XRESET_NETLIST),$(call sim_top_netlist,xreset))
	@SIM_BUILD=$(SIM_BUILD) SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_KIT_MODELS="$(SIM_KIT_MODELS)" \
	SIM_XRESET_RTL="$(SIM_XRESET_RTL)" SIM_TOP_NETLIST=$(SIM_XRESET_NETLIST) SIM_LANE_NETLIST=$(SIM_LANE_NETLIST) \
	SIM_RTL_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_rtl.f,xreset_tb,$(SIM_SEED))" \
	SIM_NETLIST_COMMAND="$(call sim_check,$(SIM_BUILD)/xreset_netlist.f,xreset_tb,$(SIM_SEED)) $(SIM_NETLIST_ARGS)" \
	flow/checks/xreset.sh

.PHONY: check-scan_shift check-xreset
