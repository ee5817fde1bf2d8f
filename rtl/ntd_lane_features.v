module ntd_lane_features (
    input clk,
    input rst_n,
    input write,
    input [2:0] write_level,
    input write_half,
    input [15:0] write_data,
    input due,
    input [2:0] due_level,
    input clear,
    input [2:0] clear_level,
    output [255:0] features,
    output reg [7:0] level_full,
    output [7:0] level_ready
);

    // a level is written in two consecutive cycles and its flag is set with
    // the first half, which is safe because layer 1 reads the halves in the
    // same order one cycle apart

    wire [7:0] level_set = {7'd0, write & ~write_half} << write_level;
    wire [7:0] level_due = {7'd0, due} << due_level;
    wire [7:0] level_clear = {7'd0, clear} << clear_level;

    always @(posedge clk) begin
        if (!rst_n)
            level_full <= 8'd0;
        else
            level_full <= (level_full | level_set) & ~level_clear;
    end

    // Layer 1 may read a level from the cycle before its first half is
    // written, because the array takes a half that is being written straight
    // from the interpolator.
    assign level_ready = level_full | level_set | level_due;

    // feature register
    genvar part;
    generate
        for (part = 0; part < 16; part = part + 1) begin : half_level
            reg [15:0] pair;

            always @(posedge clk) begin
                if (write & ({write_level, write_half} == part))
                    pair <= write_data;
            end

            assign features[16 * part +: 16] = pair;
        end
    endgenerate

endmodule
