// Profile bank against its mutant after the specified reset, driven by the partition's accumulate loop and
// drain unit as in the partition.
module proof_bank (
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_bank,
  input  wire        in_swap,
  input  wire [8:0]  in_bin,
  input  wire [31:0] in_values,
  input  wire        cfg_restart,
  input  wire        drn_valid,
  input  wire [8:0]  drn_bin,
  input  wire        swap,
  input  wire [63:0] stored1,
  input  wire [31:0] fresh0,
  input  wire [31:0] fresh1
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;
  wire reset_n;

  rst_sync u_rst_sync (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (reset_n));

  // The front end flips the bank at a swap, and swaps only once the idle bank is clean.
  reg bank;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) bank <= 1'b0;
    else if (swap && !flush[0]) bank <= ~bank;
  end

  always @* if (swap) assume (idle_clean[0]);

  // No swap comes in the two cycles after a drain request, in which the drain unit reads the bin and writes zero
  // to it. The merger requests a rotation's bins only after the swap that idled the bank, and the next swap
  // waits four cycles after the request of bin 511 for the clean bank.
  reg [1:0] requested;

  always @(posedge clk) requested <= {requested[0], drn_valid};

  always @* if (swap) assume (requested == 2'b00);

  // accumulate loop, shared
  wire        flush [2];
  wire [1:0]  read;
  wire [8:0]  read_bin;
  wire [1:0]  capture;
  wire [1:0]  load;
  wire [8:0]  load_bin;
  wire [3:0]  load_select;
  wire [31:0] load_values;

  fld_accum u_accum (
    .clk (clk), .rst_n (reset_n), .flush (flush[0]), .in_valid (in_valid), .in_bank (in_bank), .in_swap (in_swap),
    .in_bin (in_bin), .in_values (in_values), .read (read), .read_bin (read_bin), .capture (capture), .load (load),
    .load_bin (load_bin), .load_select (load_select), .load_values (load_values), .sts_swap ()
  );

  // drain unit and bank 0, original and mutant
  wire        run [2];
  wire        idle_clean [2];
  wire [1:0]  drain [2];
  wire [8:0]  drain_bin [2];
  wire [1:0]  zero [2];
  wire [8:0]  zero_bin [2];
  wire        drn_rvalid [2];
  wire [63:0] drn_rdata [2];
  wire [63:0] stored0 [2];

  fld_drain u_drain_original (
    .clk (clk), .rst_n (reset_n), .scan_en (scan_en), .cfg_restart (cfg_restart), .drn_valid (drn_valid),
    .drn_bin (drn_bin), .bank (bank), .swap (swap), .stored0 (stored0[0]), .stored1 (stored1), .flush (flush[0]),
    .run (run[0]), .idle_clean (idle_clean[0]), .drain (drain[0]), .drain_bin (drain_bin[0]), .zero (zero[0]),
    .zero_bin (zero_bin[0]), .drn_rvalid (drn_rvalid[0]), .drn_rdata (drn_rdata[0])
  );

  fld_drain u_drain_mutant (
    .clk (clk), .rst_n (reset_n), .scan_en (scan_en), .cfg_restart (cfg_restart), .drn_valid (drn_valid),
    .drn_bin (drn_bin), .bank (bank), .swap (swap), .stored0 (stored0[1]), .stored1 (stored1), .flush (flush[1]),
    .run (run[1]), .idle_clean (idle_clean[1]), .drain (drain[1]), .drain_bin (drain_bin[1]), .zero (zero[1]),
    .zero_bin (zero_bin[1]), .drn_rvalid (drn_rvalid[1]), .drn_rdata (drn_rdata[1])
  );

  fld_bank u_bank_original (
    .clk (clk), .rst_n (reset_n), .scan_en (scan_en), .scan_mode (scan_mode), .read (read[0]), .read_bin (read_bin),
    .drain (drain[0][0]), .drain_bin (drain_bin[0]), .capture (capture[0]), .load (load[0]), .load_bin (load_bin),
    .load_select (load_select), .load_values (load_values), .zero (zero[0][0]), .zero_bin (zero_bin[0]),
    .stored (stored0[0])
  );

  fld_bank_mutant u_bank_mutant (
    .clk (clk), .rst_n (reset_n), .scan_en (scan_en), .scan_mode (scan_mode), .read (read[0]), .read_bin (read_bin),
    .drain (drain[1][0]), .drain_bin (drain_bin[1]), .capture (capture[0]), .load (load[0]), .load_bin (load_bin),
    .load_select (load_select), .load_values (load_values), .zero (zero[1][0]), .zero_bin (zero_bin[1]),
    .stored (stored0[1])
  );

  // Both copies read the same data from their macros. A read loads any value, which the register holds until the
  // next read; the reads of both copies are compared below.
  // read enables of the original, declared with the compared pins below
  reg [31:0] read_data0;
  reg [31:0] read_data1;

  always @(posedge clk) begin
    if (\u_bank_original.u_macro0.u_macro.B_MEN ) read_data0 <= fresh0;
    if (\u_bank_original.u_macro1.u_macro.B_MEN ) read_data1 <= fresh1;
  end
  wire [31:0] \u_bank_original.u_macro0.u_macro.FRESH ;
  assign \u_bank_original.u_macro0.u_macro.FRESH  = read_data0;
  wire [31:0] \u_bank_original.u_macro1.u_macro.FRESH ;
  assign \u_bank_original.u_macro1.u_macro.FRESH  = read_data1;
  wire [31:0] \u_bank_mutant.u_macro0.u_macro.FRESH ;
  assign \u_bank_mutant.u_macro0.u_macro.FRESH  = read_data0;
  wire [31:0] \u_bank_mutant.u_macro1.u_macro.FRESH ;
  assign \u_bank_mutant.u_macro1.u_macro.FRESH  = read_data1;

  // COMPARE
  // The macro pins, and the drained word whenever drn_rvalid is high.
  wire \u_bank_original.u_macro0.u_macro.A_MEN , \u_bank_original.u_macro0.u_macro.B_MEN ;
  wire [8:0] \u_bank_original.u_macro0.u_macro.A_ADDR , \u_bank_original.u_macro0.u_macro.B_ADDR ;
  wire [31:0] \u_bank_original.u_macro0.u_macro.A_DIN ;
  wire \u_bank_original.u_macro1.u_macro.A_MEN , \u_bank_original.u_macro1.u_macro.B_MEN ;
  wire [8:0] \u_bank_original.u_macro1.u_macro.A_ADDR , \u_bank_original.u_macro1.u_macro.B_ADDR ;
  wire [31:0] \u_bank_original.u_macro1.u_macro.A_DIN ;
  wire \u_bank_mutant.u_macro0.u_macro.A_MEN , \u_bank_mutant.u_macro0.u_macro.B_MEN ;
  wire [8:0] \u_bank_mutant.u_macro0.u_macro.A_ADDR , \u_bank_mutant.u_macro0.u_macro.B_ADDR ;
  wire [31:0] \u_bank_mutant.u_macro0.u_macro.A_DIN ;
  wire \u_bank_mutant.u_macro1.u_macro.A_MEN , \u_bank_mutant.u_macro1.u_macro.B_MEN ;
  wire [8:0] \u_bank_mutant.u_macro1.u_macro.A_ADDR , \u_bank_mutant.u_macro1.u_macro.B_ADDR ;
  wire [31:0] \u_bank_mutant.u_macro1.u_macro.A_DIN ;

  always @* begin
    if (up) begin
      assert (drn_rvalid[1] == drn_rvalid[0]);
      if (drn_rvalid[0]) assert (drn_rdata[1] == drn_rdata[0]);
      assert (\u_bank_mutant.u_macro0.u_macro.A_MEN  == \u_bank_original.u_macro0.u_macro.A_MEN );
      if (\u_bank_original.u_macro0.u_macro.A_MEN ) assert (\u_bank_mutant.u_macro0.u_macro.A_ADDR  == \u_bank_original.u_macro0.u_macro.A_ADDR  && \u_bank_mutant.u_macro0.u_macro.A_DIN  == \u_bank_original.u_macro0.u_macro.A_DIN );
      assert (\u_bank_mutant.u_macro0.u_macro.B_MEN  == \u_bank_original.u_macro0.u_macro.B_MEN );
      if (\u_bank_original.u_macro0.u_macro.B_MEN ) assert (\u_bank_mutant.u_macro0.u_macro.B_ADDR  == \u_bank_original.u_macro0.u_macro.B_ADDR );
      assert (\u_bank_mutant.u_macro1.u_macro.A_MEN  == \u_bank_original.u_macro1.u_macro.A_MEN );
      if (\u_bank_original.u_macro1.u_macro.A_MEN ) assert (\u_bank_mutant.u_macro1.u_macro.A_ADDR  == \u_bank_original.u_macro1.u_macro.A_ADDR  && \u_bank_mutant.u_macro1.u_macro.A_DIN  == \u_bank_original.u_macro1.u_macro.A_DIN );
      assert (\u_bank_mutant.u_macro1.u_macro.B_MEN  == \u_bank_original.u_macro1.u_macro.B_MEN );
      if (\u_bank_original.u_macro1.u_macro.B_MEN ) assert (\u_bank_mutant.u_macro1.u_macro.B_ADDR  == \u_bank_original.u_macro1.u_macro.B_ADDR );
    end
  end

  // The two drain units see the same inputs and agree once the reset has acted.
`ifndef CONTROL
  wire \u_drain_original.request , \u_drain_mutant.request ;
  wire \u_drain_original.pending , \u_drain_mutant.pending ;
  wire \u_drain_original.returning , \u_drain_mutant.returning ;
  wire \u_drain_original.cleared , \u_drain_mutant.cleared ;
  wire \u_drain_original.clearing , \u_drain_mutant.clearing ;
  wire [8:0] \u_drain_original.clear_bin , \u_drain_mutant.clear_bin ;
  wire \u_drain_original.clear_end , \u_drain_mutant.clear_end ;
  wire [8:0] \u_drain_original.request_bin , \u_drain_mutant.request_bin ;
  wire [8:0] \u_drain_original.pending_bin , \u_drain_mutant.pending_bin ;
  wire \u_bank_original.write , \u_bank_mutant.write ;
  wire [15:0] \u_bank_original.u_lane_i.sum , \u_bank_mutant.u_lane_i.sum ;
  wire [15:0] \u_bank_original.u_lane_q.sum , \u_bank_mutant.u_lane_q.sum ;
  wire [15:0] \u_bank_original.u_lane_u.sum , \u_bank_mutant.u_lane_u.sum ;
  wire [15:0] \u_bank_original.u_lane_v.sum , \u_bank_mutant.u_lane_v.sum ;
  wire [8:0] \u_bank_original.write_bin , \u_bank_mutant.write_bin ;

  always @* begin
    if (up) begin
      assert (\u_drain_mutant.request  == \u_drain_original.request );
      assert (\u_drain_mutant.pending  == \u_drain_original.pending );
      assert (\u_drain_mutant.returning  == \u_drain_original.returning );
      assert (\u_drain_mutant.cleared  == \u_drain_original.cleared );
      assert (\u_drain_mutant.clearing  == \u_drain_original.clearing );
      assert (\u_drain_mutant.clear_bin  == \u_drain_original.clear_bin );
      assert (\u_drain_mutant.clear_end  == \u_drain_original.clear_end );
      assert (\u_drain_mutant.request_bin  == \u_drain_original.request_bin );
      assert (\u_drain_mutant.pending_bin  == \u_drain_original.pending_bin );
      assert (flush[1] == flush[0] && run[1] == run[0] && idle_clean[1] == idle_clean[0]);
      assert (\u_bank_mutant.write  == \u_bank_original.write );
      assert (\u_bank_mutant.u_lane_i.sum  == \u_bank_original.u_lane_i.sum );
      assert (\u_bank_mutant.u_lane_q.sum  == \u_bank_original.u_lane_q.sum );
      assert (\u_bank_mutant.u_lane_u.sum  == \u_bank_original.u_lane_u.sum );
      assert (\u_bank_mutant.u_lane_v.sum  == \u_bank_original.u_lane_v.sum );
      if (\u_bank_original.write ) assert (\u_bank_mutant.write_bin  == \u_bank_original.write_bin );
    end
  end
`endif

endmodule
