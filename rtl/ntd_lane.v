module ntd_lane #(
    parameter COLUMNS = 32
) (
    input clk,
    input rst_n,
    input job_valid,
    output job_ready,
    input [133:0] job_data,
    output result_valid,
    input result_ready,
    output [71:0] result_data,
    output [7:0] bank_req,
    output [87:0] bank_addr,
    output [15:0] bank_tag,
    input [7:0] bank_grant,
    input [7:0] entry_valid,
    input [15:0] entry_tag,
    input [255:0] entry_data,
    input wfill_valid,
    input [6:0] wfill_addr,
    input [255:0] wfill_data,
    /* verilator lint_off UNUSEDSIGNAL */
    // scan chains are stitched after synthesis
    input scan_en,
    input [3:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0] scan_out
);

    assign scan_out = 4'd0;

    // weight fill register
    reg fill_valid;
    reg [6:0] fill_address;
    reg [255:0] fill_word;

    always @(posedge clk) begin
        if (!rst_n)
            fill_valid <= 1'b0;
        else
            fill_valid <= wfill_valid;
    end

    // the address and word are taken in every cycle and used only while
    // fill_valid is set, so that wfill_valid drives two flip-flops rather than
    // the enables of all 263
    always @(posedge clk) begin
        fill_address <= wfill_addr;
        fill_word <= wfill_data;
    end

    // fetch and interpolation
    wire [7:0] level_full;
    wire [7:0] level_ready;
    wire demand_allowed;
    wire take;
    wire pending;
    wire [1:0] texel_slot;
    wire [7:0] texel_tag;
    wire corner_valid;
    wire [2:0] corner_level;
    wire corner_half;
    wire [63:0] corner_data;
    wire [7:0] corner_fx;
    wire [7:0] corner_fy;
    wire [15:0] corner_fxy;
    wire [1:0] corner_parity;
    wire feature_write;
    wire [2:0] feature_level;
    wire feature_half;
    wire [15:0] feature_data;
    wire first_due;
    wire [2:0] due_level;
    wire [255:0] features;

    ntd_lane_fetch u_fetch (
        .clk(clk),
        .rst_n(rst_n),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_data(job_data),
        .bank_req(bank_req),
        .bank_addr(bank_addr),
        .bank_tag(bank_tag),
        .bank_grant(bank_grant),
        .entry_valid(entry_valid),
        .entry_tag(entry_tag),
        .entry_data(entry_data),
        .level_full(level_full),
        .demand_allowed(demand_allowed),
        .take(take),
        .pending(pending),
        .texel_slot(texel_slot),
        .texel_tag(texel_tag),
        .corner_valid(corner_valid),
        .corner_level(corner_level),
        .corner_half(corner_half),
        .corner_data(corner_data),
        .corner_fx(corner_fx),
        .corner_fy(corner_fy),
        .corner_fxy(corner_fxy),
        .corner_parity(corner_parity)
    );

    ntd_lane_interp u_interp (
        .clk(clk),
        .rst_n(rst_n),
        .corner_valid(corner_valid),
        .corner_level(corner_level),
        .corner_half(corner_half),
        .corner_data(corner_data),
        .corner_fx(corner_fx),
        .corner_fy(corner_fy),
        .corner_fxy(corner_fxy),
        .corner_parity(corner_parity),
        .feature_write(feature_write),
        .feature_level(feature_level),
        .feature_half(feature_half),
        .feature_data(feature_data),
        .first_due(first_due),
        .due_level(due_level)
    );

    // network schedule
    wire queue_full;
    wire read0;
    wire [5:0] read_address0;
    wire read1;
    wire [5:0] read_address1;
    wire load_valid;
    wire [1:0] load_layer;
    wire [3:0] load_word;
    wire load_first;
    wire load_last;
    wire load_memory;
    wire load_shift;
    wire load_bias;
    wire [7:0] result_tag;

    ntd_lane_sequencer u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .pending(pending),
        .texel_slot(texel_slot),
        .texel_tag(texel_tag),
        .take(take),
        .demand_allowed(demand_allowed),
        .level_ready(level_ready),
        .write_valid(fill_valid),
        .write_memory(fill_address[6]),
        .queue_full(queue_full),
        .read0(read0),
        .read_address0(read_address0),
        .read1(read1),
        .read_address1(read_address1),
        .load_valid(load_valid),
        .load_layer(load_layer),
        .load_word(load_word),
        .load_first(load_first),
        .load_last(load_last),
        .load_memory(load_memory),
        .load_shift(load_shift),
        .load_bias(load_bias),
        .result_tag(result_tag)
    );

    ntd_lane_features u_features (
        .clk(clk),
        .rst_n(rst_n),
        .write(feature_write),
        .write_level(feature_level),
        .write_half(feature_half),
        .write_data(feature_data),
        .due(first_due),
        .due_level(due_level),
        .clear(load_valid & (load_layer == 2'd1) & load_word[0]),
        .clear_level(load_word[3:1]),
        .features(features),
        .level_full(level_full),
        .level_ready(level_ready)
    );

    // weight memories
    wire [255:0] read_data0;
    wire [255:0] read_data1;

    ntd_weight_memory u_memory0 (
        .clk(clk),
        .read(read0),
        .read_address(read_address0),
        .write(fill_valid & ~fill_address[6]),
        .write_address(fill_address[5:0]),
        .write_data(fill_word),
        .read_data(read_data0)
    );

    ntd_weight_memory u_memory1 (
        .clk(clk),
        .read(read1),
        .read_address(read_address1),
        .write(fill_valid & fill_address[6]),
        .write_address(fill_address[5:0]),
        .write_data(fill_word),
        .read_data(read_data1)
    );

    // multiply array, threshold and results
    wire [32 * COLUMNS - 1:0] sums;
    wire finish;
    wire [1:0] finish_layer;
    wire [127:0] hidden1;
    wire [127:0] hidden2;
    wire push;
    wire [71:0] push_data;

    ntd_lane_array #(
        .COLUMNS(COLUMNS)
    ) u_array (
        .clk(clk),
        .rst_n(rst_n),
        .load_valid(load_valid),
        .load_layer(load_layer),
        .load_word(load_word),
        .load_first(load_first),
        .load_last(load_last),
        .load_memory(load_memory),
        .read_data0(read_data0),
        .read_data1(read_data1),
        .features(features),
        .feature_write(feature_write),
        .feature_word({feature_level, feature_half}),
        .feature_data(feature_data),
        .hidden1(hidden1),
        .hidden2(hidden2),
        .sums(sums),
        .finish(finish),
        .finish_layer(finish_layer)
    );

    ntd_lane_threshold u_threshold (
        .clk(clk),
        .rst_n(rst_n),
        .sums(sums),
        .finish(finish),
        .finish_layer(finish_layer),
        .load_shift(load_shift),
        .load_bias(load_bias),
        .load_layer(load_layer),
        .load_memory(load_memory),
        .read_data0(read_data0),
        .read_data1(read_data1),
        .result_tag(result_tag),
        .hidden1(hidden1),
        .hidden2(hidden2),
        .push(push),
        .push_data(push_data)
    );

    ntd_lane_results u_results (
        .clk(clk),
        .rst_n(rst_n),
        .push(push),
        .push_data(push_data),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data(result_data),
        .full(queue_full)
    );

endmodule
