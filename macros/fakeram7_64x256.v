module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input [5:0] addr_in,
    input we_in,
    input [255:0] wd_in,
    input clk,
    input ce_in
);

    reg [255:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
