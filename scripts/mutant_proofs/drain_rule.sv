// Drain rule of partition 0 after the specified reset, on the top's run control, framer, merger and port
// registers with the whole partition behind them.
module proof_drain_rule (
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         run,
  input  wire         start,
  input  wire         avg_request,
  input  wire [31:0]  avg_count,
  input  wire [3:0]   weight,
  input  wire         prof_ready,
  input  wire [2:0]   other_ready,
  input  wire [2:0]   other_swap,
  input  wire [2:0]   other_rvalid,
  input  wire [191:0] other_rdata,
  input  wire         smp_valid,
  input  wire [31:0]  smp_data,
  input  wire [4:0]   smp_chan,
  input  wire         smp_last,
  input  wire         seed_valid,
  input  wire [31:0]  seed_phase,
  input  wire [31:0]  seed_dphi,
  input  wire [3:0]   seed_shift,
  input  wire         seed_mark,
  input  wire         cfg_valid,
  input  wire [4:0]   cfg_chan,
  input  wire [39:0]  cfg_data,
  input  wire [127:0] fresh
);

  // Only the reset rule of the interface specification, section Resets, constrains the inputs.
  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;
  wire core_rst_n;

  rst_sync u_rst_core (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (core_rst_n));

  // RUN CONTROL AND FRAMER
  wire hold;
  wire restart;
  wire launch;
  wire clear_busy;
  wire ready;
  wire framer_idle;
  wire rot_ready;
  wire drain_start;
  wire drain_done;
  wire room;
  wire bin_issue;
  wire [8:0] bin_addr;
  wire beat_valid;
  wire [63:0] beat_data;
  wire beat_last;
  wire avg_read;
  wire [8:0] avg_addr;
  wire avg_valid;
  wire [127:0] avg_data;

  qf_control u_control (
    .clk (clk), .rst_n (core_rst_n), .run (run), .start (start), .part_ready ({other_ready, ready}),
    .framer_idle (framer_idle), .clear_busy (clear_busy), .hold (hold), .restart (restart), .launch (launch),
    .init_done (), .running ()
  );

  qf_framer u_framer (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .hold (hold), .launch (launch), .start (start),
    .avg_request (avg_request), .avg_count (avg_count), .rot_ready (rot_ready), .drain_start (drain_start),
    .drain_done (drain_done), .room (room), .bin_issue (bin_issue), .beat_valid (beat_valid),
    .beat_data (beat_data), .beat_last (beat_last), .avg_read (avg_read), .avg_addr (avg_addr),
    .avg_valid (avg_valid), .avg_data (avg_data), .idle (framer_idle), .avg_pending (), .avg_sending (),
    .prof_valid (), .prof_ready (prof_ready), .prof_data (), .prof_first (), .prof_last ()
  );

  // MERGER
  // The other partitions are left free, so a drain may also stall on their returned bins.
  wire port_swap;
  wire port_rvalid;
  wire [63:0] port_rdata;

  qf_merger u_merger (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .launch (launch),
    .restart (restart), .clear_busy (clear_busy), .swap ({other_swap, port_swap}), .rot_ready (rot_ready),
    .drain_start (drain_start), .weight (weight), .draining (), .drain_done (drain_done), .room (room),
    .bin_issue (bin_issue), .bin_addr (bin_addr), .rvalid ({other_rvalid, port_rvalid}),
    .rdata ({other_rdata, port_rdata}),
    .beat_valid (beat_valid), .beat_data (beat_data), .beat_last (beat_last), .avg_read (avg_read),
    .avg_addr (avg_addr), .avg_valid (avg_valid), .avg_data (avg_data)
  );

  // PARTITION 0 AND ITS PORT REGISTERS
  // Seed entries come from free inputs in place of the predictor.
  wire        part_seed_valid;
  wire [31:0] part_seed_phase;
  wire [31:0] part_seed_dphi;
  wire [3:0]  part_seed_shift;
  wire        part_seed_mark;
  wire        part_cfg_valid;
  wire [4:0]  part_cfg_chan;
  wire [39:0] part_cfg_data;
  wire        part_cfg_restart;
  wire        drn_valid;
  wire [8:0]  drn_bin;
  wire        drn_rvalid;
  wire [63:0] drn_rdata;
  wire        sts_ready;
  wire        sts_pop;
  wire        sts_swap;
  wire        sts_drop;
  wire        sts_stall;

  qf_part_port u_port (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .seed_valid_in (seed_valid), .seed_phase_in (seed_phase),
    .seed_dphi_in (seed_dphi), .seed_shift_in (seed_shift), .seed_mark_in (seed_mark), .cfg_valid_in (cfg_valid),
    .cfg_chan_in (cfg_chan), .cfg_data_in (cfg_data), .cfg_restart_in (restart), .drn_valid_in (bin_issue),
    .drn_bin_in (bin_addr), .seed_valid (part_seed_valid), .seed_phase (part_seed_phase),
    .seed_dphi (part_seed_dphi), .seed_shift (part_seed_shift), .seed_mark (part_seed_mark),
    .cfg_valid (part_cfg_valid), .cfg_chan (part_cfg_chan), .cfg_data (part_cfg_data),
    .cfg_restart (part_cfg_restart), .drn_valid (drn_valid), .drn_bin (drn_bin), .drn_rvalid (drn_rvalid),
    .drn_rdata (drn_rdata), .sts_ready (sts_ready), .sts_pop (sts_pop), .sts_swap (sts_swap),
    .sts_drop (sts_drop), .sts_stall (sts_stall), .rvalid (port_rvalid), .rdata (port_rdata), .ready (ready),
    .pop (), .swap (port_swap), .drop (), .stall ()
  );

  fld_part u_part (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (4'd0), .scan_out (),
    .smp_valid (smp_valid), .smp_ready (), .smp_data (smp_data), .smp_chan (smp_chan), .smp_last (smp_last),
    .seed_valid (part_seed_valid), .seed_phase (part_seed_phase), .seed_dphi (part_seed_dphi),
    .seed_shift (part_seed_shift), .seed_mark (part_seed_mark), .cfg_valid (part_cfg_valid),
    .cfg_chan (part_cfg_chan), .cfg_data (part_cfg_data), .cfg_restart (part_cfg_restart),
    .drn_valid (drn_valid), .drn_bin (drn_bin), .drn_rvalid (drn_rvalid), .drn_rdata (drn_rdata),
    .sts_ready (sts_ready), .sts_pop (sts_pop), .sts_swap (sts_swap), .sts_drop (sts_drop),
    .sts_stall (sts_stall)
  );

  // free read data of the profile macros
  wire [31:0] \u_part.u_bank0.u_macro0.u_macro.FRESH ;
  assign \u_part.u_bank0.u_macro0.u_macro.FRESH  = fresh[31:0];
  wire [31:0] \u_part.u_bank0.u_macro1.u_macro.FRESH ;
  assign \u_part.u_bank0.u_macro1.u_macro.FRESH  = fresh[63:32];
  wire [31:0] \u_part.u_bank1.u_macro0.u_macro.FRESH ;
  assign \u_part.u_bank1.u_macro0.u_macro.FRESH  = fresh[95:64];
  wire [31:0] \u_part.u_bank1.u_macro1.u_macro.FRESH ;
  assign \u_part.u_bank1.u_macro1.u_macro.FRESH  = fresh[127:96];

  // DRAIN RULE
  // The relations that the bank harness assumes, on the swap that the front end hands to the drain unit and the
  // request at the partition pin, and its model of the bank select.
  wire \u_part.reset_n ;
  wire \u_part.flush ;
  wire \u_part.swap ;
  wire \u_part.bank ;
  wire \u_part.idle_clean ;
  reg [1:0] requested;
  reg bank;

  always @(posedge clk) requested <= {requested[0], drn_valid};

  always @(posedge clk or negedge \u_part.reset_n ) begin
    if (!\u_part.reset_n ) bank <= 1'b0;
    else if (\u_part.swap  && !\u_part.flush ) bank <= ~bank;
  end

  always @* begin
    if (\u_part.swap ) assert (requested == 2'b00);
    if (\u_part.swap ) assert (\u_part.idle_clean );
    assert (\u_part.bank  == bank);
  end

  // INVARIANTS
  // They make the induction close and are left out of the control run.
`ifndef CONTROL
  wire [1:0] \u_control.state , \u_framer.state ;
  wire \u_merger.draining ;
  wire [9:0] \u_merger.issued ;
  wire [8:0] \u_merger.stage , \u_merger.written ;
  wire [3:0] \u_merger.swapped ;
  wire \u_part.u_drain.request , \u_part.u_drain.pending , \u_part.u_drain.returning , \u_part.u_drain.cleared ;
  wire \u_part.u_front.out_swap ;
  wire [1:0] \u_part.u_valid_delay.stage[0] , \u_part.u_valid_delay.stage[1] , \u_part.u_valid_delay.stage[2] ;
  wire [1:0] \u_part.u_valid_delay.stage[3] ;
  wire \u_part.u_accum.swap0 , \u_part.u_accum.swap1 , \u_part.u_accum.swap2 ;

  // bins in flight from the issue to the average update, and swaps in flight to the merger
  wire [14:0] flight = {\u_merger.stage , port_rvalid, drn_rvalid, \u_part.u_drain.returning , \u_part.u_drain.pending ,
                        \u_part.u_drain.request , drn_valid};
  wire [9:0] swaps = {port_swap, sts_swap, \u_part.u_accum.swap2 , \u_part.u_accum.swap1 , \u_part.u_accum.swap0 ,
                      \u_part.u_valid_delay.stage[3] [0], \u_part.u_valid_delay.stage[2] [0],
                      \u_part.u_valid_delay.stage[1] [0], \u_part.u_valid_delay.stage[0] [0],
                      \u_part.u_front.out_swap };
  wire [9:0] flight_count = flight[0] + flight[1] + flight[2] + flight[3] + flight[4] + flight[5] + flight[6]
                          + flight[7] + flight[8] + flight[9] + flight[10] + flight[11] + flight[12] + flight[13]
                          + flight[14];
  wire requesting = \u_merger.draining  && !\u_merger.issued [9];
  wire outstanding = requesting || drn_valid || \u_part.u_drain.request  || \u_part.u_drain.pending ;

  always @* begin
    // drain bookkeeping
    assert ((\u_framer.state  == 2'd1) == \u_merger.draining );
    if (!\u_merger.draining ) assert (flight == 15'd0);
    assert (\u_merger.issued  <= 10'd512);
    if (\u_merger.draining ) assert (\u_merger.issued  >= {1'b0, \u_merger.written } + flight_count);

    // swaps against drains
    if (outstanding) assert (!\u_part.idle_clean );
    if (outstanding || \u_part.u_drain.cleared ) assert (!\u_merger.swapped [0] && swaps == 10'd0);
    if (\u_part.idle_clean ) assert (swaps[8:0] == 9'd0);
    if (\u_part.idle_clean  && \u_merger.swapped [0]) assert (\u_control.state  == 2'd0);
    if (\u_merger.swapped [0] && \u_control.state  != 2'd0) assert (swaps == 10'd0);
    assert ((swaps & (swaps - 10'd1)) == 10'd0);
  end
`endif

endmodule
