"""Revision 2 as a change to the base netlist: three flops and their gates.

Taps are functions of the base's registers and ports, found in each netlist by
simulation, so the synthesized and the routed netlist get the same change. A name
with a leading ~ is the complement of a tap or of a new net.
"""

# decode of the APB address, from idle and the transfer handshake
ADDRESS_WORDS = [0, 1, 2, 3, 4] * 4 + list(range(5, 20))
BIAS = {
    "apb_psel": 0.9,
    "apb_pwrite": 0.5,
    "scan_mode": 0.1,
    "u_apb.u_regs.ready": 0.1,
    "u_apb.u_regs.state[0]": 0.1,
    "u_apb.u_regs.state[1]": 0.1,
    "u_apb.u_regs.stale": 0.3,
    "u_apb.u_regs.config_request": 0.2,
    "u_apb.u_apb_reset.second_stage": 0.9,
    "u_apb.u_core_reset.second_stage": 0.9,
    "u_apb.u_sync_apb.second_stage[1]": 0.2,
    "u_apb.u_sync_apb.second_stage[2]": 0.8,
    "u_apb.u_sync_core.second_stage[1]": 0.5,
    "u_apb.u_config.acknowledge": 0.5,
}


def taps(s):
    """Wanted functions, from the base RTL's registers (s.r) and ports (s.p)."""
    r, p, none = s.r, s.p, s.none
    reset_apb_n = (p("scan_mode") & p("rst_apb_n")) | (none(p("scan_mode")) & r("u_apb.u_apb_reset.second_stage"))
    reset_core_n = (p("scan_mode") & p("rst_core_n")) | (none(p("scan_mode")) & r("u_apb.u_core_reset.second_stage"))
    idle = none(r("u_apb.u_regs.state[0]")) & none(r("u_apb.u_regs.state[1]"))
    start = idle & none(r("u_apb.u_regs.ready")) & p("apb_psel")
    core_active = r("u_apb.u_sync_apb.second_stage[2]")
    handshake_idle = none(r("u_apb.u_regs.config_request")) & none(r("u_apb.u_sync_apb.second_stage[1]"))
    stale = r("u_apb.u_regs.stale")
    write_allowed = start & p("apb_pwrite") & (none(core_active) | (none(stale) & handshake_idle))
    hit_id = s.word(0)
    hit_control = s.word(3)
    hit_config = s.word(2) | hit_control
    hit_counter = s.words(8, 17)
    load_core = r("u_apb.u_sync_core.second_stage[1]") & none(r("u_apb.u_config.acknowledge"))
    found = {
        "reset_apb": none(reset_apb_n),
        "reset_core": none(reset_core_n),
        "write_allowed": write_allowed,
        "accept_write": write_allowed & hit_config,
        "hit_control": hit_control,
        "launch": core_active & handshake_idle & (stale | (write_allowed & hit_config)),
        "pwdata_1": p("apb_pwdata[1]"),
        "load_core_idle": none(load_core) & reset_core_n,
        "read_local": reset_apb_n & none(r("u_apb.u_regs.ready")) & idle & p("apb_psel")
        & none(p("apb_pwrite")) & none(hit_counter),
        "id_selected": idle & reset_apb_n & hit_id,
        "read_data_0": s.d("u_apb.u_regs.read_data[0]"),
        "read_data_1": s.d("u_apb.u_regs.read_data[1]"),
    }
    for index in range(10):
        found[f"event_{index}"] = s.d(f"u_apb.u_counters.event_held[{index}]")
    return found


# new flops: name, clock, next state, the new net on QN
FLOPS = [
    ("u_apb.u_regs.freeze_counters", "clk_apb", "freeze_apb_next", "freeze_apb_n"),
    ("u_apb.u_regs.config_data[8]", "clk_apb", "config_freeze_next", "config_freeze_n"),
    ("u_apb.u_config.freeze_counters", "clk_core", "freeze_core_next", "freeze_core_n"),
]

# new gates: name, kind, inputs in pin order (or a list of alternatives, the first
# whose taps all exist taken), output net
GATES = [
    # CONTROL[1], written like ACCEPT_ALL
    ("control_write_n", "nand2", [["write_allowed", "hit_control"], ["accept_write", "hit_control"]],
     "control_write_n"),
    ("control_write", "inv", ["control_write_n"], "control_write"),
    ("freeze_apb", "inv", ["freeze_apb_n"], "freeze_apb"),
    ("freeze_apb_mux", "aoi22", ["control_write", "pwdata_1", "control_write_n", "freeze_apb"], "freeze_apb_mux_n"),
    ("freeze_apb_reset", "nor2", ["freeze_apb_mux_n", "reset_apb"], "freeze_apb_next"),
    # ninth bit of the transfer, loaded on launch
    ("config_freeze_load", "aoi22", ["launch", "freeze_apb_mux_n", "~launch", "config_freeze_n"], "config_freeze_next"),
    # the core's copy, loaded with the transfer and cleared by the core reset
    ("freeze_core_mux", "aoi22", ["~load_core_idle", "config_freeze_n", "load_core_idle", "freeze_core_n"],
     "freeze_core_mux"),
    ("freeze_core_mux_n", "inv", ["freeze_core_mux"], "freeze_core_mux_n"),
    ("freeze_core_reset", "nor2", ["freeze_core_mux_n", "reset_core"], "freeze_core_next"),
    ("freeze_core", "inv", ["freeze_core_n"], "freeze_core"),
    # the freeze crosses the die to every counter's event register
    ("freeze_core_drive", "buf", ["freeze_core"], "freeze_core_far"),
    # read data: ID 0x44534302 and CONTROL[1]
    ("read_1_select", "aoi22", ["hit_control", "freeze_apb", "id_selected", "id_selected"], "read_1_select_n"),
    ("read_1_local_n", "inv", ["read_local"], "read_local_n"),
    ("read_1", "oai22", ["~read_data_1", "~read_data_1", "read_local_n", "read_1_select_n"], "read_data_1_next"),
    ("read_0", "aoi22", ["read_local", "id_selected", "~read_data_0", "~read_data_0"], "read_data_0_next"),
]

# each counter's event is held off while frozen
for index in range(10):
    GATES.append((f"event_{index}_gate", "nor2", [f"~event_{index}", "freeze_core_far"], f"event_{index}_next"))

# register pins moved to new nets
REWIRE = [
    ("u_apb.u_regs.read_data[0]", "D", "read_data_0_next"),
    ("u_apb.u_regs.read_data[1]", "D", "read_data_1_next"),
] + [(f"u_apb.u_counters.event_held[{index}]", "D", f"event_{index}_next") for index in range(10)]
