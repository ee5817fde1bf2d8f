module ntd_slot_tracker (
  input clk,
  input logic_reset_n,
  input admit,
  input [1:0] admit_slot,
  input texel_sent,
  input weight_write,
  input [1:0] weight_slot,
  input weight_last,
  input [3:0] weight_waiting,
  output [3:0] slot_held,
  output [3:0] slot_drained,
  output full,
  output [8:0] status
);
  // slots of the texels in flight, oldest first; texels leave in order
  reg [63:0] order;
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [3:0] closed;
  reg [23:0] count;
  reg admitted;
  reg [1:0] admitted_slot;

  // admissions are counted a cycle late to keep them off the admission path,
  // so a slot with an admission still to count is not drained
  always @(posedge clk) begin
    if (!logic_reset_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit;
    end
  end

  always @(posedge clk) begin
    admitted_slot <= admit_slot;
  end

  wire [1:0] sent_slot = order[{read_pointer[4:0], 1'b0} +: 2];

  // each entry has a register of its own, because Yosys through read_slang
  // lost the upper entries of a variable part-select on the left side
  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : g_order
      always @(posedge clk) begin
        if (admitted && write_pointer[4:0] == entry) begin
          order[2 * entry +: 2] <= admitted_slot;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, admitted};
      read_pointer <= read_pointer + {5'd0, texel_sent};
    end
  end

  // full one entry early, for the admission still to be counted
  wire [5:0] occupancy = write_pointer - read_pointer;
  assign full = occupancy[5] | (&occupancy[4:0]);

  // texels in flight for each slot
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_slot
      wire up = admitted & (admitted_slot == index);
      wire down = texel_sent & (sent_slot == index);

      always @(posedge clk) begin
        if (!logic_reset_n) begin
          count[6 * index +: 6] <= 6'd0;
        end else if (up & ~down) begin
          count[6 * index +: 6] <= count[6 * index +: 6] + 6'd1;
        end else if (down & ~up) begin
          count[6 * index +: 6] <= count[6 * index +: 6] - 6'd1;
        end
      end

      assign slot_drained[index] = (count[6 * index +: 6] == 6'd0) & ~up;
    end
  endgenerate

  // a slot is closed from the write of any word of its image until its B3
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_closed
      always @(posedge clk) begin
        if (!logic_reset_n) begin
          closed[index] <= 1'b0;
        end else if (weight_write && weight_slot == index) begin
          closed[index] <= ~weight_last;
        end
      end
    end
  endgenerate

  assign slot_held = closed | weight_waiting;
  wire [3:0] busy;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_busy
      assign busy[index] = count[6 * index +: 6] != 6'd0;
    end
  endgenerate

  assign status = {~|busy, busy, closed};
endmodule
