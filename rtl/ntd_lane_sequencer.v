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
    // five cycles after job_ready rises and layer 1 can read its first
    // features six cycles later, three cycles ahead of cycle 0 of the next
    // period
    localparam [4:0] DEMAND_CYCLE = 5'd13;
    localparam [4:0] LAST_CYCLE = 5'd27;

    reg [4:0] period;
    reg [2:0] pending_age;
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

    // short period
    // Without texel n at cycle 0, the period waits four cycles after layer 2 of
    // texel n - 1, runs its layer 3 and ends, so that a texel arriving later
    // starts a new period at once instead of waiting for cycle 0 of the next one.
    wire short_period = ~current_valid;
    wire skip = advance & short_period & (period == 5'd3);
    wire wrap = advance & ((period == LAST_CYCLE) | (short_period & (period == 5'd19)));

    // At the end of a full period a texel is taken only if layer 1 can read its
    // first level in the next cycle, six cycles after its first beat. A longer
    // wait in layer 1 would hold up layer 3 of the texel ahead of it, so such a
    // texel is left for the short period.
    assign take = pending & ((wrap & (short_period | level_ready[0] | pending_age[2])) | ~active);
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
                period <= wrap ? 5'd0 : skip ? 5'd16 : period + 5'd1;
            if (wrap) begin
                previous_valid <= current_valid;
                current_valid <= take;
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

    // cycles since the first beat of the waiting texel, up to 7
    always @(posedge clk) begin
        if (!pending | take)
            pending_age <= 3'd0;
        else if (pending_age != 3'd7)
            pending_age <= pending_age + 3'd1;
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
