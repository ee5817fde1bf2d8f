module ntd_register_port (
  input cfg_clk,
  input port_reset_n,
  input logic_reset_n,
  input cfg_req,
  input cfg_we,
  input [3:0] cfg_addr,
  input [15:0] cfg_wdata,
  output reg cfg_ack,
  output reg [15:0] cfg_rdata,
  output reg request,
  output reg hold_write,
  output reg [3:0] hold_address,
  output reg [15:0] hold_data,
  input done,
  input [15:0] read_data
);
  wire done_seen;
  reg stale;

  ntd_sync u_done_sync (
    .clk(cfg_clk),
    .d(done),
    .q(done_seen)
  );

  wire begin_access = cfg_req & ~request & ~cfg_ack & ~done_seen;
  wire finish_access = request & ~cfg_ack & done_seen;
  wire end_request = request & cfg_ack & ~cfg_req;
  wire end_access = ~request & cfg_ack & ~done_seen;

  // request and acknowledge levels
  always @(posedge cfg_clk) begin
    if (!logic_reset_n) begin
      request <= 1'b0;
    end else if (begin_access) begin
      request <= 1'b1;
    end else if (end_request) begin
      request <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!port_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'd0;
    end else if (finish_access) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= cfg_we ? 16'd0 : read_data;
    end else if (end_access) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'd0;
    end
  end

  // a request still high at the end of a reset was taken before it, so it is
  // replayed as a read and a write is not repeated
  always @(posedge cfg_clk) begin
    if (!logic_reset_n) begin
      stale <= cfg_req;
    end else if (!cfg_req) begin
      stale <= 1'b0;
    end
  end

  // held for the core while the request is up
  always @(posedge cfg_clk) begin
    if (!request) begin
      hold_write <= cfg_we & ~stale;
      hold_address <= cfg_addr;
      hold_data <= cfg_wdata;
    end
  end
endmodule
