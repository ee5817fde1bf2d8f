module ntd_register_port (
  input cfg_clk,
  input port_reset_n,
  input logic_reset_n,
  input core_reset_n,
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
  wire core_running;
  reg stale;
  reg unconfirmed;
  reg acknowledged;
  reg kept;
  reg held_write;

  ntd_sync u_done_sync (
    .clk(cfg_clk),
    .d(done),
    .q(done_seen)
  );

  // core reset, with the delay of done
  ntd_sync u_core_sync (
    .clk(cfg_clk),
    .d(core_reset_n),
    .q(core_running)
  );

  wire begin_access = cfg_req & ~request & ~cfg_ack & ~done_seen;
  wire finish_access = request & ~cfg_ack & done_seen & core_running;
  wire end_request = request & cfg_ack & ~cfg_req & ~unconfirmed & core_running;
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
      cfg_rdata <= held_write ? 16'd0 : read_data;
    end else if (end_access) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'd0;
    end
  end

  // a core reset that begins up to two edges before cfg_ack rises, or on that
  // edge, may undo the access, so the request stays up until the core is seen
  // running one edge past it, and after a core reset until the core has done the
  // access again
  always @(posedge cfg_clk) begin
    if (!port_reset_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= cfg_ack;
    end
  end

  always @(posedge cfg_clk) begin
    if (!logic_reset_n) begin
      unconfirmed <= 1'b0;
    end else if (begin_access | (request & ~core_running)) begin
      unconfirmed <= 1'b1;
    end else if (acknowledged & done_seen & core_running) begin
      unconfirmed <= 1'b0;
    end
  end

  // an access acknowledged and confirmed when a port reset lowers cfg_ack, and
  // whose cfg_req outlasts the reset, is repeated as a read, since the core has
  // carried it out; any other is repeated in full. The mark is taken on the port
  // reset edge and cleared whenever the core is in reset, which undoes the access
  always @(posedge cfg_clk) begin
    if (!cfg_req | !core_running) begin
      stale <= 1'b0;
    end else if (!port_reset_n & logic_reset_n) begin
      stale <= request & cfg_ack & ~unconfirmed;
    end
  end

  // the access begun for this cfg_req, kept until cfg_req falls
  always @(posedge cfg_clk) begin
    if (!cfg_req) begin
      kept <= 1'b0;
    end else if (begin_access & logic_reset_n) begin
      kept <= 1'b1;
    end
  end

  // held for the core while the request is up. A repeat after a reset takes the
  // access as it was begun, since the driver may have changed the bus once it saw
  // cfg_ack
  always @(posedge cfg_clk) begin
    if (!request) begin
      if (!kept) begin
        held_write <= cfg_we;
        hold_address <= cfg_addr;
        hold_data <= cfg_wdata;
      end
      hold_write <= (kept ? held_write : cfg_we) & ~stale;
    end
  end
endmodule
