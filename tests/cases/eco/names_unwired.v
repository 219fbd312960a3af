// The routed side of names_patched.v with the spare flop's D still tied, as if the
// ECO had not wired it: eco/register_names.py must stop (make eco-selftest).
module dsc_culler(clk_apb, scan_en, scan_in, write_data);
  input clk_apb;
  input scan_en;
  input scan_in;
  input write_data;
  wire eco_freeze_next;
  wire spare_g00_low;
  wire spare_g00_flop_0_scan;
  NOR2xp33_ASAP7_75t_L spare_g00_nor2_0 (.A(write_data), .B(spare_g00_flop_0_scan), .Y(eco_freeze_next));
  TIELOx1_ASAP7_75t_L spare_g00_tie (.L(spare_g00_low));
  SDFHx1_ASAP7_75t_L spare_g00_flop_0 (.CLK(clk_apb), .QN(spare_g00_flop_0_scan), .D(spare_g00_low), .SE(scan_en), .SI(scan_in));
endmodule
