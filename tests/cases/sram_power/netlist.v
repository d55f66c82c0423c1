// -----------------------------------------------------------------------------
// netlist.v    Two SRAM instances for the SRAM power cases
// -----------------------------------------------------------------------------

module banyoles_twc (core_clk);
  input core_clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.u_coef.u_macro  (.A_CLK(core_clk), .A_BIST_CLK(core_clk));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_param.u_macro  (.A_CLK(core_clk), .A_BIST_CLK(core_clk));
endmodule
