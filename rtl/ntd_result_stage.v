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

  // lane_ready follows only the stage's own state, so that no path runs from
  // the merge unit through the stage back to the lane in one cycle; it rises
  // in the second cycle after the merge unit takes the result
  always @(posedge clk) begin
    if (!port_reset_n) begin
      held_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      held_valid <= accept | (held_valid & ~taken);
      lane_ready <= ~held_valid & ~accept;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      held_data <= lane_data;
    end
  end
endmodule
