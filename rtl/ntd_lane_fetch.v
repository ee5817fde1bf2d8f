module ntd_lane_fetch (
    input clk,
    input rst_n,
    input job_valid,
    output reg job_ready,
    input [133:0] job_data,
    output [7:0] bank_req,
    output [87:0] bank_addr,
    output [15:0] bank_tag,
    input [7:0] bank_grant,
    input [7:0] entry_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the low tag bit is needed, because the store keeps two beats a bank
    input [15:0] entry_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input [255:0] entry_data,
    input [7:0] level_full,
    input demand_allowed,
    input take,
    output reg pending,
    output reg [1:0] texel_slot,
    output reg [7:0] texel_tag,
    output corner_valid,
    output [2:0] corner_level,
    output corner_half,
    output [63:0] corner_data,
    output [7:0] corner_fx,
    output [7:0] corner_fy,
    output [15:0] corner_fxy,
    output [1:0] corner_parity
);

    reg [2:0] beats_stored;
    reg fetch_busy;
    reg [87:0] beat_hash [0:3];
    reg [35:0] beat_level [0:3];
    reg [31:0] beat_area [0:3];
    reg area_load;
    reg [1:0] area_beat;
    reg [31:0] area_fraction;
    reg [15:0] slot_busy;
    reg [15:0] slot_full;
    reg [2:0] position_level;
    reg position_half;

    wire [15:0] slot_request;
    wire [15:0] slot_arrival;
    wire [15:0] slot_release;
    wire [511:0] stored_entry;
    wire finish;

    // job beats
    wire transfer = job_valid & job_ready;
    wire first_beat = transfer & (beats_stored[1:0] == 2'd0);
    wire last_beat = transfer & (beats_stored[1:0] == 2'd3);

    always @(posedge clk) begin
        if (!rst_n)
            beats_stored <= 3'd0;
        else if (finish)
            beats_stored <= 3'd0;
        else if (transfer)
            beats_stored <= beats_stored + 3'd1;
    end

    always @(posedge clk) begin
        if (transfer) begin
            beat_hash[beats_stored[1:0]] <= job_data[87:0];
            beat_level[beats_stored[1:0]] <= job_data[123:88];
        end
    end

    // fx fy of both levels of a beat
    // The products are formed in the cycle after the beat is stored, which
    // keeps them off the corner path. The beat number and fractions are taken
    // in every cycle, so that the job inputs drive no further enables.
    always @(posedge clk) begin
        if (!rst_n)
            area_load <= 1'b0;
        else
            area_load <= transfer;
    end

    always @(posedge clk) begin
        area_beat <= beats_stored[1:0];
        area_fraction <= job_data[119:88];
    end

    wire [15:0] even_area = {8'd0, area_fraction[15:8]} * {8'd0, area_fraction[7:0]};
    wire [15:0] odd_area = {8'd0, area_fraction[31:24]} * {8'd0, area_fraction[23:16]};

    always @(posedge clk) begin
        if (area_load)
            beat_area[area_beat] <= {odd_area, even_area};
    end

    always @(posedge clk) begin
        if (first_beat) begin
            texel_slot <= job_data[125:124];
            texel_tag <= job_data[133:126];
        end
    end

    // demand
    // wait for a free store and for the network to take the previous texel,
    // because only one slot and tag are held
    wire busy_next = (fetch_busy & ~finish) | first_beat;
    wire pending_next = (pending & ~take) | first_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            pending <= 1'b0;
            job_ready <= 1'b0;
        end else begin
            fetch_busy <= busy_next;
            pending <= pending_next;
            if (job_ready)
                job_ready <= ~last_beat;
            else
                job_ready <= ~busy_next & ~pending_next & demand_allowed;
        end
    end

    // bank requests and entry store
    // each bank keeps two beats, in the slot of the beat's low bit, and a
    // request waits for its slot so that no entry overwrites one still needed
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_port
            reg request;
            reg [10:0] address;
            reg [1:0] beat;
            reg [2:0] next_beat;
            reg [31:0] even_entry;
            reg [31:0] odd_entry;

            wire idle = ~request | bank_grant[bank];
            wire arriving = transfer & (next_beat == beats_stored);
            wire stored = next_beat < beats_stored;
            wire room = next_beat[0] ? ~slot_busy[8 + bank] : ~slot_busy[bank];
            wire load = idle & ~next_beat[2] & (arriving | stored) & room;
            wire [10:0] stored_hash = beat_hash[next_beat[1:0]][11 * bank +: 11];
            wire even_arrival = entry_valid[bank] & ~entry_tag[2 * bank];
            wire odd_arrival = entry_valid[bank] & entry_tag[2 * bank];

            always @(posedge clk) begin
                if (!rst_n)
                    request <= 1'b0;
                else if (load)
                    request <= 1'b1;
                else if (bank_grant[bank])
                    request <= 1'b0;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    next_beat <= 3'd0;
                else if (finish)
                    next_beat <= 3'd0;
                else if (load)
                    next_beat <= next_beat + 3'd1;
            end

            always @(posedge clk) begin
                if (load) begin
                    address <= arriving ? job_data[11 * bank +: 11] : stored_hash;
                    beat <= next_beat[1:0];
                end
            end

            always @(posedge clk) begin
                if (even_arrival)
                    even_entry <= entry_data[32 * bank +: 32];
                if (odd_arrival)
                    odd_entry <= entry_data[32 * bank +: 32];
            end

            assign bank_req[bank] = request;
            assign bank_addr[11 * bank +: 11] = address;
            assign bank_tag[2 * bank +: 2] = beat;
            assign slot_request[bank] = load & ~next_beat[0];
            assign slot_request[8 + bank] = load & next_beat[0];
            assign slot_arrival[bank] = even_arrival;
            assign slot_arrival[8 + bank] = odd_arrival;
            assign stored_entry[32 * bank +: 32] = even_entry;
            assign stored_entry[256 + 32 * bank +: 32] = odd_entry;
        end
    endgenerate

    // interpolation order
    // two features a cycle, and the second half of a level always follows the
    // first in the next cycle, which the feature flags rely on
    wire [1:0] group = position_level[1:0];
    wire [3:0] group_full = slot_full[4 * group +: 4];
    wire start = (&group_full) & ~level_full[position_level];
    wire enter = position_half | start;
    wire release_group = enter & position_half;

    assign finish = release_group & (position_level == 3'd7);
    assign slot_release = {12'd0, {4{release_group}}} << {group, 2'b00};

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_busy <= 16'd0;
            slot_full <= 16'd0;
            position_level <= 3'd0;
            position_half <= 1'b0;
        end else begin
            slot_busy <= (slot_busy | slot_request) & ~slot_release;
            slot_full <= (slot_full | slot_arrival) & ~slot_release;
            if (enter) begin
                position_half <= ~position_half;
                position_level <= position_level + {2'd0, position_half};
            end
        end
    end

    // corners of the level in bank order
    wire [127:0] level_entry = stored_entry[128 * group +: 128];
    wire [35:0] level_info = beat_level[position_level[2:1]];
    wire [31:0] level_area = beat_area[position_level[2:1]];

    genvar corner;
    generate
        for (corner = 0; corner < 4; corner = corner + 1) begin : level_corner
            wire [31:0] entry = level_entry[32 * corner +: 32];

            assign corner_data[16 * corner +: 16] = position_half ? entry[31:16] : entry[15:0];
        end
    endgenerate

    assign corner_valid = enter;
    assign corner_level = position_level;
    assign corner_half = position_half;
    assign corner_fx = position_level[0] ? level_info[23:16] : level_info[7:0];
    assign corner_fy = position_level[0] ? level_info[31:24] : level_info[15:8];
    assign corner_fxy = position_level[0] ? level_area[31:16] : level_area[15:0];
    assign corner_parity = position_level[0] ? level_info[35:34] : level_info[33:32];

endmodule
