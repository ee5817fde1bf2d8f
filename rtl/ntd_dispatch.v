module ntd_dispatch (
  input clk,
  input logic_reset_n,
  input beat_valid,
  input [1:0] beat_lane,
  input [133:0] beat_data,
  output reg [3:0] job_valid,
  output reg [133:0] job_data
);
  // one bus for the four lanes, with a valid for the lane of texel n mod 4
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      always @(posedge clk) begin
        if (!logic_reset_n) begin
          job_valid[lane] <= 1'b0;
        end else begin
          job_valid[lane] <= beat_valid & (beat_lane == lane);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    job_data <= beat_data;
  end
endmodule
