// A patched netlist with one new register, for eco/register_names.py (make eco-selftest).
module dsc_culler(clk_apb, scan_en, scan_in, write_data);
  input clk_apb;
  input scan_en;
  input scan_in;
  input write_data;
  wire eco_freeze_next;
  wire eco_freeze_n;
  NOR2xp33_ASAP7_75t_L eco_cell_freeze_load (.A(write_data), .B(eco_freeze_n), .Y(eco_freeze_next));
  DFFHQNx1_ASAP7_75t_L \u_regs.freeze$_DFF_P_  (.D(eco_freeze_next), .QN(eco_freeze_n), .CLK(clk_apb));
endmodule
