// Average memory whose read data is left free, for proofs whose compared outputs do not depend on it.
module sram_1p_512x64 (
  input  wire        clk,
  input  wire        scan_mode,
  input  wire        en,
  input  wire        wr,
  input  wire [8:0]  addr,
  input  wire [63:0] wr_data,
  output wire [63:0] rd_data
);

  (* anyseq *) reg [63:0] free_data;

  assign rd_data = free_data;

endmodule
