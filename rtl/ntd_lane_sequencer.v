module ntd_lane_sequencer (
    input clk,
    input rst_n,
    input pending,
    input [1:0] texel_slot,
    input [7:0] texel_tag,
    output take,
    output demand_allowed,
    input [7:0] level_ready,
    input write_valid,
    input write_memory,
    input queue_full,
    output read0,
    output [5:0] read_address0,
    output read1,
    output [5:0] read_address1,
    output reg load_valid,
    output reg [1:0] load_layer,
    output reg [3:0] load_word,
    output reg load_first,
    output reg load_last,
    output reg load_memory,
    output reg load_shift,
    output reg load_bias,
    output [7:0] result_tag
);

    // ask for the next job in period cycle 13, because its first beat comes
    // five cycles after job_ready rises and its first features eight cycles
    // later, one cycle ahead of cycle 0 of the next period
    localparam [4:0] DEMAND_CYCLE = 5'd13;
    localparam [4:0] LAST_CYCLE = 5'd27;

    reg [4:0] period;
    reg current_valid;
    reg [1:0] current_slot;
    reg [7:0] current_tag;
    reg previous_valid;
    reg [1:0] previous_slot;
    reg [7:0] previous_tag;

    // period decode: layer 1 in 0-15, layer 3 in 16-19, layer 2 in 20-27
    wire first_layer = ~period[4];
    wire third_layer = period[4] & (period[3:2] == 2'b00);
    wire [1:0] layer = first_layer ? 2'd1 : third_layer ? 2'd3 : 2'd2;
    wire [3:0] word = first_layer ? period[3:0] : third_layer ? {2'd0, period[1:0]} : {1'b0, period[2:0] ^ 3'b100};
    wire last_word = (period == 5'd15) | (period == 5'd19) | (period == LAST_CYCLE);
    wire shift_read = (period == 5'd14) | (period == 5'd18) | (period == 5'd26);
    wire bias_access = shift_read | last_word;
    wire [1:0] slot = third_layer ? previous_slot : current_slot;
    wire weight_memory = slot[1];

    // weight word W0-W27 and bias word B0-B3 of the slot
    wire [4:0] weight_index = first_layer ? period : third_layer ? period + 5'd8 : period - 5'd4;
    wire [4:0] bias_index = shift_read ? 5'd31 : {3'b111, layer - 2'd1};
    wire [5:0] weight_address = {slot[0], weight_index};
    wire [5:0] bias_address = {slot[0], bias_index};

    // issue and stalls
    wire wanted = third_layer ? previous_valid : current_valid;
    wire level_block = first_layer & ~level_ready[period[3:1]];
    wire queue_block = third_layer & (period[1:0] == 2'd0) & queue_full;
    wire write_block = write_valid & ((write_memory == weight_memory) | bias_access);
    wire issue = wanted & ~level_block & ~queue_block & ~write_block;
    wire active = current_valid | previous_valid;
    wire advance = active & (issue | ~wanted);
    wire wrap = advance & (period == LAST_CYCLE);

    assign take = pending & (wrap | ~active);
    assign demand_allowed = ~take & (~current_valid | (period >= DEMAND_CYCLE));
    assign result_tag = previous_tag;

    // memory ports
    assign read0 = issue & (~weight_memory | bias_access);
    assign read1 = issue & (weight_memory | bias_access);
    assign read_address0 = weight_memory ? bias_address : weight_address;
    assign read_address1 = weight_memory ? weight_address : bias_address;

    // period and texel contexts
    always @(posedge clk) begin
        if (!rst_n) begin
            period <= 5'd0;
            current_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            if (advance)
                period <= wrap ? 5'd0 : period + 5'd1;
            if (wrap) begin
                previous_valid <= current_valid;
                current_valid <= pending;
            end else if (~active) begin
                current_valid <= pending;
            end
        end
    end

    always @(posedge clk) begin
        if (wrap) begin
            previous_slot <= current_slot;
            previous_tag <= current_tag;
        end
        if (take) begin
            current_slot <= texel_slot;
            current_tag <= texel_tag;
        end
    end

    // load stage
    always @(posedge clk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_shift <= 1'b0;
            load_bias <= 1'b0;
        end else begin
            load_valid <= issue;
            load_shift <= issue & shift_read;
            load_bias <= issue & last_word;
        end
    end

    always @(posedge clk) begin
        load_layer <= layer;
        load_word <= word;
        load_first <= word == 4'd0;
        load_last <= last_word;
        load_memory <= weight_memory;
    end

endmodule
