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
GRADE_PERIOD_eco2 := $(GRADE_PERIOD_150mhz)

# The checks of release 1.4 take the ECO's layout and chains, and the reset
# simulation the twice-patched RTL and its testbench.
ifeq ($(VARIANT),eco2)
TOP_FINAL          := $(ECO2_BUILD)/4_final
SIM_TOP_STITCH_LOG := $(ECO2_BUILD)/logs/wire.log
SIM_XRESET_RTL      = $(sort $(LANE_RTL) $(ECO2_TOP_RTL))
SIM_XRESET_TB      := $(ECO2_SRC)/tb/xreset/xreset_tb.sv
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
