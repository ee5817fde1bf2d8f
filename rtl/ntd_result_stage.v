module ntd_result_stage (
  input clk,
  input port_reset_n,
  input lane_valid,
  output reg lane_ready,
  input [71:0] lane_data,
  output reg held_valid,
  input held_ready,
  output reg [71:0] held_data
);
  wire accept = lane_valid & lane_ready;
  wire taken = held_valid & held_ready;
  wire held_next = accept | (held_valid & ~taken);

  // lane_ready is a register, so it falls in the cycle after a result is
  // accepted and rises in the cycle after the merge unit takes it
  always @(posedge clk) begin
    if (!port_reset_n) begin
      held_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      held_valid <= held_next;
      lane_ready <= ~held_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      held_data <= lane_data;
    end
  end
endmodule
