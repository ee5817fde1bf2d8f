module ntd_fill (
  input clk,
  input port_reset_n,
  input fill_valid,
  output reg fill_ready,
  input [11:0] fill_addr,
  input [255:0] fill_data,
  input [3:0] slot_drained,
  output [7:0] table_write,
  output [7:0] table_word,
  output [255:0] table_data,
  output reg wfill_valid,
  output [6:0] wfill_addr,
  output [255:0] wfill_data,
  output weight_write,
  output [1:0] weight_slot,
  output weight_last,
  output [3:0] weight_waiting
);
  reg pin_valid;
  reg [11:0] pin_addr;
  reg [255:0] pin_data;

  always @(posedge clk) begin
    if (fill_ready) begin
      pin_addr <= fill_addr;
      pin_data <= fill_data;
    end
  end

  // table words go to their bank in the cycle after the transfer
  wire pin_table = pin_valid & ~pin_addr[11];

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bank
      assign table_write[index] = pin_table & (pin_addr[10:8] == index);
    end
  endgenerate

  assign table_word = pin_addr[7:0];
  assign table_data = pin_data;

  // a weight word waits in the pin register until its slot has drained, is
  // sent to the lanes for one cycle, and leaves after it
  wire pin_weight = pin_valid & (pin_addr[11:7] == 5'b10000);
  wire [1:0] pin_slot = pin_addr[4:2] == 3'b111 ? {~pin_addr[6], pin_addr[5]} : pin_addr[6:5];
  wire write_now = pin_weight & ~wfill_valid & slot_drained[pin_slot];

  assign wfill_addr = pin_addr[6:0];
  assign wfill_data = pin_data;

  // fill_ready falls on the edge after a weight word arrives, so the words
  // behind it are not taken until it has been written
  wire weight_arrives = fill_valid & (fill_addr[11:7] == 5'b10000);

  always @(posedge clk) begin
    if (!port_reset_n) begin
      pin_valid <= 1'b0;
      wfill_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      pin_valid <= fill_ready ? fill_valid : pin_valid & ~wfill_valid;
      wfill_valid <= write_now;
      fill_ready <= fill_ready ? ~weight_arrives : ~pin_valid | wfill_valid | write_now;
    end
  end

  // slot events for the tracker
  assign weight_write = write_now;
  assign weight_slot = pin_slot;
  assign weight_last = pin_addr[4:0] == 5'b11111;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_slot
      assign weight_waiting[index] = pin_weight & ~wfill_valid & (pin_slot == index);
    end
  endgenerate
endmodule
