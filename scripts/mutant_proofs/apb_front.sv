// APB half of the bridge against its mutant after the specified reset, in either mode.
module proof_apb_front (
  input  wire        apb_rst_n,
  input  wire        rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire        ack_toggle,
  input  wire [31:0] core_rdata
);

  // Both resets follow the rule, counted in apb_clk edges (3 cycles of 20 ns).
  localparam RESET_EDGES = 3;
  wire rule_rst_n = apb_rst_n;
  `include "reset_rule.svh"

  reg core_prev = 1'b0;
  reg [3:0] core_low_edges = 4'd0;

  always @($global_clock) begin
    core_prev <= rst_n;
    if (rst_n) core_low_edges <= 4'd0;
    else if (!clk && core_low_edges != 4'd15) core_low_edges <= core_low_edges + 4'd1;
  end

  always @* if (rst_n && !core_prev) assume (core_low_edges >= RESET_EDGES);

  (* anyconst *) reg scan_mode;

  wire [31:0] apb_prdata [2];
  wire        apb_pready [2];
  wire        apb_pslverr [2];
  wire        req_toggle [2];
  wire [9:0]  hold_addr [2];
  wire [31:0] hold_wdata [2];
  wire        hold_write [2];

  qf_apb_front original (
    .apb_clk (clk), .apb_rst_n (apb_rst_n), .rst_n (rst_n), .scan_mode (scan_mode), .apb_psel (apb_psel),
    .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata[0]), .apb_pready (apb_pready[0]), .apb_pslverr (apb_pslverr[0]),
    .req_toggle (req_toggle[0]), .hold_addr (hold_addr[0]), .hold_wdata (hold_wdata[0]),
    .hold_write (hold_write[0]), .ack_toggle (ack_toggle), .core_rdata (core_rdata)
  );

  qf_apb_front_mutant mutant (
    .apb_clk (clk), .apb_rst_n (apb_rst_n), .rst_n (rst_n), .scan_mode (scan_mode), .apb_psel (apb_psel),
    .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata[1]), .apb_pready (apb_pready[1]), .apb_pslverr (apb_pslverr[1]),
    .req_toggle (req_toggle[1]), .hold_addr (hold_addr[1]), .hold_wdata (hold_wdata[1]),
    .hold_write (hold_write[1]), .ack_toggle (ack_toggle), .core_rdata (core_rdata)
  );

  // COMPARE
  // The hold registers have no reset and are compared from the first launch on.
  wire \original.launch ;
  reg launched = 1'b0;

  always @($global_clock) begin
    if (up && !clk && \original.launch ) launched <= 1'b1;
  end

  wire \original.port_rst_n , \mutant.port_rst_n ;
  wire \original.link_rst_n , \mutant.link_rst_n ;
  wire \original.waiting , \mutant.waiting ;
  wire \original.arrived , \mutant.arrived ;
  wire \original.confirmed , \mutant.confirmed ;
  wire \original.core_up , \mutant.core_up ;
  wire \original.ack_seen , \mutant.ack_seen ;

  always @* assert (up || !launched);

  always @* begin
    if (up) begin
      assert (apb_prdata[1] == apb_prdata[0]);
      assert (apb_pready[1] == apb_pready[0]);
      assert (apb_pslverr[1] == apb_pslverr[0]);
      assert (req_toggle[1] == req_toggle[0]);
      if (launched) begin
        assert (hold_addr[1] == hold_addr[0]);
        assert (hold_wdata[1] == hold_wdata[0]);
        assert (hold_write[1] == hold_write[0]);
      end
`ifndef CONTROL
      assert (\mutant.link_rst_n  == \original.link_rst_n );
      assert (\mutant.waiting  == \original.waiting );
      assert (\mutant.arrived  == \original.arrived );
      assert (\mutant.confirmed  == \original.confirmed );
      assert (\mutant.ack_seen  == \original.ack_seen );
      if (!scan_mode) assert (\mutant.core_up  == \original.core_up );
`endif
    end
  end

endmodule
