// Drain unit against its mutant after the specified reset.
module proof_drain (
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cfg_restart,
  input  wire        drn_valid,
  input  wire [8:0]  drn_bin,
  input  wire        bank,
  input  wire        swap,
  input  wire [63:0] stored0,
  input  wire [63:0] stored1
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  wire        flush [2];
  wire        run [2];
  wire        idle_clean [2];
  wire [1:0]  drain [2];
  wire [8:0]  drain_bin [2];
  wire [1:0]  zero [2];
  wire [8:0]  zero_bin [2];
  wire        drn_rvalid [2];
  wire [63:0] drn_rdata [2];

  fld_drain original (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .cfg_restart (cfg_restart), .drn_valid (drn_valid),
    .drn_bin (drn_bin), .bank (bank), .swap (swap), .stored0 (stored0), .stored1 (stored1),
    .flush (flush[0]), .run (run[0]), .idle_clean (idle_clean[0]), .drain (drain[0]), .drain_bin (drain_bin[0]),
    .zero (zero[0]), .zero_bin (zero_bin[0]), .drn_rvalid (drn_rvalid[0]), .drn_rdata (drn_rdata[0])
  );

  fld_drain_mutant mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .cfg_restart (cfg_restart), .drn_valid (drn_valid),
    .drn_bin (drn_bin), .bank (bank), .swap (swap), .stored0 (stored0), .stored1 (stored1),
    .flush (flush[1]), .run (run[1]), .idle_clean (idle_clean[1]), .drain (drain[1]), .drain_bin (drain_bin[1]),
    .zero (zero[1]), .zero_bin (zero_bin[1]), .drn_rvalid (drn_rvalid[1]), .drn_rdata (drn_rdata[1])
  );

  // COMPARE
  // Both banks are written during a clear and during no other cycle, so zero == 2'b11 marks the clear.
  wire clearing = zero[0] == 2'b11;

  always @* begin
    if (up) begin
      assert (flush[1] == flush[0]);
      assert (run[1] == run[0]);
      assert (idle_clean[1] == idle_clean[0]);
      assert (drain[1] == drain[0]);
      assert (drain_bin[1] == drain_bin[0]);
      assert (zero[1] == zero[0]);
      assert (drn_rvalid[1] == drn_rvalid[0]);
      if (drn_rvalid[0]) assert (drn_rdata[1] == drn_rdata[0]);
`ifdef CLEAR_ORDER
      // The mutant clears bin b where the original clears f(b), f flipping bit 8 of even bins.
      if (clearing) assert (zero_bin[1] == (zero_bin[0][0] ? zero_bin[0] : zero_bin[0] ^ 9'h100));
      else assert (zero_bin[1] == zero_bin[0]);
`else
      assert (zero_bin[1] == zero_bin[0]);
`endif
    end
  end

endmodule
