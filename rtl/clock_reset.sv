// Register clock divider, reset synchronizers and their test bypasses.
module clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic cfg_clk,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic core_in_reset
);

  logic core_sync_n;
  logic cfg_sync_n;
  logic divide_enable;

  // RESET SYNCHRONIZERS
  sync_stage u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  sync_stage u_cfg_sync (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_sync_n)
  );

  // test bypass
  assign core_rst_n = test_mode ? rst_core_n : core_sync_n;
  assign cfg_rst_n = test_mode ? rst_cfg_n : cfg_sync_n;

  assign core_in_reset = ~core_rst_n;

  // CLK_CFG DIVIDER
  // The enable flop is held synchronously and only under both resets, so a
  // reset of one domain alone never stops clk_cfg.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n && !cfg_rst_n)
      divide_enable <= 1'b0;
    else
      divide_enable <= ~divide_enable;
  end

  clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (divide_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

  assign cfg_clk = clk_cfg;

endmodule
