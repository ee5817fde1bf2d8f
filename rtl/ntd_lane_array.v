module ntd_lane_array #(
    parameter COLUMNS = 32
) (
    input clk,
    input rst_n,
    input load_valid,
    input [1:0] load_layer,
    input [3:0] load_word,
    input load_first,
    input load_last,
    input load_memory,
    input [8 * COLUMNS - 1:0] read_data0,
    input [8 * COLUMNS - 1:0] read_data1,
    input [255:0] features,
    input feature_write,
    input [3:0] feature_word,
    input [15:0] feature_data,
    input [127:0] hidden1,
    input [127:0] hidden2,
    output [32 * COLUMNS - 1:0] sums,
    output finish,
    output [1:0] finish_layer
);

    localparam GROUPS = COLUMNS / 8;

    reg [8 * COLUMNS - 1:0] weight_word;
    reg [8 * GROUPS - 1:0] group_input;
    reg multiply_valid;
    reg multiply_first;
    reg multiply_last;
    reg [1:0] multiply_layer;
    reg accumulate_valid;
    reg accumulate_first;
    reg accumulate_last;
    reg [1:0] accumulate_layer;

    // stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            accumulate_valid <= 1'b0;
        end else begin
            multiply_valid <= load_valid;
            accumulate_valid <= multiply_valid;
        end
    end

    always @(posedge clk) begin
        multiply_first <= load_first;
        multiply_last <= load_last;
        multiply_layer <= load_layer;
        accumulate_first <= multiply_first;
        accumulate_last <= multiply_last;
        accumulate_layer <= multiply_layer;
    end

    // weight word
    always @(posedge clk) begin
        if (load_valid)
            weight_word <= load_memory ? read_data1 : read_data0;
    end

    // a feature pair written in this cycle is taken from the interpolator
    wire feature_pass = feature_write & (feature_word == load_word);

    // group inputs: x[2t + g[0]], h1[2t + g[0]] or h2[4t + g]
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : input_group
            localparam [31:0] POSITION = group % 4;

            wire [4:0] feature_index = {load_word, POSITION[0]};
            wire [3:0] first_hidden_index = {load_word[2:0], POSITION[0]};
            wire [3:0] second_hidden_index = {load_word[1:0], POSITION[1:0]};
            wire [7:0] feature = feature_pass ? feature_data[8 * POSITION[0] +: 8] : features[8 * feature_index +: 8];
            wire [7:0] first_hidden = hidden1[8 * first_hidden_index +: 8];
            wire [7:0] second_hidden = hidden2[8 * second_hidden_index +: 8];

            always @(posedge clk) begin
                if (load_valid)
                    group_input[8 * group +: 8] <= load_layer == 2'd1 ? feature : load_layer == 2'd2 ? first_hidden : second_hidden;
            end
        end
    endgenerate

    assign finish = accumulate_valid & accumulate_last;
    assign finish_layer = accumulate_layer;

    // columns
    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : array_column
            ntd_lane_column u_column (
                .clk(clk),
                .multiply(multiply_valid),
                .accumulate(accumulate_valid),
                .first(accumulate_first),
                .weight(weight_word[8 * column +: 8]),
                .activation(group_input[8 * (column / 8) +: 8]),
                .sum(sums[32 * column +: 32])
            );
        end
    endgenerate

endmodule
