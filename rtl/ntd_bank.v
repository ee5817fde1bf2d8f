module ntd_bank (
  input clk,
  input logic_reset_n,
  input [3:0] lane_request,
  input [43:0] lane_address,
  input [7:0] lane_tag,
  input fill_write,
  input [7:0] fill_word,
  input [255:0] fill_data,
  output reg [3:0] grant,
  output reg [3:0] entry_valid,
  output reg [1:0] entry_tag,
  output reg [31:0] entry_data
);
  // round-robin order starts after the last lane served; a lane granted in the
  // previous cycle still shows the same request and is masked
  reg [3:0] last;
  wire [3:0] allowed = ~grant & {4{~fill_write}};
  wire [15:0] ahead;

  assign ahead[3:0] = {last[0] | last[1] | last[2], last[0] | last[1], last[0], 1'b0};
  assign ahead[7:4] = {last[1] | last[2], last[1], 1'b0, last[1] | last[2] | last[3]};
  assign ahead[11:8] = {last[2], 1'b0, last[2] | last[3] | last[0], last[2] | last[3]};
  assign ahead[15:12] = {1'b0, last[3] | last[0] | last[1], last[3] | last[0], last[3]};

  wire [3:0] winner;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_lane
      assign winner[index] = lane_request[index] & allowed[index] & ~|(lane_request & ahead[4 * index +: 4]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      grant <= 4'd0;
      last <= 4'b1000;
    end else begin
      grant <= winner;
      if (|winner) begin
        last <= winner;
      end
    end
  end

  // address to the memory in the cycle of the grant
  wire [10:0] lane_hash = ({11{winner[0]}} & lane_address[10:0])
                        | ({11{winner[1]}} & lane_address[21:11])
                        | ({11{winner[2]}} & lane_address[32:22])
                        | ({11{winner[3]}} & lane_address[43:33]);
  wire [1:0] lane_beat = ({2{winner[0]}} & lane_tag[1:0])
                       | ({2{winner[1]}} & lane_tag[3:2])
                       | ({2{winner[2]}} & lane_tag[5:4])
                       | ({2{winner[3]}} & lane_tag[7:6]);
  wire [7:0] word = lane_hash[10:3] | ({8{fill_write}} & fill_word);
  wire [255:0] read_word;

  ntd_table_memory u_memory (
    .clk(clk),
    .enable(fill_write | (|winner)),
    .write(fill_write),
    .address(word),
    .write_data(fill_data),
    .read_data(read_word)
  );

  // entry select, then the broadcast register in the routing strip
  reg [2:0] read_entry;
  reg [1:0] read_tag;
  reg [3:0] selected_lane;
  reg [1:0] selected_tag;
  reg [31:0] selected_data;

  always @(posedge clk) begin
    read_entry <= lane_hash[2:0];
    read_tag <= lane_beat;
    selected_data <= read_word[{read_entry, 5'd0} +: 32];
    selected_tag <= read_tag;
    entry_tag <= selected_tag;
    entry_data <= selected_data;
  end

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      selected_lane <= 4'd0;
      entry_valid <= 4'd0;
    end else begin
      selected_lane <= grant;
      entry_valid <= selected_lane;
    end
  end
endmodule
