module ntd_hash (
  input clk,
  input logic_reset_n,
  input start,
  input beat_valid,
  input [1:0] beat,
  input [14:0] coordinate_u,
  input [14:0] coordinate_v,
  input [7:0] tag,
  input [1:0] slot,
  input [1:0] lane,
  input [127:0] scales,
  output reg out_valid,
  output reg [1:0] out_lane,
  output reg [133:0] out_beat
);
  // beat b carries levels 2b and 2b + 1; the scale pair of the next beat is
  // selected a cycle ahead to keep the mux out of the multipliers
  reg [15:0] scale_even;
  reg [15:0] scale_odd;
  wire [1:0] next_beat = beat_valid ? beat + 2'd1 : 2'd0;

  always @(posedge clk) begin
    scale_even <= scales[{next_beat, 5'd0} +: 16];
    scale_odd <= scales[{next_beat, 5'd16} +: 16];
  end
  wire [23:0] cell_x;
  wire [23:0] cell_y;
  wire [15:0] fraction_x;
  wire [15:0] fraction_y;

  ntd_scale_multiplier u_even_x (
    .clk(clk),
    .coordinate(coordinate_u),
    .scale(scale_even),
    .cell_index(cell_x[11:0]),
    .fraction(fraction_x[7:0])
  );

  ntd_scale_multiplier u_even_y (
    .clk(clk),
    .coordinate(coordinate_v),
    .scale(scale_even),
    .cell_index(cell_y[11:0]),
    .fraction(fraction_y[7:0])
  );

  ntd_scale_multiplier u_odd_x (
    .clk(clk),
    .coordinate(coordinate_u),
    .scale(scale_odd),
    .cell_index(cell_x[23:12]),
    .fraction(fraction_x[15:8])
  );

  ntd_scale_multiplier u_odd_y (
    .clk(clk),
    .coordinate(coordinate_v),
    .scale(scale_odd),
    .cell_index(cell_y[23:12]),
    .fraction(fraction_y[15:8])
  );

  // beat and texel fields alongside the two multiplier stages
  reg product_valid;
  reg [1:0] product_beat;
  reg [1:0] product_lane;
  reg [1:0] product_slot;
  reg [7:0] product_tag;
  reg cell_valid;
  reg [1:0] cell_beat;
  reg [1:0] cell_lane;
  reg [1:0] cell_slot;
  reg [7:0] cell_tag;

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      product_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
      cell_valid <= product_valid;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      product_lane <= lane;
      product_slot <= slot;
      product_tag <= tag;
    end
  end

  always @(posedge clk) begin
    product_beat <= beat;
    cell_beat <= product_beat;
    cell_lane <= product_lane;
    cell_slot <= product_slot;
    cell_tag <= product_tag;
  end

  // 1941 L mod 2048 for the two levels of the beat
  reg [10:0] level_term_even;
  reg [10:0] level_term_odd;

  always @(*) begin
    case (cell_beat)
      2'd0: level_term_even = 11'd0;
      2'd1: level_term_even = 11'd1834;
      2'd2: level_term_even = 11'd1620;
      default: level_term_even = 11'd1406;
    endcase
  end

  always @(*) begin
    case (cell_beat)
      2'd0: level_term_odd = 11'd1941;
      2'd1: level_term_odd = 11'd1727;
      2'd2: level_term_odd = 11'd1513;
      default: level_term_odd = 11'd1299;
    endcase
  end

  // corner hashes in bank order {level, y parity, x parity}
  wire [87:0] corner_hash;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_level
      wire [11:0] x = cell_x[12 * half +: 12];
      wire [11:0] y = cell_y[12 * half +: 12];
      wire [10:0] x_odd = x[11:1];
      wire [10:0] x_even = x[11:1] + {10'd0, x[0]};
      wire [10:0] y_odd = y[11:1];
      wire [10:0] y_even = y[11:1] + {10'd0, y[0]};
      wire [10:0] y_odd_term = y_odd * 11'd433;
      wire [10:0] y_even_term = y_even * 11'd433;
      wire [10:0] level_term = half == 0 ? level_term_even : level_term_odd;

      assign corner_hash[44 * half +: 11] = x_even ^ y_even_term ^ level_term;
      assign corner_hash[44 * half + 11 +: 11] = x_odd ^ y_even_term ^ level_term;
      assign corner_hash[44 * half + 22 +: 11] = x_even ^ y_odd_term ^ level_term;
      assign corner_hash[44 * half + 33 +: 11] = x_odd ^ y_odd_term ^ level_term;
    end
  endgenerate

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= cell_valid;
    end
  end

  always @(posedge clk) begin
    out_lane <= cell_lane;
    out_beat <= {
      cell_tag,
      cell_slot,
      cell_y[12], cell_x[12],
      cell_y[0], cell_x[0],
      fraction_y[15:8], fraction_x[15:8],
      fraction_y[7:0], fraction_x[7:0],
      corner_hash
    };
  end
endmodule
