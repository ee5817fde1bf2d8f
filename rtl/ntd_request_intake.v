module ntd_request_intake (
  input clk,
  input port_reset_n,
  input logic_reset_n,
  input req_valid,
  output reg req_ready,
  input [39:0] req_data,
  input [3:0] job_ready,
  input [7:0] slot_select,
  input [3:0] slot_held,
  input tracker_full,
  output start,
  output beat_valid,
  output [1:0] beat,
  output [14:0] coordinate_u,
  output [14:0] coordinate_v,
  output [7:0] tag,
  output [1:0] slot,
  output reg [1:0] lane
);
  reg [39:0] request;
  reg full;
  reg [1:0] phase;
  reg [3:0] demand;
  reg [2:0] spacing;

  // the request stays in its register while the hash takes its four beats
  wire transfer = req_valid & req_ready;
  wire busy = phase != 2'd0;
  wire release_request = phase == 2'd3;
  wire full_next = transfer | (full & ~release_request);

  always @(posedge clk) begin
    if (req_ready) begin
      request <= req_data;
    end
  end

  always @(posedge clk) begin
    if (!port_reset_n) begin
      full <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      full <= full_next;
      req_ready <= ~full_next | (phase == 2'd2);
    end
  end

  // admission against the demand of lane n mod 4 and the slot's hold-off
  assign coordinate_u = request[14:0];
  assign coordinate_v = request[29:15];
  assign tag = request[39:32];
  assign slot = slot_select[{request[31:30], 1'b0} +: 2];

  assign start = full & ~busy & ~slot_held[slot] & demand[lane] & ~tracker_full & (spacing == 3'd0);
  assign beat_valid = start | busy;
  assign beat = phase;

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      phase <= 2'd0;
      lane <= 2'd0;
    end else begin
      phase <= phase + {1'b0, beat_valid};
      lane <= lane + {1'b0, start};
    end
  end

  // admissions at least 7 cycles apart keep the four lane periods evenly
  // staggered; bunched admissions lock the periods together, and one lane's
  // requests then wait in the request register for up to 14 cycles
  always @(posedge clk) begin
    if (!logic_reset_n) begin
      spacing <= 3'd0;
    end else if (start) begin
      spacing <= 3'd6;
    end else if (spacing != 3'd0) begin
      spacing <= spacing - 3'd1;
    end
  end

  // a lane is offered its next texel at least 16 cycles after its last one,
  // and its fourth beat is taken 7 cycles after admission, so job_ready has
  // been seen low in between and no demand is counted twice
  always @(posedge clk) begin
    if (!logic_reset_n) begin
      demand <= 4'd0;
    end else begin
      demand <= job_ready;
    end
  end
endmodule
