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

  wire        wr_active;
  wire        rd_active;
  wire [31:0] macro_data;

  reg        rd_pending;
  reg [31:0] rd_hold;
  reg        reset_seen = 1'b0;

  assign wr_active = wr_en & ~scan_mode;
  assign rd_active = rd_en & ~scan_mode;

  // The macro has no conflict handling: a word written on port 0 and read on
  // port 1 at one edge reads undefined data, so the loop must never issue it.
  // The check starts at the edge after one that saw the reset low and then
  // stays on, because before that the ports follow a power-up state that no
  // reset has cleared. The flag's initial value is for simulation, and
  // synthesis drops it with the assertion.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (!(wr_active && rd_active && wr_addr == rd_addr));
    end
  end

  // Both ports register their inputs on the rising edge and act on the
  // falling edge. Select and write enable are active low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_active),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_active),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // READ HOLD
  // The macro drives its read data only from the falling edge after the read
  // to the next rising edge. The word is kept here from that edge on, so the
  // port holds it until the next read as the SG13G2 macro does.
  always @(posedge clk) begin
    rd_pending <= rd_active;
    if (rd_pending) begin
      rd_hold <= macro_data;
    end
  end

  assign rd_data = rd_pending ? macro_data : rd_hold;

endmodule
