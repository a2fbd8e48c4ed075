// Event counter against its mutant: the two must agree until an event finds the counter full.
module proof_counter (
  input  wire rst_n,
  input  wire clear,
  input  wire event_in
);

  localparam RESET_EDGES = 6;
  wire rule_rst_n = rst_n;
  `include "reset_rule.svh"

  wire [31:0] value [2];

  qf_counter original (.clk (clk), .rst_n (rst_n), .clear (clear), .event_in (event_in), .value (value[0]));
  qf_counter_mutant mutant (.clk (clk), .rst_n (rst_n), .clear (clear), .event_in (event_in), .value (value[1]));

  // An event that finds the counter at 0xFFFF_FFFF, which takes 2**32 events after a clear.
  reg saturated = 1'b0;

  always @($global_clock) begin
    if (up && !clk && rst_n && !clear && event_in && value[0] == 32'hFFFF_FFFF) saturated <= 1'b1;
  end

  always @* assert (up || !saturated);

  always @* begin
    if (up && !saturated) assert (value[1] == value[0]);
  end

endmodule
