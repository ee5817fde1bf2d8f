module ntd_weight_memory (
    input clk,
    input read,
    input [5:0] read_address,
    input write,
    input [5:0] write_address,
    input [255:0] write_data,
    output [255:0] read_data
);

    // a write wins the port, and the sequencer holds any read of this memory
    fakeram7_64x256 u_ram (
        .rd_out(read_data),
        .addr_in(write ? write_address : read_address),
        .we_in(write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(read | write)
    );

endmodule
