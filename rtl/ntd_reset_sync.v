module ntd_reset_sync (
  input clk,
  input reset_n,
  output port_reset_n,
  output logic_reset_n
);
  wire synchronized_n;
  reg logic_n;

  // assertion is synchronized as well, so no stage has an asynchronous reset
  ntd_sync u_stages (
    .clk(clk),
    .d(reset_n),
    .q(synchronized_n)
  );

  always @(posedge clk) begin
    logic_n <= synchronized_n;
  end

  // port registers clear one edge before the logic and are released with it
  assign port_reset_n = synchronized_n & logic_n;
  assign logic_reset_n = logic_n;
endmodule
