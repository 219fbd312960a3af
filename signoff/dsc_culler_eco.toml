include = "signoff/dsc_culler.limits.toml"
design = "build/eco/dsc_culler_eco.json"
patience = 3

[files]
synth = "build/eco/synth/lanes2/dsc_culler.v"
def = "build/dsc_culler_eco/flow/10_final.def"
gds = "build/dsc_culler_eco/flow/final.gds"

# A metal-only change of the base's routed layout. The change is routed on M2 to M4,
# and the few long nets whose pins it changes lose their old wires up to M6, so the
# layers above M6 are held.
[frozen]
start = "build/flow/10_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[power]
# the parent's supply bumps at a 50 um pitch, each rail at the lattice phase worst for it:
# VDD from tclsh scripts/bump_points.tcl build/flow/10_final.def 29.5 21.5
# VSS from tclsh scripts/bump_points.tcl build/flow/10_final.def 4.5 47.75
sources.VDD = [
  ["M9", 32.880, 16.680],
  ["M9", 81.480, 16.680],
  ["M9", 135.480, 16.680],
  ["M9", 184.080, 16.680],
  ["M9", 32.880, 65.280],
  ["M9", 81.480, 65.280],
  ["M9", 135.480, 65.280],
  ["M9", 184.080, 65.280],
]
sources.VSS = [
  ["M9", 35.580, 19.380],
  ["M9", 84.180, 19.380],
  ["M9", 132.780, 19.380],
  ["M9", 181.380, 19.380],
  ["M9", 35.580, 67.980],
  ["M9", 84.180, 67.980],
  ["M9", 132.780, 67.980],
  ["M9", 181.380, 67.980],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "desc_info[4]", "desc_info[5]", "desc_info[6]", "desc_info[7]", "ray_data[248]", "ray_data[249]", "ray_data[250]", "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]", "ray_data[255]"]
reason = "byte-address bits of word registers and reserved fields of the ray and descriptor streams, which the specification ignores"

[[allow]]
what = "constant_output"
names = ["cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]"]
reason = "the specification fixes the spare bits of a candidate beat at zero"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_apb.u_core_reset.first_stage", "u_apb.u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset asserts at once and is released through two clk_core flops"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb.u_apb_reset.first_stage", "u_apb.u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset asserts at once and is released through two clk_apb flops"

[[crossing]]
scheme = "reset"
from = ["u_apb.u_core_reset.second_stage"]
modes = ["func"]
reason = "the synchronized core reset, copied into clk_apb by a two-flop synchronizer for the resend"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "reset assertion is asynchronous by design: the synchronizers clear at once, so the synchronous resets of the control registers and the port gates act in the same cycle; release is synchronized and the ports open one clk_core cycle after it, so no register sees the release asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config.acknowledge", "u_apb.u_counters.acknowledge", "u_apb.u_regs.config_request", "u_apb.u_regs.counter_request"]
modes = ["func"]
reason = "four-phase request and acknowledge of the configuration transfer and the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.config_data", "u_apb.u_regs.counter_index"]
modes = ["func"]
reason = "held by the APB side from before the request rises until the acknowledge returns, and read by clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_counters.value"]
modes = ["func"]
reason = "the snapshot is held from before the acknowledge rises until the request falls, and read by clk_apb only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["spare_g45_flop_0"]
to = ["spare_g05_flop_1"]
modes = ["func"]
reason = "the spare flops of revision 2's transfer: the ninth data bit (CONTROL[1]) is held like the other eight from before the request rises until the acknowledge returns, and the core's copy loads it only on the synchronized request"

# hand-off views, committed and rebuilt from the layout by make views
[[rebuilt]]
committed = "views/dsc_culler_rev2.lef"
built = "build/dsc_culler_eco/views/dsc_culler_rev2.lef"

[[rebuilt]]
committed = "views/dsc_culler_rev2_*.lib"
built = "build/dsc_culler_eco/views/dsc_culler_rev2_*.lib"

# power at SS on the workload, 10% under release 1.2's 47.06 mW
[[goal]]
figure = "power_mw"
max = 42.3
