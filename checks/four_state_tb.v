`timescale 1ps / 1ps

module four_state_tb;
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg req_valid = 1'b0;
  reg [39:0] req_data = 40'd0;
  reg tex_ready = 1'b1;
  reg fill_valid = 1'b0;
  reg [11:0] fill_addr = 12'd0;
  reg [255:0] fill_data = 256'd0;
  reg cfg_req = 1'b0;
  reg cfg_we = 1'b0;
  reg [3:0] cfg_addr = 4'd0;
  reg [31:0] cfg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg [18:0] scan_in = 19'd0;

  wire req_ready;
  wire tex_valid;
  wire [71:0] tex_data;
  wire fill_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [18:0] scan_out;

  ntd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk 943 ps, cfg_clk 8 ns
  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always begin
    #4000 cfg_clk = 1'b1;
    #4000 cfg_clk = 1'b0;
  end

  // edge counts from the assertion of both resets at time 0
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer core_release_edge = -1;

  always @(posedge clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
  end

  // samples taken mid-cycle, after every register has settled
  integer unknown_samples = 0;
  integer core_samples = 0;
  integer cfg_samples = 0;
  integer lane_samples = 0;

  task report_unknown;
    input [8 * 24 - 1:0] name;
    input [7:0] value;
    begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 20) begin
        $display("four-state: %0s = %0b at %0t ps, clk edge %0d", name, value, $time, core_edges);
      end
    end
  endtask

  // The top's ready, valid and acknowledge outputs are held at 0 from the
  // third edge of their clock after their reset is asserted, so they are
  // checked from there on, through the reset and after it.
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      core_samples = core_samples + 1;
      if (^req_ready === 1'bx) report_unknown("req_ready", req_ready);
      if (^tex_valid === 1'bx) report_unknown("tex_valid", tex_valid);
      if (^fill_ready === 1'bx) report_unknown("fill_ready", fill_ready);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= 3) begin
      cfg_samples = cfg_samples + 1;
      if (^cfg_ack === 1'bx) report_unknown("cfg_ack", cfg_ack);
    end
  end

  // lane ports from the fourth edge after the core reset is released, the
  // edge at which the top's ready outputs leave reset
  task check_lane;
    input [8 * 8 - 1:0] lane;
    input [3:0] handshakes;
    input wfill_valid;
    input [7:0] bank_req;
    input [7:0] bank_grant;
    input [7:0] entry_valid;
    begin
      if (^handshakes[3] === 1'bx) report_unknown({lane, " job_ready"}, handshakes[3]);
      if (^handshakes[2] === 1'bx) report_unknown({lane, " job_valid"}, handshakes[2]);
      if (^handshakes[1] === 1'bx) report_unknown({lane, " result_valid"}, handshakes[1]);
      if (^handshakes[0] === 1'bx) report_unknown({lane, " result_ready"}, handshakes[0]);
      if (^wfill_valid === 1'bx) report_unknown({lane, " wfill_valid"}, wfill_valid);
      if (^bank_req === 1'bx) report_unknown({lane, " bank_req"}, bank_req);
      if (^bank_grant === 1'bx) report_unknown({lane, " bank_grant"}, bank_grant);
      if (^entry_valid === 1'bx) report_unknown({lane, " entry_valid"}, entry_valid);
    end
  endtask

  always @(negedge clk) begin
    if (core_release_edge >= 0 && core_edges >= core_release_edge + 4) begin
      lane_samples = lane_samples + 1;
      check_lane("u_lane0", {dut.u_lane0.job_ready, dut.u_lane0.job_valid, dut.u_lane0.result_valid, dut.u_lane0.result_ready},
                 dut.u_lane0.wfill_valid, dut.u_lane0.bank_req, dut.u_lane0.bank_grant, dut.u_lane0.entry_valid);
      check_lane("u_lane1", {dut.u_lane1.job_ready, dut.u_lane1.job_valid, dut.u_lane1.result_valid, dut.u_lane1.result_ready},
                 dut.u_lane1.wfill_valid, dut.u_lane1.bank_req, dut.u_lane1.bank_grant, dut.u_lane1.entry_valid);
      check_lane("u_lane2", {dut.u_lane2.job_ready, dut.u_lane2.job_valid, dut.u_lane2.result_valid, dut.u_lane2.result_ready},
                 dut.u_lane2.wfill_valid, dut.u_lane2.bank_req, dut.u_lane2.bank_grant, dut.u_lane2.entry_valid);
      check_lane("u_lane3", {dut.u_lane3.job_ready, dut.u_lane3.job_valid, dut.u_lane3.result_valid, dut.u_lane3.result_ready},
                 dut.u_lane3.wfill_valid, dut.u_lane3.bank_req, dut.u_lane3.bank_grant, dut.u_lane3.entry_valid);
    end
  end

  // texel port, with tex_ready low in one cycle of four
  integer texels = 0;

  always @(posedge clk) begin
    if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
      texels = texels + 1;
    end
  end

  always @(negedge clk) begin
    tex_ready <= (core_edges % 4) != 1;
  end

  integer fill_words = 0;
  integer register_accesses = 0;
  integer register_reads = 0;

  task fill_word;
    input [11:0] address;
    input [255:0] word;
    begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_addr = address;
      fill_data = word;
      while (fill_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      fill_valid = 1'b0;
      fill_words = fill_words + 1;
    end
  endtask

  task request;
    input [14:0] u;
    input [14:0] v;
    input [1:0] material;
    input [7:0] tag;
    begin
      @(negedge clk);
      req_valid = 1'b1;
      req_data = {tag, material, v, u};
      while (req_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(negedge clk);
      req_valid = 1'b0;
    end
  endtask

  task register_access;
    input write;
    input [3:0] address;
    input [31:0] data;
    begin
      @(negedge cfg_clk);
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      cfg_req = 1'b1;
      while (cfg_ack !== 1'b1) begin
        @(negedge cfg_clk);
      end
      if (!write) begin
        register_reads = register_reads + 1;
        if (^cfg_rdata === 1'bx) begin
          unknown_samples = unknown_samples + 1;
          if (unknown_samples <= 20) begin
            $display("four-state: cfg_rdata = %h on a read of register %0d at %0t ps", cfg_rdata, address, $time);
          end
        end
      end
      cfg_req = 1'b0;
      while (cfg_ack !== 1'b0) begin
        @(negedge cfg_clk);
      end
      register_accesses = register_accesses + 1;
    end
  endtask

  // both resets from time 0 at their minimum lengths, 16 clk and 8 cfg_clk
  // cycles, so that the core leaves its reset first
  initial begin
    wait (core_edges == 16);
    #100 rst_n = 1'b1;
    core_release_edge = core_edges;
  end

  initial begin
    wait (cfg_edges == 8);
    #100 cfg_rst_n = 1'b1;
  end

  // traffic: every register read once both resets are over, a register write
  // and two reads, two table words, one weight word of slot 0 closed by its B3
  // word, and eight requests over all materials
  integer index;
  integer address_index;
  integer sent = 0;
  integer cycles_at_end;

  initial begin
    wait (cfg_rst_n === 1'b1 && rst_n === 1'b1);
    for (address_index = 0; address_index < 16; address_index = address_index + 1) begin
      register_access(1'b0, address_index[3:0], 32'd0);
    end
    register_access(1'b1, 4'd0, 32'h0000_0011);
    register_access(1'b0, 4'd0, 32'd0);
    register_access(1'b0, 4'd9, 32'd0);
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (6) @(posedge clk);
    fill_word(12'h000, {8{32'h0102_7F80}});
    fill_word(12'h523, {8{32'hFF01_80C3}});
    fill_word(12'h800, {32{8'h81}});
    fill_word(12'h85F, {224'd0, 8'd0, 8'd3, 8'd2, 8'd1});
    for (index = 0; index < 8; index = index + 1) begin
      request(15'h1234 + 15'd977 * index, 15'h0ABC + 15'd1553 * index, index[1:0], 8'h40 + index);
      sent = sent + 1;
    end
    repeat (400) @(posedge clk);
    wait (register_accesses == 19);
    cycles_at_end = core_edges;

    $display("four-state: %0d register accesses, %0d fill words, %0d requests and %0d texels in %0d clk cycles",
             register_accesses, fill_words, sent, texels, cycles_at_end);
    $display("four-state: %0d core, %0d register-port, %0d lane and %0d register read samples", core_samples,
             cfg_samples, lane_samples, register_reads);
    if (texels != sent || register_accesses != 19) begin
      $display("four-state: traffic did not complete");
    end
    if (unknown_samples == 0 && texels == sent && register_accesses == 19 && lane_samples > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d unknown samples", unknown_samples);
    end
    $finish;
  end

  // watchdog
  initial begin
    #4000000;
    $display("four-state: watchdog at %0t ps", $time);
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end
endmodule
