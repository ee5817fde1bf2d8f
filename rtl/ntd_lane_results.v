module ntd_lane_results (
    input clk,
    input rst_n,
    input push,
    input [71:0] push_data,
    output reg result_valid,
    input result_ready,
    output reg [71:0] result_data,
    output full
);

    reg spare_valid;
    reg [71:0] spare_data;

    // the sequencer holds layer 3 while both entries are taken
    wire pop = result_valid & result_ready;
    wire head_from_push = push & (~result_valid | (pop & ~spare_valid));
    wire head_from_spare = pop & spare_valid;
    wire spare_from_push = push & result_valid & (~pop | spare_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            result_valid <= head_from_push | head_from_spare | (result_valid & ~pop);
            spare_valid <= spare_from_push | (spare_valid & ~pop);
        end
    end

    always @(posedge clk) begin
        if (head_from_spare)
            result_data <= spare_data;
        else if (head_from_push)
            result_data <= push_data;
        if (spare_from_push)
            spare_data <= push_data;
    end

    assign full = result_valid & spare_valid;

endmodule
