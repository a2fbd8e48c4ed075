// Merger against its mutant after the specified reset, behind the top's core reset synchronizer.
module proof_merger (
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         launch,
  input  wire         restart,
  input  wire [3:0]   swap,
  input  wire         drain_start,
  input  wire [3:0]   weight,
  input  wire         room,
  input  wire [3:0]   rvalid,
  input  wire [255:0] rdata,
  input  wire         avg_read,
  input  wire [8:0]   avg_addr
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;
  wire core_rst_n;

  rst_sync u_rst_core (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (core_rst_n));

  wire       clear_busy [2];
  wire       rot_ready [2];
  wire       draining [2];
  wire       drain_done [2];
  wire       bin_issue [2];
  wire [8:0] bin_addr [2];
  wire       beat_valid [2];
  wire       beat_last [2];
  wire       avg_valid [2];

  qf_merger original (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .launch (launch),
    .restart (restart), .clear_busy (clear_busy[0]), .swap (swap), .rot_ready (rot_ready[0]),
    .drain_start (drain_start), .weight (weight), .draining (draining[0]), .drain_done (drain_done[0]),
    .room (room), .bin_issue (bin_issue[0]), .bin_addr (bin_addr[0]), .rvalid (rvalid), .rdata (rdata),
    .beat_valid (beat_valid[0]), .beat_data (), .beat_last (beat_last[0]), .avg_read (avg_read),
    .avg_addr (avg_addr), .avg_valid (avg_valid[0]), .avg_data ()
  );

  qf_merger_mutant mutant (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .launch (launch),
    .restart (restart), .clear_busy (clear_busy[1]), .swap (swap), .rot_ready (rot_ready[1]),
    .drain_start (drain_start), .weight (weight), .draining (draining[1]), .drain_done (drain_done[1]),
    .room (room), .bin_issue (bin_issue[1]), .bin_addr (bin_addr[1]), .rvalid (rvalid), .rdata (rdata),
    .beat_valid (beat_valid[1]), .beat_data (), .beat_last (beat_last[1]), .avg_read (avg_read),
    .avg_addr (avg_addr), .avg_valid (avg_valid[1]), .avg_data ()
  );

  // COMPARE
  // Every reader of avg_valid (the framer) is reset by core_rst_n, so it is compared while that reset is high.
  always @* begin
    if (up) begin
      assert (clear_busy[1] == clear_busy[0]);
      assert (rot_ready[1] == rot_ready[0]);
      assert (draining[1] == draining[0]);
      assert (drain_done[1] == drain_done[0]);
      assert (bin_issue[1] == bin_issue[0]);
      assert (bin_addr[1] == bin_addr[0]);
      assert (beat_valid[1] == beat_valid[0]);
      assert (beat_last[1] == beat_last[0]);
      if (core_rst_n) assert (avg_valid[1] == avg_valid[0]);
    end
  end

  // Registers with a reset agree once it has acted, which makes the comparison inductive.
  wire [3:0] \original.swapped , \mutant.swapped ;
  wire [1:0] \original.slot , \mutant.slot ;
  wire [9:0] \original.issued , \mutant.issued ;
  wire \original.first , \mutant.first ;
  wire [3:0] \original.drain_weight , \mutant.drain_weight ;
  wire \original.beat_busy , \mutant.beat_busy ;
  wire [1:0] \original.beat_index , \mutant.beat_index ;
  wire [8:0] \original.received , \mutant.received ;
  wire [8:0] \original.stage , \mutant.stage ;
  wire [8:0] \original.written , \mutant.written ;
  wire [8:0] \original.clear_addr , \mutant.clear_addr ;
  wire \original.mem_enable , \mutant.mem_enable ;
  wire \original.mem_write , \mutant.mem_write ;
  wire \original.read_done , \mutant.read_done ;

`ifndef CONTROL
  always @* begin
    if (up) begin
      assert (\mutant.swapped  == \original.swapped );
      assert (\mutant.slot  == \original.slot );
      assert (\mutant.issued  == \original.issued );
      assert (\mutant.first  == \original.first );
      assert (\mutant.drain_weight  == \original.drain_weight );
      assert (\mutant.beat_busy  == \original.beat_busy );
      assert (\mutant.beat_index  == \original.beat_index );
      assert (\mutant.received  == \original.received );
      assert (\mutant.stage  == \original.stage );
      assert (\mutant.written  == \original.written );
      assert (\mutant.clear_addr  == \original.clear_addr );
      assert (\mutant.mem_enable  == \original.mem_enable );
      assert (\mutant.mem_write  == \original.mem_write );
      assert (\mutant.read_done  == \original.read_done );
    end
  end
`endif

endmodule
