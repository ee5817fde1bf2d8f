module ntd_lane_column (
    input clk,
    input multiply,
    input accumulate,
    input first,
    input [7:0] weight,
    input [7:0] activation,
    output reg [31:0] sum
);

    reg [15:0] product;

    wire [15:0] weight_wide = {{8{weight[7]}}, weight};
    wire [15:0] activation_wide = {{8{activation[7]}}, activation};
    wire [31:0] product_wide = {{16{product[15]}}, product};

    always @(posedge clk) begin
        if (multiply)
            product <= weight_wide * activation_wide;
    end

    always @(posedge clk) begin
        if (accumulate)
            sum <= (first ? 32'd0 : sum) + product_wide;
    end

endmodule
