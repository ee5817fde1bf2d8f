module ICGx1_ASAP7_75t_R (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg enable;

    // enable latch, open while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable = ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule
