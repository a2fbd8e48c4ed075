// One profile bank: two macros, their four accumulate lanes and the write register.
module fld_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire        read,
  input  wire [8:0]  read_bin,
  input  wire        drain,
  input  wire [8:0]  drain_bin,
  input  wire        capture,
  input  wire        load,
  input  wire [8:0]  load_bin,
  input  wire [3:0]  load_select,
  input  wire [31:0] load_values,  // {V, U, Q, I}
  input  wire        zero,
  input  wire [8:0]  zero_bin,
  output wire [63:0] stored        // {V, U, Q, I}
);

  reg       write;
  reg [8:0] write_bin;

  wire        bank_clk;
  wire        read_enable;
  wire [8:0]  read_address;
  wire [31:0] read_data0;
  wire [31:0] read_data1;
  wire [63:0] sum;

  // CLOCK GATE
  // The gate stays open while the write register holds an operation, so the
  // forwarding history always steps with the loop and the write strobe
  // clears after one edge. It is also open during reset, so that a flop
  // whose reset was already low at power-up still sees a clock edge.
  clk_gate u_gate (
    .clk     (clk),
    .en      (capture | load | zero | write | ~rst_n),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  // WRITE REGISTER
  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= load | zero;
    end
  end

  always @(posedge bank_clk) begin
    write_bin <= load ? load_bin : zero_bin;
  end

  // LANES
  fld_lane #(.UNSIGNED(1)) u_lane_i (
    .clk       (bank_clk),
    .read_data (read_data0[15:0]),
    .load      (load),
    .select    (load_select),
    .value     (load_values[7:0]),
    .stored    (stored[15:0]),
    .sum       (sum[15:0])
  );

  fld_lane #(.UNSIGNED(0)) u_lane_q (
    .clk       (bank_clk),
    .read_data (read_data0[31:16]),
    .load      (load),
    .select    (load_select),
    .value     (load_values[15:8]),
    .stored    (stored[31:16]),
    .sum       (sum[31:16])
  );

  fld_lane #(.UNSIGNED(0)) u_lane_u (
    .clk       (bank_clk),
    .read_data (read_data1[15:0]),
    .load      (load),
    .select    (load_select),
    .value     (load_values[23:16]),
    .stored    (stored[47:32]),
    .sum       (sum[47:32])
  );

  fld_lane #(.UNSIGNED(0)) u_lane_v (
    .clk       (bank_clk),
    .read_data (read_data1[31:16]),
    .load      (load),
    .select    (load_select),
    .value     (load_values[31:24]),
    .stored    (stored[63:48]),
    .sum       (sum[63:48])
  );

  // MACROS
  assign read_enable = read | drain;
  assign read_address = drain ? drain_bin : read_bin;

  sram_2p_512x32 u_macro0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_en     (write),
    .wr_addr   (write_bin),
    .wr_data   (sum[31:0]),
    .rd_en     (read_enable),
    .rd_addr   (read_address),
    .rd_data   (read_data0)
  );

  sram_2p_512x32 u_macro1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_en     (write),
    .wr_addr   (write_bin),
    .wr_data   (sum[63:32]),
    .rd_en     (read_enable),
    .rd_addr   (read_address),
    .rd_data   (read_data1)
  );

endmodule
