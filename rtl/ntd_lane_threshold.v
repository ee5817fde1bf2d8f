module ntd_lane_threshold (
    input clk,
    input rst_n,
    input [1023:0] sums,
    input finish,
    input [1:0] finish_layer,
    input load_shift,
    input load_bias,
    input [1:0] load_layer,
    input load_memory,
    input [255:0] read_data0,
    input [255:0] read_data1,
    input [7:0] result_tag,
    output [127:0] hidden1,
    output [127:0] hidden2,
    output push,
    output [71:0] push_data
);

    reg [4:0] hidden_shift;
    reg [255:0] hidden_bias;
    reg [4:0] output_shift;
    reg [127:0] output_bias;
    reg [127:0] first_hidden;
    reg [127:0] second_hidden;

    // bias and shift words
    // layer 3 keeps its own copy, because it reads them while layer 1 is
    // still being clamped
    wire [255:0] bias_word = load_memory ? read_data0 : read_data1;
    wire output_load = load_layer == 2'd3;

    always @(posedge clk) begin
        if (load_shift & ~output_load)
            hidden_shift <= load_layer == 2'd1 ? bias_word[4:0] : bias_word[12:8];
        if (load_shift & output_load)
            output_shift <= bias_word[20:16];
        if (load_bias & ~output_load)
            hidden_bias <= bias_word;
        if (load_bias & output_load)
            output_bias <= bias_word[127:0];
    end

    // eight lanes take three cycles a layer: group sums with neurons 0-7
    // shifted, then clamp 0-7 while shifting 8-15, then clamp 8-15
    // layer 3 instead adds its two group pairs and shifts in the second cycle
    reg sum_valid;
    reg sum_output;
    reg second_valid;
    reg merge;
    reg first_check;
    reg third_valid;
    reg third_output;
    reg hidden_second;
    reg [4:0] amount;

    // cycle controls, decoded a cycle ahead
    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            second_valid <= 1'b0;
            merge <= 1'b0;
            first_check <= 1'b0;
            third_valid <= 1'b0;
        end else begin
            sum_valid <= finish;
            second_valid <= sum_valid;
            merge <= sum_valid & sum_output;
            first_check <= sum_valid & ~sum_output;
            third_valid <= second_valid;
        end
    end

    always @(posedge clk) begin
        if (finish) begin
            sum_output <= finish_layer == 2'd3;
            hidden_second <= finish_layer == 2'd2;
        end
        third_output <= merge;
        if (finish)
            amount <= finish_layer == 2'd3 ? 5'd0 : hidden_shift;
        else
            amount <= (sum_valid & sum_output) ? output_shift : hidden_shift;
    end

    // hidden clamp to -128 to 127
    function [7:0] hidden_clamp;
        input [18:0] difference;
        input above;
        input below;
        reg high;
        reg low;
        begin
            high = ~difference[18] & (|difference[17:7]);
            low = difference[18] & ~(&difference[17:7]);
            hidden_clamp = (above | (~below & high)) ? 8'h7f : (below | low) ? 8'h80 : difference[7:0];
        end
    endfunction

    wire [63:0] outputs;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : threshold_lane
            reg [31:0] low;
            reg [31:0] high;

            // group sums of neurons lane and 8 + lane
            wire [31:0] low_left = sums[32 * lane +: 32];
            wire [31:0] low_right = sums[32 * (lane + 8) +: 32];
            wire [31:0] high_left = sums[32 * (lane + 16) +: 32];
            wire [31:0] high_right = sums[32 * (lane + 24) +: 32];
            wire [31:0] left = second_valid ? (merge ? low : 32'd0) : low_left;
            wire [31:0] right = second_valid ? high : low_right;
            wire [31:0] added = left + right;
            wire [31:0] shifted = $signed(added) >>> amount;

            always @(posedge clk) begin
                if (sum_valid | second_valid)
                    low <= shifted;
                if (sum_valid)
                    high <= high_left + high_right;
            end

            // bias and clamp
            // a total beyond 18 bits clamps whatever the 16-bit bias, so only
            // the low 18 bits enter the subtraction
            // The three biases are subtracted side by side and the clamped value is
            // selected last, because the cycle controls fan out to all 64 bits.
            wire above = ~low[31] & (|low[30:17]);
            wire below = low[31] & ~(&low[30:17]);
            wire [18:0] total = {low[17], low[17:0]};
            wire [15:0] first_bias = hidden_bias[16 * lane +: 16];
            wire [15:0] second_bias = hidden_bias[16 * (lane + 8) +: 16];
            wire [15:0] third_bias = output_bias[16 * lane +: 16];
            wire [18:0] first_difference = total - {{3{first_bias[15]}}, first_bias};
            wire [18:0] second_difference = total - {{3{second_bias[15]}}, second_bias};
            wire [18:0] output_difference = total - {{3{third_bias[15]}}, third_bias};
            wire [7:0] first_value = hidden_clamp(first_difference, above, below);
            wire [7:0] second_value = hidden_clamp(second_difference, above, below);
            wire output_negative = output_difference[18];
            wire output_high = ~output_negative & (|output_difference[17:8]);
            wire [7:0] output_value = (above | (~below & output_high)) ? 8'hff : (below | output_negative) ? 8'h00 : output_difference[7:0];
            wire [7:0] hidden_value = first_check ? first_value : second_value;

            assign outputs[8 * lane +: 8] = third_output ? output_value : hidden_value;
        end
    endgenerate

    // hidden activations and result
    wire third_hidden = third_valid & ~third_output;

    always @(posedge clk) begin
        if (first_check & ~hidden_second)
            first_hidden[63:0] <= outputs;
        if (third_hidden & ~hidden_second)
            first_hidden[127:64] <= outputs;
        if (first_check & hidden_second)
            second_hidden[63:0] <= outputs;
        if (third_hidden & hidden_second)
            second_hidden[127:64] <= outputs;
    end

    assign hidden1 = first_hidden;
    assign hidden2 = second_hidden;
    assign push = third_valid & third_output;
    assign push_data = {result_tag, outputs};

endmodule
