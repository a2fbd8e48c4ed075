// Partition reset synchronizer against its mutant after the specified reset, in either mode.
module proof_rst_sync (
  input wire rst_n
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  (* anyconst *) reg scan_mode;

  wire rst_n_out [2];

  rst_sync original (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (rst_n_out[0]));
  rst_sync_mutant mutant (.clk (clk), .rst_n (rst_n), .scan_mode (scan_mode), .rst_n_out (rst_n_out[1]));

  // COMPARE
  always @* begin
    if (up) assert (rst_n_out[1] == rst_n_out[0]);
  end

endmodule
