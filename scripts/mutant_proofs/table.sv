// Channel-table path from the register file through the top's port registers into the partition, against
// its mutant after the specified reset.
`ifdef MUTANT_PORT
`define PORT_B qf_part_port_mutant
`else
`define PORT_B qf_part_port
`endif
`ifdef MUTANT_TABLE
`define TABLE_B fld_chan_table_mutant
`else
`define TABLE_B fld_chan_table
`endif

module proof_table (
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        bus_confirmed,
  input  wire        bus_write,
  input  wire [9:0]  bus_addr,
  input  wire [31:0] bus_wdata,
  input  wire        init_done,
  input  wire        running,
  input  wire        draining,
  input  wire        avg_pending,
  input  wire        avg_sending,
  input  wire        launch,
  input  wire        drain_done,
  input  wire        block_issued,
  input  wire [3:0]  drop,
  input  wire [3:0]  stall,
  input  wire [4:0]  read_chan
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;
  wire core_rst_n;
  wire part_rst_n;

  rst_sync u_rst_core (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (core_rst_n));
  rst_sync u_rst_part (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (part_rst_n));

  // The bus strobe is a register of the bridge's core half that takes the core reset alone.
  reg bus_valid;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) bus_valid <= 1'b0;
    else bus_valid <= bus_confirmed;
  end

  // register file, shared
  wire [3:0]  cfg_valid;
  wire [4:0]  cfg_chan;
  wire [39:0] cfg_data;

  qf_regs u_regs (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .bus_valid (bus_valid), .bus_write (bus_write),
    .bus_addr (bus_addr), .bus_wdata (bus_wdata), .bus_rdata (), .run (), .start (), .avg_request (),
    .start_phase (), .dphi (), .shift (), .weight (), .block_inc (), .init_done (init_done), .running (running),
    .draining (draining), .avg_pending (avg_pending), .avg_sending (avg_sending), .launch (launch),
    .drain_done (drain_done), .block_issued (block_issued), .drop (drop), .stall (stall), .avg_count (),
    .cfg_valid (cfg_valid), .cfg_chan (cfg_chan), .cfg_data (cfg_data)
  );

  // port registers and channel table, original and mutant
  wire        pin_valid [2];
  wire [4:0]  pin_chan [2];
  wire [39:0] pin_data [2];
  wire [11:0] read_cos [2];
  wire [11:0] read_sin [2];
  wire [15:0] read_offset [2];

  qf_part_port u_port_original (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .seed_valid_in (1'b0), .seed_phase_in (32'd0),
    .seed_dphi_in (32'd0), .seed_shift_in (4'd0), .seed_mark_in (1'b0), .cfg_valid_in (cfg_valid[3]),
    .cfg_chan_in (cfg_chan), .cfg_data_in (cfg_data), .cfg_restart_in (1'b0), .drn_valid_in (1'b0),
    .drn_bin_in (9'd0), .seed_valid (), .seed_phase (), .seed_dphi (), .seed_shift (), .seed_mark (),
    .cfg_valid (pin_valid[0]), .cfg_chan (pin_chan[0]), .cfg_data (pin_data[0]), .cfg_restart (), .drn_valid (),
    .drn_bin (), .drn_rvalid (1'b0), .drn_rdata (64'd0), .sts_ready (1'b0), .sts_pop (1'b0), .sts_swap (1'b0),
    .sts_drop (1'b0), .sts_stall (1'b0), .rvalid (), .rdata (), .ready (), .pop (), .swap (), .drop (), .stall ()
  );

  `PORT_B u_port_mutant (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en), .seed_valid_in (1'b0), .seed_phase_in (32'd0),
    .seed_dphi_in (32'd0), .seed_shift_in (4'd0), .seed_mark_in (1'b0), .cfg_valid_in (cfg_valid[3]),
    .cfg_chan_in (cfg_chan), .cfg_data_in (cfg_data), .cfg_restart_in (1'b0), .drn_valid_in (1'b0),
    .drn_bin_in (9'd0), .seed_valid (), .seed_phase (), .seed_dphi (), .seed_shift (), .seed_mark (),
    .cfg_valid (pin_valid[1]), .cfg_chan (pin_chan[1]), .cfg_data (pin_data[1]), .cfg_restart (), .drn_valid (),
    .drn_bin (), .drn_rvalid (1'b0), .drn_rdata (64'd0), .sts_ready (1'b0), .sts_pop (1'b0), .sts_swap (1'b0),
    .sts_drop (1'b0), .sts_stall (1'b0), .rvalid (), .rdata (), .ready (), .pop (), .swap (), .drop (), .stall ()
  );

  fld_chan_table #(.CHANS (8)) u_table_original (
    .clk (clk), .rst_n (part_rst_n), .scan_en (scan_en), .cfg_valid (pin_valid[0]), .cfg_chan (pin_chan[0]),
    .cfg_data (pin_data[0]), .read_chan (read_chan), .read_cos (read_cos[0]), .read_sin (read_sin[0]),
    .read_offset (read_offset[0])
  );

  `TABLE_B #(.CHANS (8)) u_table_mutant (
    .clk (clk), .rst_n (part_rst_n), .scan_en (scan_en), .cfg_valid (pin_valid[1]), .cfg_chan (pin_chan[1]),
    .cfg_data (pin_data[1]), .read_chan (read_chan), .read_cos (read_cos[1]), .read_sin (read_sin[1]),
    .read_offset (read_offset[1])
  );

  // COMPARE
  // The partition loads a table entry only at the first sample of a kept block, whose flag is held low by the
  // partition's reset, so the entries are compared while that reset is high. The partition reads only
  // channels below CHANS.
  always @* assume (read_chan < 5'd8);

  always @* begin
    if (up && part_rst_n) begin
      assert (read_cos[1] == read_cos[0]);
      assert (read_sin[1] == read_sin[0]);
      assert (read_offset[1] == read_offset[0]);
    end
  end

  // Registers agree once the reset has acted, which makes the comparison inductive.
  wire \u_table_original.write , \u_table_mutant.write ;
  wire [4:0] \u_table_original.write_chan , \u_table_mutant.write_chan ;
  wire [39:0] \u_table_original.write_data , \u_table_mutant.write_data ;
  wire [39:0] \u_table_original.g_entry[0].value , \u_table_mutant.g_entry[0].value ;
  wire [39:0] \u_table_original.g_entry[1].value , \u_table_mutant.g_entry[1].value ;
  wire [39:0] \u_table_original.g_entry[2].value , \u_table_mutant.g_entry[2].value ;
  wire [39:0] \u_table_original.g_entry[3].value , \u_table_mutant.g_entry[3].value ;
  wire [39:0] \u_table_original.g_entry[4].value , \u_table_mutant.g_entry[4].value ;
  wire [39:0] \u_table_original.g_entry[5].value , \u_table_mutant.g_entry[5].value ;
  wire [39:0] \u_table_original.g_entry[6].value , \u_table_mutant.g_entry[6].value ;
  wire [39:0] \u_table_original.g_entry[7].value , \u_table_mutant.g_entry[7].value ;

`ifndef CONTROL
  always @* begin
    if (up) begin
      assert (pin_chan[1] == pin_chan[0]);
      assert (pin_data[1] == pin_data[0]);
      assert (\u_table_mutant.write_chan  == \u_table_original.write_chan );
      assert (\u_table_mutant.write_data  == \u_table_original.write_data );
      if (core_rst_n) assert (pin_valid[1] == pin_valid[0]);
    end
    if (up && part_rst_n) begin
      assert (\u_table_mutant.write  == \u_table_original.write );
      assert (\u_table_mutant.g_entry[0].value  == \u_table_original.g_entry[0].value );
      assert (\u_table_mutant.g_entry[1].value  == \u_table_original.g_entry[1].value );
      assert (\u_table_mutant.g_entry[2].value  == \u_table_original.g_entry[2].value );
      assert (\u_table_mutant.g_entry[3].value  == \u_table_original.g_entry[3].value );
      assert (\u_table_mutant.g_entry[4].value  == \u_table_original.g_entry[4].value );
      assert (\u_table_mutant.g_entry[5].value  == \u_table_original.g_entry[5].value );
      assert (\u_table_mutant.g_entry[6].value  == \u_table_original.g_entry[6].value );
      assert (\u_table_mutant.g_entry[7].value  == \u_table_original.g_entry[7].value );
    end
  end
`endif

endmodule
