// Swap path of partition 0 against its mutant after the specified reset: the accumulate loop's sts_swap through
// the top's port register into the merger, with the run control that restarts and launches.
module proof_swap (
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        run,
  input  wire        start,
  input  wire        framer_idle,
  input  wire        drain_start,
  input  wire [2:0]  other_swap,
  input  wire        in_valid,
  input  wire        in_bank,
  input  wire        in_swap,
  input  wire [8:0]  in_bin,
  input  wire [31:0] in_values,
  input  wire        drn_valid,
  input  wire [8:0]  drn_bin,
  input  wire        bank,
  input  wire        swap,
  input  wire [63:0] stored
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;
  wire core_rst_n;
  wire part_rst_n;

  rst_sync u_rst_core (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (core_rst_n));
  rst_sync u_rst_part (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (part_rst_n));

  // run control, shared; every partition reports the ready flag of partition 0
  wire hold;
  wire restart;
  wire launch;
  wire clear_busy [2];
  wire ready [2];

  qf_control u_control (
    .clk (clk), .rst_n (core_rst_n), .run (run), .start (start), .part_ready ({4{ready[0]}}),
    .framer_idle (framer_idle), .clear_busy (clear_busy[0]), .hold (hold), .restart (restart), .launch (launch),
    .init_done (), .running ()
  );

  // A drain starts only with a rotation ready and no hold, as the framer starts it.
  wire rot_ready [2];

  always @* if (drain_start) assume (!hold && rot_ready[0]);

  // drain unit, shared
  wire       cfg_restart [2];
  wire       flush;
  wire       run_flag;

  fld_drain u_drain (
    .clk (clk), .rst_n (part_rst_n), .scan_en (scan_en), .cfg_restart (cfg_restart[0]), .drn_valid (drn_valid),
    .drn_bin (drn_bin), .bank (bank), .swap (swap), .stored0 (stored), .stored1 (stored), .flush (flush),
    .run (run_flag), .idle_clean (), .drain (), .drain_bin (), .zero (), .zero_bin (), .drn_rvalid (),
    .drn_rdata ()
  );

  // port registers and merger of each side
  wire       sts_swap [2];
  wire       port_swap [2];

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      qf_part_port u_port (
        .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .seed_valid_in (1'b0), .seed_phase_in (32'd0),
        .seed_dphi_in (32'd0), .seed_shift_in (4'd0), .seed_mark_in (1'b0), .cfg_valid_in (1'b0),
        .cfg_chan_in (5'd0), .cfg_data_in (40'd0), .cfg_restart_in (restart), .drn_valid_in (1'b0),
        .drn_bin_in (9'd0), .seed_valid (), .seed_phase (), .seed_dphi (), .seed_shift (), .seed_mark (),
        .cfg_valid (), .cfg_chan (), .cfg_data (), .cfg_restart (cfg_restart[side]), .drn_valid (), .drn_bin (),
        .drn_rvalid (1'b0), .drn_rdata (64'd0), .sts_ready (run_flag), .sts_pop (1'b0),
        .sts_swap (sts_swap[side]), .sts_drop (1'b0), .sts_stall (1'b0), .rvalid (), .rdata (),
        .ready (ready[side]), .pop (), .swap (port_swap[side]), .drop (), .stall ()
      );

      qf_merger u_merger (
        .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .scan_mode (scan_mode), .launch (launch),
        .restart (restart), .clear_busy (clear_busy[side]), .swap ({other_swap, port_swap[side]}),
        .rot_ready (rot_ready[side]), .drain_start (drain_start), .weight (4'd0), .draining (), .drain_done (),
        .room (1'b0), .bin_issue (), .bin_addr (), .rvalid (4'd0), .rdata (256'd0), .beat_valid (), .beat_data (),
        .beat_last (), .avg_read (1'b0), .avg_addr (9'd0), .avg_valid (), .avg_data ()
      );
    end
  endgenerate

  fld_accum u_accum_original (
    .clk (clk), .rst_n (part_rst_n), .flush (flush), .in_valid (in_valid), .in_bank (in_bank),
    .in_swap (in_swap), .in_bin (in_bin), .in_values (in_values), .read (), .read_bin (), .capture (), .load (),
    .load_bin (), .load_select (), .load_values (), .sts_swap (sts_swap[0])
  );

  fld_accum_mutant u_accum_mutant (
    .clk (clk), .rst_n (part_rst_n), .flush (flush), .in_valid (in_valid), .in_bank (in_bank),
    .in_swap (in_swap), .in_bin (in_bin), .in_values (in_values), .read (), .read_bin (), .capture (), .load (),
    .load_bin (), .load_select (), .load_values (), .sts_swap (sts_swap[1])
  );

  // COMPARE
  // The framer reads rot_ready only without a hold, and nothing else reads the swaps.
  always @* begin
    if (up && !hold) assert (rot_ready[1] == rot_ready[0]);
  end

  // An extra swap of the mutant is in flight only during the clear after a restart, which lasts 512 cycles.
  wire \u_accum_original.swap1 , \u_accum_mutant.swap1 ;
  wire \u_accum_original.swap2 , \u_accum_mutant.swap2 ;
  wire [1:0] \u_control.state ;
  wire [8:0] \g_side[0].u_merger.clear_addr ;
  wire [3:0] \g_side[0].u_merger.swapped , \g_side[1].u_merger.swapped ;

`ifndef CONTROL
  wire [8:0] \g_side[1].u_merger.clear_addr ;
  wire \g_side[0].u_port.cfg_restart , \g_side[1].u_port.cfg_restart ;
  wire \g_side[0].u_port.ready , \g_side[1].u_port.ready ;

  wire in_flight = \u_accum_original.swap1  != \u_accum_mutant.swap1  || \u_accum_original.swap2  != \u_accum_mutant.swap2
                 || sts_swap[1] != sts_swap[0] || port_swap[1] != port_swap[0];
  wire restarting = cfg_restart[0] || flush;

  always @* begin
    if (up && core_rst_n && part_rst_n) begin
      assert (\g_side[1].u_merger.clear_addr  == \g_side[0].u_merger.clear_addr  && clear_busy[1] == clear_busy[0]);
      assert (\g_side[1].u_port.cfg_restart  == \g_side[0].u_port.cfg_restart );
      assert (\g_side[1].u_port.ready  == \g_side[0].u_port.ready );
      if (in_flight || restarting)
        assert (\u_control.state  == 2'd0 && clear_busy[0] && \g_side[0].u_merger.clear_addr  < 9'd16);
      if (\g_side[0].u_merger.swapped  != \g_side[1].u_merger.swapped )
        assert (\u_control.state  == 2'd0);
    end
  end
`endif

endmodule
