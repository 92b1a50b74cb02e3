# Units of each level, by the register groups and macros that they hold.
# A group is a register of the RTL, named as in the netlist with generate
# indices written [*] and bit indices dropped. The first pattern that
# matches a group names its unit. Groups listed in STAGED keep their first
# index, which is a pipeline stage.

LANE_UNITS = [
    ("load capture", ["beat_*"]),
    ("load control and counters", ["load_*", "bank_full", "ld_ready", "g_bank_info[*].*"]),
    ("depth sequencer and depth registers", [
        "seq_state", "read_count", "proc_bank", "kernel_pipe", "first_pipe", "last_pipe", "line_*",
        "kernel_word", "center*", "window_start", "reference_address", "tracking_address", "derive",
        "depth_*", "start_*", "lag_rank", "reference_pipe"]),
    ("SRAM output registers", ["g_bank[*].u_reference.read_*", "g_bank[*].u_tracking.read_*"]),
    ("SRAM macros", ["g_bank[*].u_reference.u_macro", "g_bank[*].u_tracking.u_macro"]),
    ("window and word history", ["window", "word_history"]),
    ("kernel register", ["kernel"]),
    ("lag difference registers", ["g_lag[*].u_lag.difference*"]),
    ("lag accumulators and adders", ["g_lag[*].u_lag.sad", "g_lag[*].u_lag.clear"]),
    ("compare tree", ["u_compare.*"]),
    ("result path and skid buffer", ["result_*", "u_result.*"]),
    ("status", ["sts_busy", "sts_error"]),
]

TOP_UNITS = [
    ("rf ingress", ["u_ingress.*"]),
    ("IQ stage west", ["u_iq_west.*"]),
    ("IQ stage east", ["u_iq_east.*"]),
    ("AHB slave", ["u_ahb_slave.*"]),
    ("AHB registers", ["u_ahb_regs.*"]),
    ("config handshake", ["u_config.*"]),
    ("status mirror", ["u_status_mirror.*"]),
    ("fit arbiter", ["u_fit_arbiter.*"]),
    ("divider", ["u_fit_unit.u_divider.*"]),
    ("fit unit", ["u_fit_unit.*"]),
    ("merger SRAMs", ["u_merger.gen_buffer[*].u_sram.u_macro"]),
    ("merger", ["u_merger.*"]),
    ("lane load ports", ["gen_port[*].u_load_skid.*"]),
    ("lane result ports", ["gen_port[*].u_result_skid.*"]),
    ("lane config and status ports", ["cfg_center_limit", "lane_busy", "lane_error"]),
    ("display port and events", ["u_disp_skid.*", "result_out", "line_out", "sad_high", "previous_high"]),
    ("reset sync", ["u_reset_sync.*"]),
]

# The clock gates whose enable the named ungated groups would take, or one
# that opens as often, for the estimate of gating them.
LANE_ENABLES = {
    "g_lag[*].u_lag.difference": "g_lag[0].u_lag.u_cg_accumulator.u_cell",
    "window": "u_cg_read.u_cell",
    "word_history": "u_cg_read.u_cell",
    "g_bank[*].u_reference.read_data": "u_cg_read.u_cell",
    "g_bank[*].u_tracking.read_data": "u_cg_tracking.u_cell",
    "kernel": "u_cg_tracking.u_cell",
    "u_compare.node_key[1]": "u_cg_result.u_cell",
    "u_compare.node_key[2]": "u_cg_result.u_cell",
    "u_compare.node_key[3]": "u_cg_result.u_cell",
    "u_compare.node_index[1]": "u_cg_result.u_cell",
    "u_compare.node_index[2]": "u_cg_result.u_cell",
    "u_compare.node_index[3]": "u_cg_result.u_cell",
}
TOP_ENABLES = {}

# Ports that no register drives, by the unit that they belong to.
LANE_PORTS = [("scan_*", "reset and scan trees"), ("test_mode", "reset and scan trees")]
TOP_PORTS = [("scan_*", "reset and scan trees"), ("test_mode", "reset and scan trees"), ("ahb_*", "AHB slave")]

STAGED = {"u_compare.node_key", "u_compare.node_index"}

# Units that every level has besides its own.
CLOCK_TREE = "clock tree"
SPARE = "spare cells"
PHYSICAL = "decap, fill and antenna"
CONTROL = "reset and scan trees"
