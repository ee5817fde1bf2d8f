module ntd_dispatch #(
  parameter LANE = 0
) (
  input clk,
  input logic_reset_n,
  input beat_valid,
  input [1:0] beat_lane,
  input [133:0] beat_data,
  output reg job_valid,
  output reg [133:0] job_data
);
  // one copy a lane, placed beside it, so that the bus from the hash unit gets a
  // whole cycle; each copy loads only its own lane's beats
  wire selected = beat_valid & (beat_lane == LANE);

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= selected;
    end
  end

  always @(posedge clk) begin
    if (selected) begin
      job_data <= beat_data;
    end
  end
endmodule
