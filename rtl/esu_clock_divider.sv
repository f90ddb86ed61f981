// ----------------------------------------------------------------------------
// esu_clock_divider.sv  Register clock at half the core clock
// ----------------------------------------------------------------------------

module esu_clock_divider (
  input  logic clk,
  input  logic core_reset_n,
  input  logic csr_reset_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic reg_clk,
  output logic reg_clk_phase
);

  logic toggle;
  logic gate_enable;

  // ------------------------------------------------------------ phase toggle
  // The toggle is cleared only while both resets are asserted, so that a
  // reset of one domain alone leaves reg_clk running. With both asserted
  // reg_clk stops, and the register-domain reset pipeline, clocked by
  // reg_clk, holds its asserted value. When the core reset ends the clock
  // restarts, and both pipeline stages still apply the register reset on the
  // first two reg_clk edges.
  always_ff @(posedge clk) begin
    if (!core_reset_n && !csr_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // ------------------------------------------------------------ gate
  // test_mode holds the gate open in scan shift, so every register shifts on
  // clk. The test enable follows scan_en like every other clock gate.
  assign gate_enable = toggle | test_mode;

  esu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  assign reg_clk_phase = toggle;

endmodule
