// Clock generator and three small trees with the merger's instance names, for the clock report's cases
module clock_case (clk_core, scan_clk, test_mode, rst_core_n, din, scan_out, dout);
  input clk_core, scan_clk, test_mode, rst_core_n, din;
  output scan_out, dout;

  wire clk_raw, test_n, core_root, trunk_0, trunk_1, trunk_ram, leaf_core, leaf_ram, leaf_gated;
  wire count_0_n, count_1_n, next_0, next_1, toggle_1, half_clk, qtr_clk, half_root, qtr_root;
  wire half_leaf, qtr_leaf, stage_0_n, stage_1_n, core_sync, tie_high, tie_low;
  wire c1_n, c2_n, c3_n, g1_n, g2_n, h1_n, h2_n, t1_n, t2_n, ref_n;
  wire [31:0] ram_out;

  // generator: entry buffer, divider at the pin, clock muxes
  BUFx16f_ASAP7_75t_R \u_clock_reset.clk_core_entry (.A(clk_core), .Y(clk_raw));
  INVx1_ASAP7_75t_R \u_clock_reset.test_inv (.A(test_mode), .Y(test_n));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_core_mux.u_cell (.A1(clk_raw), .A2(test_n), .B1(scan_clk), .B2(test_mode), .Y(core_root));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.count_q[0]$_SDFF_PN0_ (.CLK(clk_raw), .D(next_0), .QN(count_0_n));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.count_q[1]$_SDFF_PN0_ (.CLK(clk_raw), .D(next_1), .QN(count_1_n));
  AND2x2_ASAP7_75t_R \u_clock_reset.next_0 (.A(count_0_n), .B(core_sync), .Y(next_0));
  XOR2xp5_ASAP7_75t_R \u_clock_reset.toggle_1 (.A(count_1_n), .B(count_0_n), .Y(toggle_1));
  AND2x2_ASAP7_75t_R \u_clock_reset.next_1 (.A(toggle_1), .B(core_sync), .Y(next_1));
  INVx2_ASAP7_75t_R \u_clock_reset.half_inv (.A(count_0_n), .Y(half_clk));
  INVx2_ASAP7_75t_R \u_clock_reset.qtr_inv (.A(count_1_n), .Y(qtr_clk));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_half_mux.u_cell (.A1(half_clk), .A2(test_n), .B1(scan_clk), .B2(test_mode), .Y(half_root));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_qtr_mux.u_cell (.A1(qtr_clk), .A2(test_n), .B1(scan_clk), .B2(test_mode), .Y(qtr_root));

  // clk_core tree: root, one trunk level, two taps (one behind a repeater) and a clock gate copy
  BUFx12f_ASAP7_75t_R clktree_root (.A(core_root), .Y(trunk_0));
  BUFx12f_ASAP7_75t_R clktree_1_0 (.A(trunk_0), .Y(trunk_1));
  BUFx12f_ASAP7_75t_R clktree_tap_0 (.A(trunk_1), .Y(leaf_core));
  BUFx12f_ASAP7_75t_R clktree_ram_repeater (.A(trunk_1), .Y(trunk_ram));
  BUFx12f_ASAP7_75t_R clktree_tap_1 (.A(trunk_ram), .Y(leaf_ram));
  TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));
  TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
  ICGx4_ASAP7_75t_R \u_core.u_gate.u_cell (.CLK(trunk_1), .ENA(din), .SE(tie_low), .GCLK(leaf_gated));

  // core reset synchronizer, on the tree
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_core_sync.stage_q[0]$_DFF_PN0_ (.CLK(leaf_core), .D(rst_core_n), .QN(stage_0_n));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_core_sync.stage_q[1]$_DFF_PN0_ (.CLK(leaf_core), .D(stage_0_n), .QN(stage_1_n));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_core_sync.stage_q[2]$_DFF_PN0_ (.CLK(leaf_core), .D(stage_1_n), .QN(core_sync));

  // core registers, the gated pair far from the pin
  DFFHQNx1_ASAP7_75t_R \u_core.c1_q$_DFF_P_ (.CLK(leaf_core), .D(din), .QN(c1_n));
  DFFHQNx1_ASAP7_75t_R \u_core.c2_q$_DFF_P_ (.CLK(leaf_core), .D(h2_n), .QN(c2_n));
  DFFHQNx1_ASAP7_75t_R \u_core.c3_q$_DFF_P_ (.CLK(leaf_core), .D(t2_n), .QN(c3_n));
  DFFHQNx1_ASAP7_75t_R \u_core.g1_q$_DFF_P_ (.CLK(leaf_gated), .D(din), .QN(g1_n));
  DFFHQNx1_ASAP7_75t_R \u_core.g2_q$_DFF_P_ (.CLK(leaf_gated), .D(g1_n), .QN(g2_n));
  // The port reference register sits at the pin, well ahead of the divided clocks.
  DFFHQNx1_ASAP7_75t_R \u_core.ref_q$_DFF_P_ (.CLK(clk_raw), .D(din), .QN(ref_n));
  fakeram7_256x32 \u_core.u_ram.u_macro (.clk(leaf_ram), .ce_in(tie_high), .we_in(tie_low), .rd_out(ram_out));

  // clk_half and clk_qtr registers, with crossings both ways
  BUFx12f_ASAP7_75t_R clktree_half_tap (.A(half_root), .Y(half_leaf));
  BUFx12f_ASAP7_75t_R clktree_qtr_tap (.A(qtr_root), .Y(qtr_leaf));
  DFFHQNx1_ASAP7_75t_R \u_half.h1_q$_DFF_P_ (.CLK(half_leaf), .D(c1_n), .QN(h1_n));
  DFFHQNx1_ASAP7_75t_R \u_half.h2_q$_DFF_P_ (.CLK(half_leaf), .D(h1_n), .QN(h2_n));
  DFFHQNx1_ASAP7_75t_R \u_qtr.t1_q$_DFF_P_ (.CLK(qtr_leaf), .D(c1_n), .QN(t1_n));
  DFFHQNx1_ASAP7_75t_R \u_qtr.t2_q$_DFF_P_ (.CLK(qtr_leaf), .D(t1_n), .QN(t2_n));

  // ports
  BUFx2_ASAP7_75t_R out_scan (.A(t2_n), .Y(scan_out));
  BUFx2_ASAP7_75t_R out_data (.A(g2_n), .Y(dout));
endmodule
