module ntd_scale_multiplier (
  input clk,
  input [14:0] coordinate,
  input [15:0] scale,
  output reg [11:0] cell_index,
  output reg [7:0] fraction
);
  // one product for each scale nibble, then their sum; the hash reads only
  // cell index bits 11:0, so product bits above 26 are not formed
  reg [18:0] nibble_product0;
  reg [18:0] nibble_product1;
  reg [18:0] nibble_product2;
  reg [14:0] nibble_product3;

  always @(posedge clk) begin
    nibble_product0 <= coordinate * scale[3:0];
    nibble_product1 <= coordinate * scale[7:4];
    nibble_product2 <= coordinate * scale[11:8];
    nibble_product3 <= coordinate * scale[15:12];
  end

  // two carry-save steps and one adder, written out because the generic
  // mapping of a four-operand sum chains its adders
  wire [26:0] term0 = {8'd0, nibble_product0};
  wire [26:0] term1 = {4'd0, nibble_product1, 4'd0};
  wire [26:0] term2 = {nibble_product2, 8'd0};
  wire [26:0] term3 = {nibble_product3, 12'd0};
  wire [26:0] first_sum = term0 ^ term1 ^ term2;
  wire [26:0] first_carry = {(term0[25:0] & term1[25:0]) | (term0[25:0] & term2[25:0]) | (term1[25:0] & term2[25:0]), 1'b0};
  wire [26:0] second_sum = first_sum ^ first_carry ^ term3;
  wire [26:0] second_carry = {(first_sum[25:0] & first_carry[25:0]) | (first_sum[25:0] & term3[25:0]) | (first_carry[25:0] & term3[25:0]), 1'b0};

  // bits 6:0 of the sum only carry into the fraction
  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] product = second_sum + second_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    cell_index <= product[26:15];
    fraction <= product[14:7];
  end
endmodule
