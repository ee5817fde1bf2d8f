module ntd_registers (
  input clk,
  input logic_reset_n,
  input config_reset_n,
  input request,
  input hold_write,
  input [3:0] hold_address,
  input [15:0] hold_data,
  output reg done,
  output reg [15:0] read_data,
  input [8:0] status,
  output reg [127:0] scales,
  output reg [7:0] slot_select
);
  wire request_seen;
  wire config_running;

  ntd_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // the port is ignored while its reset is in force, also at power-up
  ntd_sync u_config_sync (
    .clk(clk),
    .d(config_reset_n),
    .q(config_running)
  );

  // the access runs once on the rising request, and again after a core reset
  // if the request is still up
  wire access = request_seen & ~done & config_running;
  wire write = access & hold_write;

  // done holds through a port reset, so that the port can tell the access
  // was carried out
  always @(posedge clk) begin
    if (!logic_reset_n) begin
      done <= 1'b0;
    end else begin
      done <= request_seen & (config_running | done);
    end
  end

  // level scales
  genvar level;
  generate
    for (level = 0; level < 8; level = level + 1) begin : g_scale
      always @(posedge clk) begin
        if (!logic_reset_n) begin
          scales[16 * level +: 16] <= 16'd16 << level;
        end else if (write && hold_address == level) begin
          scales[16 * level +: 16] <= hold_data;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      slot_select <= 8'hE4;
    end else if (write && hold_address == 4'd8) begin
      slot_select <= hold_data[7:0];
    end
  end

  // read data for the register port
  reg [15:0] selected;

  always @(*) begin
    case (hold_address)
      4'd0: selected = scales[15:0];
      4'd1: selected = scales[31:16];
      4'd2: selected = scales[47:32];
      4'd3: selected = scales[63:48];
      4'd4: selected = scales[79:64];
      4'd5: selected = scales[95:80];
      4'd6: selected = scales[111:96];
      4'd7: selected = scales[127:112];
      4'd8: selected = {8'd0, slot_select};
      4'd9: selected = {7'd0, status};
      default: selected = 16'd0;
    endcase
  end

  // held through a core reset, as an acknowledge may still take it
  always @(posedge clk) begin
    if (access & logic_reset_n) begin
      read_data <= selected;
    end
  end
endmodule
