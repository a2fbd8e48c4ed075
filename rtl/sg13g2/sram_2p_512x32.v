// Profile memory of 512 words of 32 bits, written on port A and read on port B.
module sram_2p_512x32 (
  input  wire        clk,
  input  wire        rst_n,         // synchronized reset, checks only
  input  wire        scan_mode,
  input  wire        wr_en,
  input  wire [8:0]  wr_addr,
  input  wire [31:0] wr_data,
  input  wire        rd_en,
  input  wire [8:0]  rd_addr,
  output wire [31:0] rd_data
);

  wire wr_active;
  wire rd_active;

  reg reset_seen = 1'b0;

  assign wr_active = wr_en & ~scan_mode;
  assign rd_active = rd_en & ~scan_mode;

  // The macro has no conflict handling: a word written on A and read on B
  // at one edge reads undefined data, so the loop must never issue it. The
  // case equality keeps unknown inputs before reset from failing the check.
  // The check starts at the edge after one that saw the reset low and then
  // stays on, because before that the ports follow a power-up state that no
  // reset has cleared. The flag's initial value is for simulation, and
  // synthesis drops it with the assertion.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (!(wr_active === 1'b1 && rd_active === 1'b1 && wr_addr === rd_addr));
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_active),
    .A_WEN       (wr_active),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_active),
    .B_WEN       (1'b0),
    .B_REN       (rd_active),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
