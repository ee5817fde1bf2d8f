module ntd_top (
  input clk,
  input rst_n,
  input req_valid,
  output req_ready,
  input [39:0] req_data,
  output tex_valid,
  input tex_ready,
  output [71:0] tex_data,
  input fill_valid,
  output fill_ready,
  input [11:0] fill_addr,
  input [255:0] fill_data,
  input cfg_clk,
  input cfg_rst_n,
  input cfg_req,
  output cfg_ack,
  input cfg_we,
  input [3:0] cfg_addr,
  // every register reads bits 31:16 as 0, so they are not taken
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] cfg_rdata,
  input scan_en,
  // chains 16 to 18 are the top's own and are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input [18:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [18:0] scan_out
);
  // resets
  wire port_reset_n;
  wire logic_reset_n;
  wire cfg_port_reset_n;
  wire cfg_logic_reset_n;

  ntd_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .port_reset_n(port_reset_n),
    .logic_reset_n(logic_reset_n)
  );

  ntd_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_n(cfg_rst_n),
    .port_reset_n(cfg_port_reset_n),
    .logic_reset_n(cfg_logic_reset_n)
  );

  // register port and core registers
  wire cfg_request;
  wire hold_write;
  wire [3:0] hold_address;
  wire [15:0] hold_data;
  wire register_done;
  wire [15:0] register_read_data;
  wire [15:0] cfg_read_data;
  wire [8:0] status;
  wire [127:0] scales;
  wire [7:0] slot_select;

  ntd_register_port u_register_port (
    .cfg_clk(cfg_clk),
    .port_reset_n(cfg_port_reset_n),
    .logic_reset_n(cfg_logic_reset_n),
    .core_reset_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[15:0]),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_read_data),
    .request(cfg_request),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .done(register_done),
    .read_data(register_read_data)
  );

  assign cfg_rdata = {16'd0, cfg_read_data};

  ntd_registers u_registers (
    .clk(clk),
    .logic_reset_n(logic_reset_n),
    .config_reset_n(cfg_rst_n),
    .request(cfg_request),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .done(register_done),
    .read_data(register_read_data),
    .status(status),
    .scales(scales),
    .slot_select(slot_select)
  );

  // requests, hash and dispatch
  wire [3:0] job_ready;
  wire [3:0] job_valid;
  wire [535:0] job_data;
  wire [3:0] slot_held;
  wire [3:0] slot_drained;
  wire tracker_full;
  wire start;
  wire beat_valid;
  wire [1:0] beat;
  wire [14:0] coordinate_u;
  wire [14:0] coordinate_v;
  wire [7:0] request_tag;
  wire [1:0] request_slot;
  wire [1:0] request_lane;
  wire hash_valid;
  wire [1:0] hash_lane;
  wire [133:0] hash_beat;

  ntd_request_intake u_request_intake (
    .clk(clk),
    .port_reset_n(port_reset_n),
    .logic_reset_n(logic_reset_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .job_ready(job_ready),
    .slot_select(slot_select),
    .slot_held(slot_held),
    .tracker_full(tracker_full),
    .start(start),
    .beat_valid(beat_valid),
    .beat(beat),
    .coordinate_u(coordinate_u),
    .coordinate_v(coordinate_v),
    .tag(request_tag),
    .slot(request_slot),
    .lane(request_lane)
  );

  ntd_hash u_hash (
    .clk(clk),
    .logic_reset_n(logic_reset_n),
    .start(start),
    .beat_valid(beat_valid),
    .beat(beat),
    .coordinate_u(coordinate_u),
    .coordinate_v(coordinate_v),
    .tag(request_tag),
    .slot(request_slot),
    .lane(request_lane),
    .scales(scales),
    .out_valid(hash_valid),
    .out_lane(hash_lane),
    .out_beat(hash_beat)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_dispatch
      ntd_dispatch #(
        .LANE(lane)
      ) u_dispatch (
        .clk(clk),
        .logic_reset_n(logic_reset_n),
        .beat_valid(hash_valid),
        .beat_lane(hash_lane),
        .beat_data(hash_beat),
        .job_valid(job_valid[lane]),
        .job_data(job_data[134 * lane +: 134])
      );
    end
  endgenerate

  // fill port and slot hold-off
  wire [7:0] table_write;
  wire [7:0] table_word;
  wire [255:0] table_data;
  wire wfill_valid;
  wire [6:0] wfill_addr;
  wire [255:0] wfill_data;
  wire weight_write;
  wire [1:0] weight_slot;
  wire weight_last;
  wire [3:0] weight_waiting;
  wire texel_sent;

  ntd_fill u_fill (
    .clk(clk),
    .port_reset_n(port_reset_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .slot_drained(slot_drained),
    .table_write(table_write),
    .table_word(table_word),
    .table_data(table_data),
    .wfill_valid(wfill_valid),
    .wfill_addr(wfill_addr),
    .wfill_data(wfill_data),
    .weight_write(weight_write),
    .weight_slot(weight_slot),
    .weight_last(weight_last),
    .weight_waiting(weight_waiting)
  );

  ntd_slot_tracker u_slot_tracker (
    .clk(clk),
    .logic_reset_n(logic_reset_n),
    .admit(start),
    .admit_slot(request_slot),
    .texel_sent(texel_sent),
    .weight_write(weight_write),
    .weight_slot(weight_slot),
    .weight_last(weight_last),
    .weight_waiting(weight_waiting),
    .slot_held(slot_held),
    .slot_drained(slot_drained),
    .full(tracker_full),
    .status(status)
  );

  // banks
  wire [31:0] bank_req;
  wire [351:0] bank_addr;
  wire [63:0] bank_tag;
  wire [31:0] bank_grant;
  wire [31:0] entry_valid;
  wire [15:0] entry_tag;
  wire [255:0] entry_data;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [3:0] lane_request;
      wire [43:0] lane_address;
      wire [7:0] lane_tag;
      wire [3:0] grant;
      wire [3:0] valid;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign lane_request[lane] = bank_req[8 * lane + bank];
        assign lane_address[11 * lane +: 11] = bank_addr[88 * lane + 11 * bank +: 11];
        assign lane_tag[2 * lane +: 2] = bank_tag[16 * lane + 2 * bank +: 2];
        assign bank_grant[8 * lane + bank] = grant[lane];
        assign entry_valid[8 * lane + bank] = valid[lane];
      end

      ntd_bank u_bank (
        .clk(clk),
        .logic_reset_n(logic_reset_n),
        .lane_request(lane_request),
        .lane_address(lane_address),
        .lane_tag(lane_tag),
        .fill_write(table_write[bank]),
        .fill_word(table_word),
        .fill_data(table_data),
        .grant(grant),
        .entry_valid(valid),
        .entry_tag(entry_tag[2 * bank +: 2]),
        .entry_data(entry_data[32 * bank +: 32])
      );
    end
  endgenerate

  // lanes, reset from the logic reset register
  wire [3:0] result_valid;
  wire [3:0] result_ready;
  wire [287:0] result_data;

  ntd_lane u_lane0 (
    .clk(clk),
    .rst_n(logic_reset_n),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_data(job_data[133:0]),
    .result_valid(result_valid[0]),
    .result_ready(result_ready[0]),
    .result_data(result_data[71:0]),
    .bank_req(bank_req[7:0]),
    .bank_addr(bank_addr[87:0]),
    .bank_tag(bank_tag[15:0]),
    .bank_grant(bank_grant[7:0]),
    .entry_valid(entry_valid[7:0]),
    .entry_tag(entry_tag),
    .entry_data(entry_data),
    .wfill_valid(wfill_valid),
    .wfill_addr(wfill_addr),
    .wfill_data(wfill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  ntd_lane u_lane1 (
    .clk(clk),
    .rst_n(logic_reset_n),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_data(job_data[267:134]),
    .result_valid(result_valid[1]),
    .result_ready(result_ready[1]),
    .result_data(result_data[143:72]),
    .bank_req(bank_req[15:8]),
    .bank_addr(bank_addr[175:88]),
    .bank_tag(bank_tag[31:16]),
    .bank_grant(bank_grant[15:8]),
    .entry_valid(entry_valid[15:8]),
    .entry_tag(entry_tag),
    .entry_data(entry_data),
    .wfill_valid(wfill_valid),
    .wfill_addr(wfill_addr),
    .wfill_data(wfill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ntd_lane u_lane2 (
    .clk(clk),
    .rst_n(logic_reset_n),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_data(job_data[401:268]),
    .result_valid(result_valid[2]),
    .result_ready(result_ready[2]),
    .result_data(result_data[215:144]),
    .bank_req(bank_req[23:16]),
    .bank_addr(bank_addr[263:176]),
    .bank_tag(bank_tag[47:32]),
    .bank_grant(bank_grant[23:16]),
    .entry_valid(entry_valid[23:16]),
    .entry_tag(entry_tag),
    .entry_data(entry_data),
    .wfill_valid(wfill_valid),
    .wfill_addr(wfill_addr),
    .wfill_data(wfill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ntd_lane u_lane3 (
    .clk(clk),
    .rst_n(logic_reset_n),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_data(job_data[535:402]),
    .result_valid(result_valid[3]),
    .result_ready(result_ready[3]),
    .result_data(result_data[287:216]),
    .bank_req(bank_req[31:24]),
    .bank_addr(bank_addr[351:264]),
    .bank_tag(bank_tag[63:48]),
    .bank_grant(bank_grant[31:24]),
    .entry_valid(entry_valid[31:24]),
    .entry_tag(entry_tag),
    .entry_data(entry_data),
    .wfill_valid(wfill_valid),
    .wfill_addr(wfill_addr),
    .wfill_data(wfill_data),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // result stages
  // Each lane's result is registered beside the lane, so that the bus that
  // crosses up to three lanes to the merge unit starts at a flip-flop and not
  // behind the lane's clock-to-output delay.
  wire [3:0] held_valid;
  wire [3:0] held_ready;
  wire [287:0] held_data;

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_result
      ntd_result_stage u_stage (
        .clk(clk),
        .port_reset_n(port_reset_n),
        .lane_valid(result_valid[stage]),
        .lane_ready(result_ready[stage]),
        .lane_data(result_data[72 * stage +: 72]),
        .held_valid(held_valid[stage]),
        .held_ready(held_ready[stage]),
        .held_data(held_data[72 * stage +: 72])
      );
    end
  endgenerate

  // texel merge
  ntd_merge u_merge (
    .clk(clk),
    .port_reset_n(port_reset_n),
    .logic_reset_n(logic_reset_n),
    .result_valid(held_valid),
    .result_ready(held_ready),
    .result_data(held_data),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .texel_sent(texel_sent)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[18:16] = 3'd0;
endmodule
