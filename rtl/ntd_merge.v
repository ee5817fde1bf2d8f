module ntd_merge (
  input clk,
  input port_reset_n,
  input logic_reset_n,
  input [3:0] result_valid,
  output reg [3:0] result_ready,
  input [287:0] result_data,
  output reg tex_valid,
  input tex_ready,
  output reg [71:0] tex_data,
  output reg texel_sent
);
  reg [1:0] lane;

  // texel n comes from lane n mod 4; result_ready is a register, so it is
  // offered only while the output register is empty and stays empty
  wire take = |(result_valid & result_ready);
  wire [1:0] lane_next = lane + {1'b0, take};

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      lane <= 2'd0;
    end else begin
      lane <= lane_next;
    end
  end

  always @(posedge clk) begin
    if (!port_reset_n) begin
      tex_valid <= 1'b0;
    end else begin
      tex_valid <= take | (tex_valid & ~tex_ready);
    end
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_lane
      always @(posedge clk) begin
        if (!port_reset_n) begin
          result_ready[index] <= 1'b0;
        end else begin
          result_ready[index] <= ~tex_valid & ~take & (lane_next == index);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (take) begin
      tex_data <= result_data[72 * lane +: 72];
    end
  end

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      texel_sent <= 1'b0;
    end else begin
      texel_sent <= tex_valid & tex_ready;
    end
  end
endmodule
