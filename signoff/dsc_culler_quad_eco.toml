include = "signoff/dsc_culler_quad.limits.toml"
design = "build/eco/dsc_culler_quad_eco.json"
patience = 3

[files]
synth = "build/eco/synth/lanes4/dsc_culler.v"
def = "build/dsc_culler_quad_eco/flow/10_final.def"
gds = "build/dsc_culler_quad_eco/flow/final.gds"

# A metal-only change of the base's routed layout. The change is routed on M2 to M4,
# and the few long nets whose pins it changes lose their old wires up to M7, so the
# layers above M7 are held.
[frozen]
start = "build/dsc_culler_quad/flow/10_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[power]
# the parent's supply bumps at a 50 um pitch, each rail at the lattice phase worst for it:
# VDD from tclsh scripts/bump_points.tcl build/dsc_culler_quad/flow/10_final.def 37 27
# VSS from tclsh scripts/bump_points.tcl build/dsc_culler_quad/flow/10_final.def 12 0.5
sources.VDD = [
  ["M9", 49.080, 27.480],
  ["M9", 97.680, 27.480],
  ["M9", 146.280, 27.480],
  ["M9", 200.280, 27.480],
  ["M9", 49.080, 76.080],
  ["M9", 97.680, 76.080],
  ["M9", 146.280, 76.080],
  ["M9", 200.280, 76.080],
]
sources.VSS = [
  ["M9", 46.380, 24.780],
  ["M9", 100.380, 24.780],
  ["M9", 148.980, 24.780],
  ["M9", 197.580, 24.780],
  ["M9", 46.380, 73.380],
  ["M9", 100.380, 73.380],
  ["M9", 148.980, 73.380],
  ["M9", 197.580, 73.380],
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
from = ["spare_g50_flop_0"]
to = ["spare_g06_flop_0"]
modes = ["func"]
reason = "the spare flops of revision 2's transfer: the ninth data bit (CONTROL[1]) is held like the other eight from before the request rises until the acknowledge returns, and the core's copy loads it only on the synchronized request"

# hand-off views, committed and rebuilt from the layout by make views
[[rebuilt]]
committed = "views/dsc_culler_quad_rev2.lef"
built = "build/dsc_culler_quad_eco/views/dsc_culler_quad_rev2.lef"

[[rebuilt]]
committed = "views/dsc_culler_quad_rev2_*.lib"
built = "build/dsc_culler_quad_eco/views/dsc_culler_quad_rev2_*.lib"

# power at SS on the workload, 10% under release 1.2's 53.02 mW
[[goal]]
figure = "power_mw"
max = 47.7
