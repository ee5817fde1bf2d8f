module ntd_lane_interp (
    input clk,
    input rst_n,
    input corner_valid,
    input [2:0] corner_level,
    input corner_half,
    input [63:0] corner_data,
    input [7:0] corner_fx,
    input [7:0] corner_fy,
    input [1:0] corner_parity,
    output reg feature_write,
    output reg [2:0] feature_level,
    output reg feature_half,
    output [15:0] feature_data
);

    // a0 = c00 256 + (c10 - c00) fx and e = a1 - a0 =
    // (c01 - c00) 256 + (c11 - c10 - c01 + c00) fx give x = (a0 256 + e fy +
    // 32768) >> 16 exactly, with one multiply in each stage

    reg delta_valid;
    reg [2:0] delta_level;
    reg delta_half;
    reg [7:0] delta_fx;
    reg [7:0] delta_fy;
    reg edge_valid;
    reg [2:0] edge_level;
    reg edge_half;
    reg [7:0] edge_fy;

    // stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
            edge_valid <= 1'b0;
            feature_write <= 1'b0;
        end else begin
            delta_valid <= corner_valid;
            edge_valid <= delta_valid;
            feature_write <= edge_valid;
        end
    end

    always @(posedge clk) begin
        delta_level <= corner_level;
        delta_half <= corner_half;
        delta_fx <= corner_fx;
        delta_fy <= corner_fy;
        edge_level <= delta_level;
        edge_half <= delta_half;
        edge_fy <= delta_fy;
        feature_level <= edge_level;
        feature_half <= edge_half;
    end

    genvar feature;
    generate
        for (feature = 0; feature < 2; feature = feature + 1) begin : lane_feature
            reg [7:0] delta_base;
            reg [8:0] delta_x;
            reg [8:0] delta_y;
            reg [9:0] delta_xy;
            reg [15:0] edge_top;
            reg [17:0] edge_step;
            reg [15:0] part_top;
            reg [21:0] part_low;
            reg [21:0] part_high;

            // corner order
            wire [7:0] bank0 = corner_data[8 * feature +: 8];
            wire [7:0] bank1 = corner_data[16 + 8 * feature +: 8];
            wire [7:0] bank2 = corner_data[32 + 8 * feature +: 8];
            wire [7:0] bank3 = corner_data[48 + 8 * feature +: 8];
            wire [7:0] swap0 = corner_parity[0] ? bank1 : bank0;
            wire [7:0] swap1 = corner_parity[0] ? bank0 : bank1;
            wire [7:0] swap2 = corner_parity[0] ? bank3 : bank2;
            wire [7:0] swap3 = corner_parity[0] ? bank2 : bank3;
            wire [7:0] c00 = corner_parity[1] ? swap2 : swap0;
            wire [7:0] c10 = corner_parity[1] ? swap3 : swap1;
            wire [7:0] c01 = corner_parity[1] ? swap0 : swap2;
            wire [7:0] c11 = corner_parity[1] ? swap1 : swap3;

            // differences
            wire [9:0] wide00 = {{2{c00[7]}}, c00};
            wire [9:0] wide10 = {{2{c10[7]}}, c10};
            wire [9:0] wide01 = {{2{c01[7]}}, c01};
            wire [9:0] wide11 = {{2{c11[7]}}, c11};

            always @(posedge clk) begin
                delta_base <= c00;
                delta_x <= wide10[8:0] - wide00[8:0];
                delta_y <= wide01[8:0] - wide00[8:0];
                delta_xy <= wide11 - wide10 - wide01 + wide00;
            end

            // edges along x
            wire [15:0] x_wide = {{7{delta_x[8]}}, delta_x};
            wire [15:0] fx_wide = {8'd0, delta_fx};
            wire [17:0] y_shifted = {delta_y[8], delta_y, 8'd0};
            wire [17:0] xy_wide = {{8{delta_xy[9]}}, delta_xy};
            wire [17:0] fx_step = {10'd0, delta_fx};

            always @(posedge clk) begin
                edge_top <= {delta_base, 8'd0} + x_wide * fx_wide;
                edge_step <= y_shifted + xy_wide * fx_step;
            end

            // blend along y, fy split in halves to shorten the product
            wire [21:0] step_wide = {{4{edge_step[17]}}, edge_step};
            wire [21:0] fy_low = {18'd0, edge_fy[3:0]};
            wire [21:0] fy_high = {18'd0, edge_fy[7:4]};

            always @(posedge clk) begin
                part_top <= edge_top;
                part_low <= step_wide * fy_low;
                part_high <= step_wide * fy_high;
            end

            // rounded feature
            wire [25:0] top_shifted = {{2{part_top[15]}}, part_top, 8'd0};
            wire [25:0] low_wide = {{4{part_low[21]}}, part_low};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [25:0] blend = top_shifted + low_wide + {part_high, 4'd0} + 26'd32768;
            /* verilator lint_on UNUSEDSIGNAL */

            assign feature_data[8 * feature +: 8] = blend[23:16];
        end
    endgenerate

endmodule
