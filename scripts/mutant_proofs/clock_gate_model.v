// Latch clock gate of the kit, as a model for the proofs.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg open;

  always @* begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
