module ntd_lane_interp (
    input clk,
    input rst_n,
    input corner_valid,
    input [2:0] corner_level,
    input corner_half,
    input [63:0] corner_data,
    input [7:0] corner_fx,
    input [7:0] corner_fy,
    input [15:0] corner_fxy,
    input [1:0] corner_parity,
    output reg feature_write,
    output reg [2:0] feature_level,
    output reg feature_half,
    output [15:0] feature_data,
    output first_due,
    output [2:0] due_level
);

    // x = (c00 65536 + (c10 - c00) fx 256 + (c01 - c00) fy 256 +
    // (c11 - c10 - c01 + c00) fx fy + 32768) >> 16 exactly, with the
    // products in one stage and their sum in the next

    reg delta_valid;
    reg [2:0] delta_level;
    reg delta_half;
    reg [7:0] delta_fx;
    reg [7:0] delta_fy;
    reg [15:0] delta_fxy;

    // stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
            feature_write <= 1'b0;
        end else begin
            delta_valid <= corner_valid;
            feature_write <= delta_valid;
        end
    end

    always @(posedge clk) begin
        delta_level <= corner_level;
        delta_half <= corner_half;
        delta_fx <= corner_fx;
        delta_fy <= corner_fy;
        delta_fxy <= corner_fxy;
        feature_level <= delta_level;
        feature_half <= delta_half;
    end

    // the first half of delta_level is written in the next cycle
    assign first_due = delta_valid & ~delta_half;
    assign due_level = delta_level;

    genvar feature;
    generate
        for (feature = 0; feature < 2; feature = feature + 1) begin : lane_feature
            reg [7:0] delta_base;
            reg [8:0] delta_x;
            reg [8:0] delta_y;
            reg [9:0] delta_xy;
            reg [15:0] edge_top;
            reg [16:0] edge_y;
            reg [25:0] edge_xy;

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

            // products
            wire [15:0] x_wide = {{7{delta_x[8]}}, delta_x};
            wire [15:0] fx_wide = {8'd0, delta_fx};
            wire [16:0] y_wide = {{8{delta_y[8]}}, delta_y};
            wire [16:0] fy_wide = {9'd0, delta_fy};
            wire [25:0] xy_wide = {{16{delta_xy[9]}}, delta_xy};
            wire [25:0] fxy_wide = {10'd0, delta_fxy};

            always @(posedge clk) begin
                edge_top <= {delta_base, 8'd0} + x_wide * fx_wide;
                edge_y <= y_wide * fy_wide;
                edge_xy <= xy_wide * fxy_wide;
            end

            // rounded feature
            wire [25:0] top_shifted = {{2{edge_top[15]}}, edge_top, 8'd0};
            wire [25:0] y_shifted = {edge_y[16], edge_y, 8'd0};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [25:0] blend = top_shifted + y_shifted + edge_xy + 26'd32768;
            /* verilator lint_on UNUSEDSIGNAL */

            assign feature_data[8 * feature +: 8] = blend[23:16];
        end
    endgenerate

endmodule
