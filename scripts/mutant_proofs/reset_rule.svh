  // CLOCK AND RESET RULE
  // One step of the global clock is half a period. A reset is held for at least RESET_EDGES rising edges,
  // from the first step on and at every later assertion, as the interface specification requires. The
  // harness names the reset rule_rst_n.
  reg clk = 1'b0;
  reg rst_prev = 1'b0;
  reg [3:0] low_edges = 4'd0;
  reg up = 1'b0;                                 // the first reset has been released

  always @($global_clock) begin
    clk <= !clk;
    rst_prev <= rule_rst_n;
    if (rule_rst_n) low_edges <= 4'd0;
    else if (!clk && low_edges != 4'd15) low_edges <= low_edges + 4'd1;
    if (rule_rst_n) up <= 1'b1;
  end

  always @* if (rule_rst_n && !rst_prev) assume (low_edges >= RESET_EDGES);
