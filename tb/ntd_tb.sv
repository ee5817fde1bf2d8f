module ntd_tb;
  import ntd_scoreboard::*;

  // ports of the block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [39:0] req_data = '0;
  logic tex_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [11:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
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

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
  end

  // clocks
  initial begin
    #0;
    clk_high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
    clk_low = period_ns * 1ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // cfg_clk runs at 8 ns with no fixed phase to clk
  initial begin
    #(1.37ns);
    forever begin
      cfg_clk = 1'b1;
      #(4ns);
      cfg_clk = 1'b0;
      #(4ns);
    end
  end

  texel_scoreboard board = new();

  // gaps, stalls and junk come from their own source, so that test contents do not follow the block's timing
  random_source driver_random = new(64'd2);
  longint cycle = 0;
  longint cfg_cycle = 0;

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  // core-side drivers
  logic [39:0] request_queue [$];
  logic [267:0] fill_queue [$];
  int request_gap_percent = 0;
  int fill_gap_percent = 0;
  int tex_stall_percent = 0;
  bit req_ready_sampled = 1'b0;
  bit fill_ready_sampled = 1'b0;
  bit tex_valid_sampled = 1'b0;
  logic [71:0] tex_data_sampled = '0;
  bit req_valid_driven = 1'b0;
  bit fill_valid_driven = 1'b0;
  bit tex_ready_driven = 1'b0;
  bit tex_ready_plan [$];
  logic [39:0] req_data_driven = '0;
  logic [11:0] fill_addr_driven = '0;
  logic [255:0] fill_data_driven = '0;
  int progress_idle = 0;
  int fill_idle = 0;
  longint first_request_after_reset = -1;
  longint first_fill_after_reset = -1;
  longint first_req_ready = -1;
  longint first_fill_ready = -1;
  int tag_next = 0;

  // core reset edges, counted in rising edges of clk
  realtime clk_edge_time = 0;
  realtime rst_fall_time = -1;
  realtime rst_rise_time = -1;
  bit rst_fall_new = 1'b1;
  bit rst_rise_new = 1'b0;
  longint core_fall1 = -1;
  longint core_rise1 = -1;
  bit core_in_reset = 1'b1;
  bit reset_acted = 1'b0;
  int core_resets = 0;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_fall_new = 1'b1;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    rst_rise_new = 1'b1;
  end

  // ready and valid outputs are 0 from the third edge after rst_n falls to the fourth after it rises
  function automatic bit core_window();
    if (core_fall1 < 0) return 1'b0;
    if (core_in_reset) return cycle >= core_fall1 + 2;
    return cycle <= core_rise1 + 2;
  endfunction

  task automatic core_step();
    bit request_fire;
    bit fill_fire;
    bit texel_fire;
    bit judged;
    board.cycle = cycle;

    // reset edges
    if (rst_fall_new && clk_edge_time > rst_fall_time) begin
      rst_fall_new = 1'b0;
      core_fall1 = cycle;
      core_in_reset = 1'b1;
      reset_acted = 1'b0;
    end
    if (rst_rise_new && clk_edge_time > rst_rise_time) begin
      rst_rise_new = 1'b0;
      core_rise1 = cycle;
      core_in_reset = 1'b0;
    end
    judged = core_fall1 >= 0 && cycle >= core_fall1 + 2;

    // transfers at this edge
    request_fire = req_valid_driven && req_ready_sampled;
    fill_fire = fill_valid_driven && fill_ready_sampled;
    texel_fire = tex_valid_sampled && tex_ready_driven;
    if (judged && core_in_reset && !reset_acted) begin
      // a transfer on the edge at which the ready outputs fall is discarded
      reset_acted = 1'b1;
      core_resets++;
      board.core_reset(core_fall1);
      cfg_core_reset_seen();
      if (fill_fire && fill_addr_driven < 12'h800) board.table_uncertain[fill_addr_driven[10:0]] = 1'b1;
      first_request_after_reset = -1;
      first_fill_after_reset = -1;
      first_req_ready = -1;
      first_fill_ready = -1;
    end else if (cycle >= 3 && !(judged && core_window())) begin
      if (texel_fire) board.check_texel(tex_data_sampled);
      if (request_fire) board.record_request(req_data_driven);
      if (fill_fire) board.record_fill(fill_addr_driven, fill_data_driven);
      if (request_fire && first_request_after_reset < 0) first_request_after_reset = cycle;
      if (fill_fire && first_fill_after_reset < 0) first_fill_after_reset = cycle;
    end

    // outputs for the next edge
    if (judged && core_window() && (req_ready || fill_ready || tex_valid))
      fail($sformatf("req_ready %b, fill_ready %b, tex_valid %b inside the core reset window", req_ready, fill_ready,
                     tex_valid));
    if (judged && !core_in_reset && !core_window() && tex_valid_sampled && !texel_fire) begin
      if (!tex_valid) fail("tex_valid fell before its transfer");
      else if (tex_data != tex_data_sampled) fail("tex_data changed while tex_valid waited");
    end
    if (reset_acted && !core_window() && req_ready && first_req_ready < 0) first_req_ready = cycle;
    if (reset_acted && !core_window() && fill_ready && first_fill_ready < 0) first_fill_ready = cycle;
    req_ready_sampled = req_ready;
    fill_ready_sampled = fill_ready;
    tex_valid_sampled = tex_valid;
    tex_data_sampled = tex_data;

    // watchdogs
    if (texel_fire || request_fire || core_in_reset
        || (board.ring_count == 0 && request_queue.size() == 0 && !req_valid_driven))
      progress_idle = 0;
    else
      progress_idle++;
    if (progress_idle > 3000) begin
      fail($sformatf("no request or texel moved for 3000 cycles, %0d texels outstanding", board.ring_count));
      progress_idle = 0;
    end
    if (fill_fire || core_in_reset || !fill_valid_driven) fill_idle = 0;
    else fill_idle++;
    if (fill_idle > 3000) begin
      fail($sformatf("fill word to %h held off for 3000 cycles", fill_addr_driven));
      fill_idle = 0;
    end

    // request port, with no gaps across a reset so that a request waits for the first ready cycle
    if (request_fire || !req_valid_driven) begin
      req_valid_driven = 1'b0;
      if (request_queue.size() > 0 && (request_gap_percent == 0 || core_in_reset || core_window()
                                       || driver_random.below(100) >= request_gap_percent)) begin
        req_data_driven = request_queue.pop_front();
        req_valid_driven = 1'b1;
      end
    end

    // fill port
    if (fill_fire || !fill_valid_driven) begin
      fill_valid_driven = 1'b0;
      if (fill_queue.size() > 0 && (fill_gap_percent == 0 || core_in_reset || core_window()
                                    || driver_random.below(100) >= fill_gap_percent)) begin
        {fill_addr_driven, fill_data_driven} = fill_queue.pop_front();
        fill_valid_driven = 1'b1;
      end
    end

    // texel port
    if (tex_ready_plan.size() > 0) tex_ready_driven = tex_ready_plan.pop_front();
    else tex_ready_driven = tex_stall_percent == 0 || driver_random.below(100) >= tex_stall_percent;

    // inputs carry junk while their valid is 0
    req_valid = req_valid_driven;
    req_data = req_valid_driven ? req_data_driven : {8'(driver_random.next()), driver_random.next()};
    fill_valid = fill_valid_driven;
    fill_addr = fill_valid_driven ? fill_addr_driven : 12'(driver_random.next());
    fill_data = fill_valid_driven ? fill_data_driven : driver_random.word();
    tex_ready = tex_ready_driven;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      clk_edge_time = $realtime;
      #(period_ns * 0.1ns);
      core_step();
    end
  end

  // register port driver
  localparam int CFG_IDLE = 0;
  localparam int CFG_REQUEST = 1;
  localparam int CFG_HOLD = 2;
  localparam int CFG_RELEASE = 3;

  logic [40:0] cfg_queue [$];
  logic [31:0] cfg_result [$];
  int cfg_state = CFG_IDLE;
  int cfg_steps = 0;
  int cfg_phase = 0;
  bit cfg_hold = 1'b0;
  bit cfg_holding_acked = 1'b0;
  bit cfg_interrupted = 1'b0;
  bit cfg_acked = 1'b0;
  logic [31:0] cfg_rdata_held = '0;
  bit cfg_phase_next = 1'b0;
  longint cfg_reset_release = -1;
  int cfg_accesses = 0;
  int cfg_resets = 0;

  realtime cfg_edge_time = 0;
  realtime cfg_fall_time = -1;
  realtime cfg_rise_time = -1;
  bit cfg_fall_new = 1'b1;
  bit cfg_rise_new = 1'b0;
  longint cfg_fall1 = -1;
  longint cfg_rise1 = -1;
  bit cfg_in_reset = 1'b1;

  always @(negedge cfg_rst_n) begin
    cfg_fall_time = $realtime;
    cfg_fall_new = 1'b1;
  end

  always @(posedge cfg_rst_n) begin
    cfg_rise_time = $realtime;
    cfg_rise_new = 1'b1;
  end

  // cfg_ack is 0 from the third edge after cfg_rst_n falls until the port has left its reset
  function automatic bit cfg_window();
    if (cfg_fall1 < 0) return 1'b0;
    if (cfg_in_reset) return cfg_cycle >= cfg_fall1 + 2;
    return cfg_cycle <= cfg_rise1 + 1;
  endfunction

  // an acknowledged write with cfg_req still high may be carried out again after a core reset
  function automatic void cfg_core_reset_seen();
    if (cfg_state == CFG_IDLE || !cfg_we) return;
    if (cfg_acked) board.set_uncertain(int'(cfg_addr), cfg_wdata);
  endfunction

  function automatic void cfg_start_reset();
    $display("register-port reset at cfg_clk cycle %0d in phase %0d: cfg_req %b, cfg_ack %b", cfg_cycle, cfg_phase,
             cfg_req, cfg_ack);
    cfg_rst_n = 1'b0;
    cfg_reset_release = cfg_cycle + 8;
    if (cfg_state == CFG_REQUEST && !cfg_acked && cfg_we) cfg_interrupted = 1'b1;
  endfunction

  task automatic cfg_step();
    bit judged;
    bit ack;
    logic [31:0] data;
    logic [2:0] phase;
    logic [39:0] queued [$];
    ack = cfg_ack;
    data = cfg_rdata;

    // reset edges
    if (cfg_fall_new && cfg_edge_time > cfg_fall_time) begin
      cfg_fall_new = 1'b0;
      cfg_fall1 = cfg_cycle;
      cfg_in_reset = 1'b1;
      cfg_resets++;
    end
    if (cfg_rise_new && cfg_edge_time > cfg_rise_time) begin
      cfg_rise_new = 1'b0;
      cfg_rise1 = cfg_cycle;
      cfg_in_reset = 1'b0;
    end
    judged = cfg_fall1 >= 0 && cfg_cycle >= cfg_fall1 + 2;

    // port rules
    if (judged && cfg_window() && ack) fail("cfg_ack high inside the register-port reset window");
    if (judged && !ack && data != '0) fail($sformatf("cfg_rdata %h while cfg_ack is 0", data));
    if (judged && ack && cfg_state != CFG_IDLE && cfg_we && data != '0) fail($sformatf("cfg_rdata %h after a write", data));
    if (judged && ack && cfg_state != CFG_IDLE && !cfg_we && cfg_acked && data != cfg_rdata_held)
      fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack is 1", cfg_rdata_held, data));

    // reset release, after which an access may start in the same cycle
    if (cfg_reset_release >= 0 && cfg_cycle >= cfg_reset_release) begin
      cfg_rst_n = 1'b1;
      cfg_reset_release = -1;
    end

    if (cfg_state != CFG_IDLE) begin
      cfg_steps++;
      if (cfg_steps > 400) begin
        fail($sformatf("register access to %0d not finished after 400 cfg_clk cycles", cfg_addr));
        cfg_steps = 0;
      end
    end

    case (cfg_state)
      CFG_IDLE: begin
        if (cfg_queue.size() > 0 && cfg_rst_n && cfg_reset_release < 0) begin
          {phase, cfg_hold, cfg_we, cfg_addr, cfg_wdata} = cfg_queue.pop_front();
          cfg_phase = int'(phase);
          cfg_req = 1'b1;
          cfg_state = CFG_REQUEST;
          cfg_steps = 0;
          cfg_acked = 1'b0;
          cfg_interrupted = 1'b0;
          cfg_accesses++;
          if (cfg_we) begin
            queued = request_queue;
            if (req_valid_driven) queued.push_back(req_data_driven);
            if (board.register_hazard(int'(cfg_addr), cfg_wdata, queued))
              fail($sformatf("bench: register %0d changed while texels that use it are in flight", cfg_addr));
          end
          if (cfg_phase == 1) cfg_start_reset();
        end
      end
      CFG_REQUEST: begin
        if (cfg_phase == 2 && cfg_steps == 1) cfg_start_reset();
        if (ack && cfg_rst_n) begin
          if (!cfg_acked) begin
            cfg_acked = 1'b1;
            cfg_rdata_held = data;
            if (cfg_we) begin
              if (cfg_interrupted) board.set_uncertain(int'(cfg_addr), cfg_wdata);
              else board.set_register(int'(cfg_addr), cfg_wdata);
            end else begin
              board.check_read(int'(cfg_addr), data);
            end
            cfg_result.push_back(cfg_we ? 32'h0 : data);
          end
          if (cfg_phase == 3 && !cfg_holding_acked) begin
            // cfg_req stays high through the reset, so the access must be acknowledged again
            cfg_start_reset();
            cfg_holding_acked = 1'b1;
            cfg_acked = 1'b0;
          end else if (cfg_hold) begin
            cfg_state = CFG_HOLD;
          end else begin
            cfg_holding_acked = 1'b0;
            cfg_req = 1'b0;
            cfg_state = CFG_RELEASE;
            cfg_phase_next = cfg_phase == 4;
          end
        end
      end
      CFG_HOLD: begin
        if (!ack && cfg_rst_n) fail("cfg_ack fell while cfg_req was still high");
        if (!cfg_hold) begin
          cfg_req = 1'b0;
          cfg_state = CFG_RELEASE;
        end
      end
      CFG_RELEASE: begin
        if (cfg_phase_next) begin
          cfg_phase_next = 1'b0;
          cfg_start_reset();
        end
        if (!ack) begin
          cfg_state = CFG_IDLE;
          if (cfg_phase == 5) cfg_start_reset();
        end
      end
      default: cfg_state = CFG_IDLE;
    endcase
  endtask

  initial begin
    forever begin
      @(posedge cfg_clk);
      cfg_cycle++;
      cfg_edge_time = $realtime;
      #(0.5ns);
      cfg_step();
    end
  end

  // background requests of materials 0 and 1 while traffic_on is set
  bit traffic_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && request_queue.size() < 4) begin
        request_queue.push_back({8'(tag_next), 1'b0, 1'(driver_random.next()), 15'(driver_random.next()),
                                 15'(driver_random.next())});
        tag_next++;
      end
    end
  end

  // test helpers
  function automatic logic [39:0] make_request(logic [14:0] u, logic [14:0] v, logic [1:0] material);
    tag_next++;
    return {8'(tag_next - 1), material, v, u};
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fills();
    while (fill_queue.size() > 0 || fill_valid_driven) @(posedge clk);
  endtask

  task automatic wait_requests();
    while (request_queue.size() > 0 || req_valid_driven) @(posedge clk);
  endtask

  task automatic drain();
    wait_fills();
    wait_requests();
    while (board.ring_count > 0) @(posedge clk);
    clocks(8);
  endtask

  task automatic cfg_wait();
    while (cfg_queue.size() > 0 || cfg_state != CFG_IDLE || cfg_reset_release >= 0) @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  task automatic cfg_post(bit write, int address, logic [31:0] value, int phase, bit hold);
    cfg_queue.push_back({3'(phase), hold, write, 4'(address), value});
  endtask

  task automatic cfg_write(int address, logic [31:0] value);
    cfg_post(1'b1, address, value, 0, 1'b0);
    cfg_wait();
  endtask

  task automatic cfg_read(int address, output logic [31:0] value);
    cfg_result.delete();
    cfg_post(1'b0, address, 32'h0, 0, 1'b0);
    cfg_wait();
    value = cfg_result.size() > 0 ? cfg_result[$] : 32'hDEAD_BEEF;
  endtask

  task automatic check_status(logic [31:0] expected, string when);
    logic [31:0] value;
    cfg_read(9, value);
    if (value != expected) fail($sformatf("STATUS %h %s, expected %h", value, when, expected));
  endtask

  task automatic check_reset_registers(string when);
    logic [31:0] value;
    for (int address = 0; address < 16; address++) begin
      cfg_read(address, value);
      if (value != register_reset(address))
        fail($sformatf("register %0d reads %h %s, reset value %h", address, value, when, register_reset(address)));
    end
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.4ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || core_window()) @(posedge clk);
    clocks(2);
  endtask

  // the request and fill held across a reset must go in the first cycle in which their ready is 1
  task automatic check_first_transfers(string when);
    while (first_request_after_reset < 0 || first_fill_after_reset < 0) @(posedge clk);
    $display("%s: ready outputs may rise at edge %0d, req_ready and fill_ready rose at edges %0d and %0d, transfers at edges %0d and %0d",
             when, core_rise1 + 3, first_req_ready, first_fill_ready, first_request_after_reset, first_fill_after_reset);
    if (first_request_after_reset != first_req_ready + 1)
      fail($sformatf("%s: the waiting request went at edge %0d, its ready was first 1 before edge %0d", when,
                     first_request_after_reset, first_req_ready + 1));
    if (first_fill_after_reset != first_fill_ready + 1)
      fail($sformatf("%s: the waiting fill word went at edge %0d, its ready was first 1 before edge %0d", when,
                     first_fill_after_reset, first_fill_ready + 1));
  endtask

  task automatic wait_cfg_ready();
    while (cfg_in_reset || cfg_window()) @(posedge cfg_clk);
  endtask

  task automatic load_words(int slot, int first, int last);
    for (int index = first; index <= last; index++)
      fill_queue.push_back({image_address(slot, index), board.image_buffer[index]});
  endtask

  task automatic load_image(int slot, int style);
    board.build_image(style);
    load_words(slot, 0, 31);
  endtask

  task automatic fill_table(int style);
    for (int address = 0; address < TABLE_WORDS; address++)
      fill_queue.push_back({12'(address), board.table_word(address, style)});
  endtask

  task automatic resend_uncertain();
    for (int address = 0; address < TABLE_WORDS; address++)
      if (board.table_uncertain[address]) fill_queue.push_back({12'(address), board.table_words[address]});
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (board.slot_uncertain[slot]) begin
        board.current_image(slot);
        load_words(slot, 0, 31);
      end
    end
  endtask

  task automatic random_fills(int count);
    int address;
    for (int n = 0; n < count; n++) begin
      address = board.random.below(100) < 5 ? board.random.range('h880, 'hFFF) : board.random.below(TABLE_WORDS);
      fill_queue.push_back({12'(address), board.random.word()});
    end
  endtask

  task automatic random_registers();
    logic [31:0] value;
    for (int level = 0; level < LEVELS; level++) begin
      if (board.random.below(2) == 0) begin
        case (board.random.below(4))
          0: value = board.random.next() & 32'h0000_00FF;
          1: value = board.random.next() | 32'h0000_F000;
          2: value = board.random.next();
          default: value = register_reset(level) ^ (board.random.next() & 32'h0000_000F);
        endcase
        cfg_write(level, value);
      end
    end
    if (board.random.below(2) == 0) cfg_write(8, board.random.next());
  endtask

  task automatic start_up(int style);
    wait_core_ready();
    wait_cfg_ready();
    fill_table(style);
    load_image(0, style == STYLE_VIRUS ? STYLE_VIRUS : STYLE_NORMAL);
    load_image(1, style == STYLE_VIRUS ? STYLE_VIRUS : STYLE_NORMAL);
    load_image(2, style == STYLE_VIRUS ? STYLE_VIRUS : STYLE_NORMAL);
    load_image(3, style == STYLE_VIRUS ? STYLE_VIRUS : STYLE_WIDE);
    wait_fills();
  endtask

  task automatic burst(int count, int gap, int stall);
    request_gap_percent = gap;
    tex_stall_percent = stall;
    for (int n = 0; n < count; n++) begin
      request_queue.push_back(board.random_request(8'(tag_next)));
      tag_next++;
    end
  endtask

  task automatic stream(int count, int material);
    request_gap_percent = 0;
    tex_stall_percent = 0;
    for (int n = 0; n < count; n++)
      request_queue.push_back(make_request(15'(board.random.next()), 15'(board.random.next()), 2'(material)));
  endtask

  // runs
  task automatic run_workload();
    int steady_first;
    int steady_last;
    longint latency_steady;
    real interval;
    start_up(STYLE_VIRUS);
    board.measure = 1'b1;
    request_gap_percent = 0;
    tex_stall_percent = 0;
    for (int n = 0; n < 1200; n++)
      request_queue.push_back(make_request(15'(board.random.next()), 15'(board.random.next()), 2'(board.random.next())));
    drain();
    board.measure = 1'b0;
    steady_first = 100;
    steady_last = board.texel_cycles.size() - 60;
    if (steady_last <= steady_first) begin
      fail("too few texels for the steady-state window");
      return;
    end
    interval = real'(board.texel_cycles[steady_last] - board.texel_cycles[steady_first])
               / real'(steady_last - steady_first);
    latency_steady = 0;
    for (int n = steady_first; n <= steady_last; n++)
      if (board.texel_latencies[n] > latency_steady) latency_steady = board.texel_latencies[n];
    $display("latency: first texel %0d cycles, largest %0d in the steady window", board.texel_latencies[0],
             latency_steady);
    $display("FIGURE texel_interval_cycles %0.3f", interval);
    $display("FIGURE texel_latency_cycles %0d", board.latency_max);
    $display("FIGURE virus_start_ns %0.3f", board.texel_times[steady_first] / 1ns);
    $display("FIGURE virus_end_ns %0.3f", board.texel_times[steady_last] / 1ns);
    if (interval > 7.0) fail($sformatf("texel interval %0.3f cycles, target at most 7.0", interval));
    if (board.latency_max > 74) fail($sformatf("texel latency %0d cycles, target at most 74", board.latency_max));
  endtask

  // low and irregular rates
  localparam longint LATENCY_LIMIT = 74;
  string sparse_part [$];
  int sparse_gap [$];

  // a negative gap marks the first request after a drain, sent at once
  task automatic sparse_request(int gap, string part);
    if (gap > 0) clocks(gap);
    request_queue.push_back(make_request(15'(board.random.next()), 15'(board.random.next()), 2'(board.random.next())));
    sparse_part.push_back(part);
    sparse_gap.push_back(gap);
  endtask

  task automatic run_sparse();
    int directed [5] = '{-1, 7, 7, 7, 16};
    longint requested [$];
    longint latencies [$];
    int count;
    int first;
    int worst;
    int delayed;
    int random_over;
    longint random_max;
    int gap;
    int lane_gap;
    string over;
    start_up(STYLE_VIRUS);
    board.measure = 1'b1;
    request_gap_percent = 0;
    tex_stall_percent = 0;

    // requests at cycles 0, 7, 14, 21 and 37
    foreach (directed[n]) sparse_request(directed[n], "directed");
    drain();

    // offset sweep
    for (int offset = 8; offset <= 40; offset++) begin
      for (int n = 0; n < 5; n++)
        sparse_request(n == 0 ? -1 : n < 4 ? 7 : offset, $sformatf("sweep offset %0d", offset));
      drain();
    end

    // random gaps
    for (int n = 0; n < 150; n++) sparse_request(n == 0 ? -1 : board.random.range(7, 60), "random");
    drain();
    board.measure = 1'b0;

    count = board.texel_latencies.size();
    if (count != sparse_part.size()) begin
      fail($sformatf("bench: %0d texels measured for %0d sparse requests", count, sparse_part.size()));
      return;
    end
    for (int n = 0; n < count; n++) begin
      latencies.push_back(board.texel_latencies[n]);
      requested.push_back(board.texel_cycles[n] - board.texel_latencies[n]);
    end

    // the latency counts from the transfer, so a request held at the port would hide part of it
    delayed = 0;
    for (int n = 1; n < count; n++)
      if (sparse_gap[n] > 0 && requested[n] - requested[n - 1] != longint'(sparse_gap[n])) delayed++;

    $display("sparse directed: texels of the requests at cycles 0, 7, 14, 21, 37 took %0d, %0d, %0d, %0d, %0d cycles",
             latencies[0], latencies[1], latencies[2], latencies[3], latencies[4]);
    over = "";
    for (int offset = 8; offset <= 40; offset++) begin
      first = 5 + 5 * (offset - 8);
      worst = first;
      for (int n = first + 1; n < first + 5; n++) if (latencies[n] > latencies[worst]) worst = n;
      $display("sparse sweep: fifth request %0d cycles after the fourth, texels %0d, %0d, %0d, %0d, %0d cycles", offset,
               latencies[first], latencies[first + 1], latencies[first + 2], latencies[first + 3], latencies[first + 4]);
      if (latencies[worst] > LATENCY_LIMIT)
        over = {over, $sformatf(" %0d (+%0d)", offset, latencies[worst] - LATENCY_LIMIT)};
    end
    random_over = 0;
    random_max = 0;
    for (int n = count - 150; n < count; n++) begin
      if (latencies[n] > LATENCY_LIMIT) random_over++;
      if (latencies[n] > random_max) random_max = latencies[n];
    end
    $display("sparse sweep offsets over %0d cycles:%s", LATENCY_LIMIT, over == "" ? " none" : over);
    $display("sparse random: %0d of 150 texels over %0d cycles, largest %0d", random_over, LATENCY_LIMIT, random_max);
    $display("sparse: %0d requests transferred later than planned", delayed);

    // worst texel, whose lane is its index mod 4 since the power-up reset
    worst = 0;
    for (int n = 1; n < count; n++) if (latencies[n] > latencies[worst]) worst = n;
    gap = worst > 0 ? int'(requested[worst] - requested[worst - 1]) : 0;
    lane_gap = worst > 3 ? int'(requested[worst] - requested[worst - 4]) : 0;
    $display("sparse worst texel: %0d cycles, request %0d (%s) to lane %0d, %0d cycles after the previous request, %0d after the lane's last",
             latencies[worst], worst, sparse_part[worst], worst % 4, gap, lane_gap);
    $display("FIGURE texel_latency_sparse_cycles %0d", board.latency_max);
    if (board.latency_max > LATENCY_LIMIT)
      fail($sformatf("sparse texel latency %0d cycles, target at most %0d, its request %0d cycles after the previous one",
                     board.latency_max, LATENCY_LIMIT, gap));
  endtask

  task automatic run_random();
    int percent [4] = '{0, 10, 30, 60};
    start_up(STYLE_NORMAL);
    for (int round = 0; round < 8; round++) begin
      drain();
      if (round > 0) begin
        random_registers();
        random_fills(board.random.range(16, 64));
        if (board.random.below(4) == 0)
          load_image(board.random.below(4), board.random.below(2) == 0 ? STYLE_NORMAL : STYLE_WIDE);
        wait_fills();
      end
      fill_gap_percent = percent[board.random.below(4)];
      burst(board.random.range(60, 100), percent[board.random.below(4)], percent[board.random.below(4)]);
    end
    drain();
  endtask

  task automatic run_fill();
    int slot;
    int pick;
    logic [31:0] point;
    int checked_before;
    longint load_start;
    logic [31:0] status;
    start_up(STYLE_NORMAL);

    // table words in mid-traffic, mostly words that texels in flight read
    fill_gap_percent = 0;
    burst(200, 20, 20);
    for (int n = 0; n < 80; n++) begin
      clocks(board.random.range(2, 10));
      if (board.ring_count > 0 && board.random.below(100) < 90) begin
        // the same point requested right after the fill must read the new word
        pick = (board.ring_head + board.random.below(board.ring_count)) % RING;
        point = board.texel_request[pick][31:0];
        fill_queue.push_back({1'b0, board.texel_corner[pick][board.random.below(32)][13:3], board.random.word()});
        wait_fills();
        request_queue.push_front({8'(tag_next), point});
        tag_next++;
      end else begin
        random_fills(1);
      end
    end
    drain();
    $display("table fills in traffic: %0d texels compared, %0d read a word that changed in flight and were not compared",
             board.texels_checked, board.texels_skipped);
    if (board.texels_checked < 150) fail("too few texels compared around the table fills");

    // whole images in mid-traffic
    burst(250, 10, 10);
    clocks(40);
    load_image(1, STYLE_NORMAL);
    clocks(150);
    load_image(2, STYLE_WIDE);
    load_image(1, STYLE_NORMAL);
    drain();
    $display("weight loads in traffic: %0d texels could have had either image", board.texels_either_image);

    // a partial load, then a request that must wait for B3
    slot = int'(board.slot_of(2'd2));
    board.build_image(STYLE_NORMAL);
    load_words(slot, 0, 9);
    wait_fills();
    clocks(10);
    checked_before = board.texels_checked;
    request_queue.push_back(make_request(15'h1234, 15'h4321, 2'd2));
    wait_requests();
    clocks(2);
    cfg_read(9, status);
    if (status != (STATUS_IDLE | (32'h1 << slot)))
      fail($sformatf("STATUS %h during the partial load of slot %0d, expected %h", status, slot,
                     STATUS_IDLE | (32'h1 << slot)));
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      if (board.ring_count == 0) fail("the texel of a closed slot left before B3");
      if (req_ready_sampled) fail("req_ready is 1 while a request for a closed slot waits");
    end
    load_words(slot, 10, 31);
    drain();
    if (board.texels_checked != checked_before + 1) fail("the texel held for the partial load was not compared");

    // an endless stream for the slot being loaded
    slot = int'(board.slot_of(2'd3));
    stream(500, 3);
    clocks(300);
    load_start = cycle;
    load_image(slot, STYLE_NORMAL);
    wait_fills();
    $display("load of slot %0d under a steady stream of its requests took %0d cycles", slot, cycle - load_start);
    if (cycle - load_start > 1000) fail("the load was held off for over 1000 cycles");
    if (request_queue.size() == 0) fail("bench: the stream ended before the load");
    drain();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    start_up(STYLE_NORMAL);
    for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next());
    cfg_write(8, 32'h1B);

    // mid-traffic, with a request and a table word held across the reset
    fill_gap_percent = 85;
    burst(300, 10, 20);
    random_fills(300);
    while (board.requests_recorded < 120) @(posedge clk);
    if (fill_queue.size() == 0 || request_queue.size() == 0) fail("bench: nothing waits to go across the core reset");
    core_reset(16);
    wait_core_ready();
    check_first_transfers("core reset in traffic");
    resend_uncertain();
    drain();
    check_reset_registers("after a core reset");
    check_status(STATUS_IDLE, "after a core reset");

    // a write waiting for cfg_ack when the core reset begins
    cfg_post(1'b1, 3, 32'h0000_1357, 0, 1'b0);
    while (!cfg_req) @(posedge cfg_clk);
    core_reset(16);
    cfg_wait();
    cfg_read(3, value);
    if (value != 32'h1357) fail($sformatf("SCALE3 %h after a write across a core reset, expected 1357", value));

    // a write acknowledged with cfg_req held across the core reset
    cfg_post(1'b1, 8, 32'h39, 0, 1'b1);
    while (cfg_state != CFG_HOLD) @(posedge cfg_clk);
    core_reset(16);
    wait_core_ready();
    repeat (4) @(posedge cfg_clk);
    cfg_hold = 1'b0;
    cfg_wait();
    cfg_read(8, value);
    $display("write held across a core reset: SLOT_SELECT reads %h (written 39, reset value e4)", value);

    // a read held across the core reset, then a read waiting across one
    cfg_write(5, 32'h0000_0A5A);
    cfg_post(1'b0, 5, 32'h0, 0, 1'b1);
    while (cfg_state != CFG_HOLD) @(posedge cfg_clk);
    core_reset(16);
    wait_core_ready();
    repeat (4) @(posedge cfg_clk);
    cfg_hold = 1'b0;
    cfg_wait();
    cfg_post(1'b0, 5, 32'h0, 0, 1'b0);
    while (!cfg_req) @(posedge cfg_clk);
    core_reset(16);
    cfg_wait();

    // traffic after all of it
    resend_uncertain();
    for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next());
    burst(100, 10, 10);
    drain();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [7:0] select;
    start_up(STYLE_NORMAL);
    for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next());
    cfg_write(8, 32'h93);

    // materials 0 and 1 only, so a change of the upper slot-select bits touches no texel
    request_gap_percent = 20;
    tex_stall_percent = 20;
    traffic_on = 1'b1;
    for (int phase = 1; phase <= 5; phase++) begin
      select = {4'(board.random.next()), board.slot_select[3:0]};
      if (select[7:4] == board.slot_select[7:4]) select[7:4] = ~select[7:4];
      cfg_post(1'b1, 8, 32'(select), phase, 1'b0);
      cfg_post(1'b0, 8, 32'h0, 0, 1'b0);
      cfg_post(1'b0, 2, 32'h0, 0, 1'b0);
      cfg_wait();
      if (phase >= 3 && board.slot_select != select)
        fail($sformatf("SLOT_SELECT %h after a register-port reset in phase %0d, expected %h", board.slot_select, phase,
                       select));
      for (int address = 0; address < 9; address++) cfg_read(address, value);
    end
    traffic_on = 1'b0;
    drain();
  endtask

  // a write held through both resets
  localparam int HELD_ADDRESS = 0;
  localparam logic [31:0] HELD_VALUE = 32'h0055;

  task automatic run_reset_both();
    string when [2] = '{"both resets, core released first", "both resets, register port released first"};
    logic [31:0] value;
    int base;
    start_up(STYLE_NORMAL);
    for (int order = 0; order < 2; order++) begin
      for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next());
      cfg_write(8, board.random.next());
      fill_gap_percent = 85;
      burst(200, 15, 15);
      random_fills(150);
      base = board.requests_recorded;
      while (board.requests_recorded < base + 100) @(posedge clk);

      // both resets at once, the first released at its minimum length, then a read at once
      @(posedge clk);
      #(period_ns * 0.4ns);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      cfg_post(1'b0, 0, 32'h0, 0, 1'b0);
      release_both(order);
      if (fill_queue.size() == 0 || request_queue.size() == 0) fail("bench: nothing waits to go across the resets");
      cfg_wait();
      wait_core_ready();
      check_first_transfers(when[order]);
      resend_uncertain();
      drain();
      check_reset_registers(order == 0 ? "after both resets, core released first"
                                       : "after both resets, register port released first");
      check_status(STATUS_IDLE, "after both resets");
      burst(100, 0, 0);
      drain();

      // a write raised as both resets fall and held until they have ended
      cfg_wait();
      @(posedge clk);
      #(period_ns * 0.4ns);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      port_raise(1'b1, HELD_ADDRESS, HELD_VALUE);
      fork
        release_both(order);
        port_finish(value);
      join
      wait_core_ready();
      port_access(1'b0, HELD_ADDRESS, 32'h0, value);
      $display("%s: register %0d reads %h after a write of %h held through them", when[order], HELD_ADDRESS, value,
               HELD_VALUE);
      if (value != HELD_VALUE)
        fail($sformatf("%s: register %0d reads %h after a write of %h held through them", when[order], HELD_ADDRESS,
                       value, HELD_VALUE));
      board.set_register(HELD_ADDRESS, value);
      burst(20, 0, 0);
      drain();
    end
  endtask

  // the first reset released at its minimum length, the other 64 ns after both fell
  task automatic release_both(int order);
    if (order == 0) begin
      repeat (16) @(posedge clk);
      #(period_ns * 0.4ns);
      rst_n = 1'b1;
      #(64ns - 16 * period_ns * 1ns);
      cfg_rst_n = 1'b1;
    end else begin
      #(64ns);
      cfg_rst_n = 1'b1;
      repeat (16) @(posedge clk);
      #(period_ns * 0.4ns);
      rst_n = 1'b1;
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written [16];
    int slot;
    wait_core_ready();
    wait_cfg_ready();
    check_reset_registers("after power-up");

    // every address written, then read back
    for (int address = 0; address < 16; address++) begin
      written[address] = board.random.next() | 32'hFFFF_0000;
      cfg_write(address, written[address]);
    end
    for (int address = 0; address < 16; address++) begin
      cfg_read(address, value);
      if (address == 9) begin
        if (value != STATUS_IDLE) fail($sformatf("STATUS %h after a write to it, expected 100", value));
      end else if (value != (written[address] & register_mask(address))) begin
        fail($sformatf("register %0d reads %h after writing %h", address, value, written[address]));
      end
    end
    for (int address = 15; address >= 0; address--) begin
      cfg_write(address, ~written[address]);
      cfg_read(address, value);
    end

    // STATUS under a steady stream and during a partial load
    start_up(STYLE_NORMAL);
    for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next() & 32'h0000_0FFF);
    cfg_write(8, 32'hE4);
    check_status(STATUS_IDLE, "with no texel in flight");
    slot = int'(board.slot_of(2'd1));
    stream(120, 1);
    clocks(100);
    check_status(32'h10 << slot, "under a steady stream of one slot");
    drain();
    board.build_image(STYLE_NORMAL);
    load_words(2, 0, 3);
    wait_fills();
    clocks(8);
    check_status(STATUS_IDLE | 32'h4, "with slot 2 partly loaded");
    cfg_write(9, 32'h0);
    check_status(STATUS_IDLE | 32'h4, "after a write to STATUS");
    load_words(2, 31, 31);
    wait_fills();
    clocks(8);
    check_status(STATUS_IDLE, "after B3 ended the partial load");

    // scales and slot select between bursts, each taking effect at the next request
    for (int round = 0; round < 6; round++) begin
      drain();
      for (int level = 0; level < LEVELS; level++) cfg_write(level, board.random.next());
      cfg_write(8, board.random.next());
      burst(40, board.random.below(2) * 20, board.random.below(2) * 20);
    end
    drain();
    cfg_write(0, 32'h0000_FFFF);
    burst(20, 0, 0);
    drain();
    cfg_write(8, 32'h0000_0000);
    burst(20, 0, 0);
    drain();
  endtask

  function automatic int delivered();
    return board.texels_checked + board.texels_skipped;
  endfunction

  task automatic wait_delivered(int count, int limit, string what);
    longint start;
    start = cycle;
    while (delivered() < count) begin
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d of %0d texels out after %0d cycles", what, delivered(), count, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic stall_texels(int count);
    repeat (count) tex_ready_plan.push_back(1'b0);
  endtask

  // words of a bank rewritten with the mirror's own data, so only the bank's cycles are taken
  task automatic hold_bank(int bank, int count, int avoid [$]);
    int address;
    for (int n = 0; n < count; n++) begin
      do address = 256 * bank + board.random.below(256);
      while (address inside {avoid});
      fill_queue.push_back({12'(address), board.table_words[address]});
    end
  endtask

  // table words that a request reads in one bank
  function automatic void words_in_bank(logic [39:0] request, int bank, ref int words [$]);
    void'(board.features_of(request));
    for (int i = 0; i < 32; i++)
      if (int'(board.scratch_corner[i][13:11]) == bank && !(int'(board.scratch_corner[i][13:3]) inside {words}))
        words.push_back(int'(board.scratch_corner[i][13:3]));
  endfunction

  task automatic run_protocol();
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] points [$];
    int words [$];
    int base;
    int checked;
    int fills;
    longint start;
    longint spacing;

    // a lone texel after power-up, with an empty table and no weights
    wait_core_ready();
    wait_cfg_ready();
    base = delivered();
    request_queue.push_back(make_request(15'h1357, 15'h2468, 2'd1));
    wait_delivered(base + 1, 300, "lone texel after power-up");
    clocks(20);
    if (delivered() != base + 1) fail("more than one texel for the lone request after power-up");

    // a lone texel after a core reset, with the table and weights kept
    start_up(STYLE_NORMAL);
    burst(6, 0, 0);
    drain();
    core_reset(16);
    wait_core_ready();
    clocks(30);
    checked = board.texels_checked;
    base = delivered();
    request_queue.push_back(board.random_request(8'(tag_next)));
    tag_next++;
    wait_delivered(base + 1, 300, "lone texel after a core reset");
    clocks(20);
    if (board.texels_checked != checked + 1) fail("the lone texel after a core reset was not compared");

    // two requests on consecutive cycles, sharing banks, entries or whole points
    request_gap_percent = 0;
    tex_stall_percent = 0;
    for (int variant = 0; variant < 32; variant++) begin
      drain();
      if (variant % 8 == 4) begin
        burst(1, 0, 0);
        drain();
      end
      first = board.random_request(8'(tag_next));
      tag_next++;
      case (variant % 4)
        0: second = {8'(tag_next), first[31:0]};
        1: second = {8'(tag_next), first[31:30] ^ 2'(variant / 4 + 1), first[29:0]};
        2: second = {8'(tag_next), first[31:15], first[14:0] + 15'(board.random.range(1, 300))};
        default: second = board.random_request(8'(tag_next));
      endcase
      tag_next++;
      checked = board.texels_checked;
      base = delivered();
      if (variant < 16) begin
        request_queue.push_back(first);
        request_queue.push_back(second);
      end else begin
        request_queue.push_back(first);
        wait_requests();
        clocks(variant / 4 - 4);
        request_queue.push_back(second);
      end
      wait_delivered(base + 2, 400, $sformatf("request pair %0d", variant));
      spacing = board.texel_request_cycle[(board.ring_head + RING - 1) % RING]
                - board.texel_request_cycle[(board.ring_head + RING - 2) % RING];
      if (variant == 0) $display("request pair with no gap: transfers %0d cycles apart", spacing);
      clocks(20);
      if (delivered() != base + 2 || board.texels_checked != checked + 2)
        fail($sformatf("request pair %0d: %0d texels out, %0d compared", variant, delivered() - base,
                       board.texels_checked - checked));
    end

    // table words held on one bank while lookups wait on it
    for (int bank = 0; bank < 8; bank++) begin
      drain();
      points.delete();
      words.delete();
      for (int n = 0; n < 4; n++) begin
        points.push_back(board.random_request(8'(tag_next)));
        tag_next++;
        words_in_bank(points[n], bank, words);
      end

      // old words, with the new ones written right after the last texel leaves
      checked = board.texels_checked;
      foreach (points[n]) request_queue.push_back(points[n]);
      burst(4, 0, 0);
      drain();
      if (board.texels_checked != checked + 8) fail($sformatf("bank %0d: texels before the fill not all compared", bank));
      fills = board.fills_recorded;
      foreach (words[n]) fill_queue.push_back({12'(words[n]), board.random.word()});
      hold_bank(bank, 60, words);
      while (board.fills_recorded < fills + words.size()) @(posedge clk);

      // the same points and others while the bank is still held, so their lookups wait
      checked = board.texels_checked;
      foreach (points[n]) request_queue.push_back({8'(tag_next + n), points[n][31:0]});
      tag_next += 4;
      burst(4, 0, 0);
      start = cycle;
      wait_fills();
      $display("bank %0d: %0d table words, %0d of them new, taken in %0d cycles", bank, words.size() + 60, words.size(),
               cycle - start + longint'(words.size()));
      if (cycle - start > 60 + 8) fail($sformatf("bank %0d: table words held off at the fill port", bank));
      drain();
      if (board.texels_checked != checked + 8)
        fail($sformatf("bank %0d: %0d of 8 texels after the fill compared", bank, board.texels_checked - checked));
    end

    // four requests whose lanes finish out of order, with the texel port stalled
    for (int variant = 0; variant < 12; variant++) begin
      drain();
      checked = board.texels_checked;
      stall_texels(20 + 17 * variant);
      for (int n = 0; n < 4; n++) begin
        first = board.random_request(8'(tag_next));
        tag_next++;
        first[31:30] = 2'((n * (variant + 1) + variant) % 4);
        if ((n + variant) % 3 == 0) first[29:0] = {board.random.below(2) == 0 ? 15'h7FFF : 15'h0, 15'h7FFF};
        request_queue.push_back(first);
        wait_requests();
        if (n == variant % 4) hold_bank(variant % 8, 20 + 10 * (variant % 3), words);
        clocks((variant + n) % 5);
      end
      wait_fills();
      drain();
      if (board.texels_checked != checked + 4)
        fail($sformatf("reorder case %0d: %0d of 4 texels compared", variant, board.texels_checked - checked));
    end
  endtask

  // constant features: even levels read banks 0 to 3, odd levels banks 4 to 7
  localparam int FEATURE_EVEN [4] = '{127, -128, 1, 97};
  localparam int FEATURE_ODD [4] = '{-113, 127, -1, 64};
  localparam int HIDDEN_PATTERN [16] = '{127, -128, 1, 127, -128, 127, -1, -128, 127, -128, 127, -128, 127, 1, -128, 127};
  localparam int SECOND_PATTERN [16] = '{-128, 127, 127, -1, -128, 127, -128, 1, 127, -128, -128, 127, 1, 127, -128, 127};

  task automatic constant_table();
    logic [255:0] word;
    for (int address = 0; address < TABLE_WORDS; address++) begin
      for (int entry = 0; entry < 8; entry++)
        for (int k = 0; k < 4; k++)
          word[32*entry + 8*k +: 8] = 8'(address < 1024 ? FEATURE_EVEN[k] : FEATURE_ODD[k]);
      fill_queue.push_back({12'(address), word});
    end
  endtask

  // one image with exact nets: the tested layer on extreme targets, the others passing values through
  task automatic extreme_image(int layer, int assignment, int observe);
    int inputs [32];
    int targets [16];
    int hidden [16];
    board.image_buffer[31] = '0;
    for (int i = 0; i < 32; i++) inputs[i] = i % 8 < 4 ? FEATURE_EVEN[i % 4] : FEATURE_ODD[i % 4];
    for (int t = 0; t < 28; t++) board.image_buffer[t] = '0;
    for (int n = 0; n < 16; n++)
      targets[n] = layer == 0 ? board.extreme_target(assignment + n, -128, 127, 18) : HIDDEN_PATTERN[n];
    board.exact_layer(0, inputs, targets, assignment % 3 == 1);
    for (int n = 0; n < 16; n++) hidden[n] = targets[n] < -128 ? -128 : targets[n] > 127 ? 127 : targets[n];
    for (int n = 0; n < 16; n++) inputs[n] = hidden[n];
    if (layer == 0) begin
      for (int n = 0; n < 16; n++) begin
        board.set_weight(1, n, n, 1);
        board.set_bias(1, n, 0);
      end
      board.set_shift(1, 0);
    end else begin
      for (int n = 0; n < 16; n++)
        targets[n] = layer == 1 ? board.extreme_target(assignment + n, -128, 127, 17) : SECOND_PATTERN[n];
      board.exact_layer(1, inputs, targets, assignment % 3 == 1);
      for (int n = 0; n < 16; n++) hidden[n] = targets[n] < -128 ? -128 : targets[n] > 127 ? 127 : targets[n];
    end
    for (int n = 0; n < 16; n++) inputs[n] = hidden[n];
    if (layer < 2) begin
      for (int n = 0; n < 8; n++) begin
        board.set_weight(2, n, n + 8 * observe, 1);
        board.set_bias(2, n, -128);
      end
      board.set_shift(2, 0);
    end else begin
      for (int n = 0; n < 8; n++) targets[n] = board.extreme_target(assignment + 3 * n, 0, 255, 17);
      board.exact_layer(2, inputs, targets, assignment % 3 == 1);
    end
  endtask

  task automatic slot_texels(int slot, int count);
    for (int n = 0; n < count; n++)
      request_queue.push_back(make_request(15'(board.random.next()), 15'(board.random.next()), 2'(slot)));
  endtask

  task automatic run_extremes();
    int lows [12] = '{1, 2, 3, 4, 5, 6, 7, 9, 14, 23, 40, 90};
    int highs [5] = '{1, 2, 3, 5, 8};
    int base;
    int missing;
    wait_core_ready();
    wait_cfg_ready();

    // exact nets at the clamps and at large sums in every neuron of every layer
    constant_table();
    wait_fills();
    board.note_on = 1'b1;
    request_gap_percent = 0;
    tex_stall_percent = 0;
    for (int layer = 0; layer < 3; layer++) begin
      for (int assignment = 0; assignment < 34; assignment += layer < 2 ? 2 : 4) begin
        drain();
        for (int slot = 0; slot < 4; slot++) begin
          if (layer == 2 || slot % 2 == 0) extreme_image(layer, assignment + (layer == 2 ? slot : slot / 2), 0);
          else extreme_image(layer, assignment + slot / 2, 1);
          load_words(slot, 0, 31);
        end
        wait_fills();
        for (int slot = 0; slot < 4; slot++) slot_texels(slot, 4);
      end
    end
    drain();
    board.note_on = 1'b0;
    missing = 0;
    for (int layer = 0; layer < 3; layer++) begin
      for (int n = 0; n < (layer == 2 ? 8 : 16); n++) begin
        if (board.clamp_low[layer][n] == 0 || board.clamp_high[layer][n] == 0 || board.sum_large[layer][n] == 0) begin
          missing++;
          fail($sformatf("bench: neuron %0d of layer %0d compared %0d low clamps, %0d high clamps, %0d large sums", n,
                         layer + 1, board.clamp_low[layer][n], board.clamp_high[layer][n], board.sum_large[layer][n]));
        end
      end
    end
    $display("extremes: %0d texels compared, %0d neurons short of a low clamp, a high clamp or a large sum",
             board.texels_checked, missing);

    // results pushed while the texel port stalls in every pattern of low and high runs
    start_up(STYLE_NORMAL);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++)
      foreach (lows[a])
        foreach (highs[b]) begin
          repeat (highs[b] + repeat_index) tex_ready_plan.push_back(1'b1);
          repeat (lows[a]) tex_ready_plan.push_back(1'b0);
        end
    base = board.texels_checked;
    while (tex_ready_plan.size() > 0) begin
      if (request_queue.size() < 4) burst(1, 0, 0);
      @(posedge clk);
    end
    drain();
    $display("extremes: %0d texels compared under texel-port stalls", board.texels_checked - base);

    // a core reset at every offset into the lane periods while all lanes run
    for (int offset = 0; offset < 40; offset++) begin
      base = board.requests_recorded;
      burst(40, 0, 0);
      while (board.requests_recorded < base + 8) @(posedge clk);
      clocks(offset);
      core_reset(16);
      wait_core_ready();
      request_queue.delete();
      resend_uncertain();
      base = board.texels_checked;
      burst(8, 0, 0);
      drain();
      if (board.texels_checked < base + 8)
        fail($sformatf("core reset at offset %0d: %0d of 8 texels after it compared", offset, board.texels_checked - base));
    end
  endtask

  logic [31:0] vector_counts [2];
  logic [267:0] vector_fill [2180];
  logic [31:0] vector_registers [9];
  logic [39:0] vector_requests [256];
  logic [71:0] vector_texels [256];

  task automatic run_vectors();
    int disagree;
    logic [71:0] texel;
    $readmemh("tests/cases/vectors_counts.hex", vector_counts);
    $readmemh("tests/cases/vectors_fill.hex", vector_fill);
    $readmemh("tests/cases/vectors_registers.hex", vector_registers);
    $readmemh("tests/cases/vectors_requests.hex", vector_requests);
    $readmemh("tests/cases/vectors_texels.hex", vector_texels);
    for (int n = 0; n < 256; n++) board.python_texel[n] = vector_texels[n];
    if (vector_counts[0] != 2180 || vector_counts[1] != 256) begin
      fail($sformatf("vector files hold %0d fill words and %0d requests, the bench expects 2180 and 256",
                     vector_counts[0], vector_counts[1]));
      return;
    end
    wait_core_ready();
    wait_cfg_ready();
    for (int n = 0; n < 2180; n++) fill_queue.push_back(vector_fill[n]);
    for (int address = 0; address < 9; address++) cfg_write(address, vector_registers[address]);
    wait_fills();

    // the two models first, then the block against both
    disagree = 0;
    for (int n = 0; n < 256; n++) begin
      texel = board.model_texel(vector_requests[n]);
      if (texel != board.python_texel[n]) begin
        disagree++;
        if (disagree <= 4) fail($sformatf("request %0d: bench model %h, Python model %h", n, texel, board.python_texel[n]));
      end
    end
    $display("model cross-check: %0d of 256 texels agree", 256 - disagree);
    board.cross_check = 1'b1;
    request_gap_percent = 0;
    tex_stall_percent = 10;
    for (int n = 0; n < 256; n++) request_queue.push_back(vector_requests[n]);
    drain();
    if (board.python_matched != 256) fail($sformatf("%0d of 256 texels match the Python model", board.python_matched));
  endtask

  // register accesses driven at the pins, so that cfg_req can be placed against a reset
  realtime port_ack_time = -1;

  task automatic port_raise(bit write, int address, logic [31:0] value);
    port_ack_time = -1;
    cfg_we = write;
    cfg_addr = 4'(address);
    cfg_wdata = value;
    cfg_req = 1'b1;
    cfg_accesses++;
  endtask

  // cfg_ack is sampled just after each edge of cfg_clk, as the bench's own driver does
  task automatic port_finish(output logic [31:0] data);
    int edges;
    data = 32'hDEAD_BEEF;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      #(0.5ns);
      edges++;
    end while (!cfg_ack && edges < 400);
    if (!cfg_ack) begin
      fail($sformatf("register access to %0d not acknowledged after 400 cfg_clk cycles", cfg_addr));
      cfg_req = 1'b0;
      return;
    end
    port_ack_time = cfg_edge_time;
    data = cfg_rdata;
    if (cfg_we && data != '0) fail($sformatf("cfg_rdata %h after a write", data));
    cfg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      #(0.5ns);
      edges++;
    end while (cfg_ack && edges < 400);
    if (cfg_ack) fail("cfg_ack still 1 400 cfg_clk cycles after cfg_req fell");
  endtask

  task automatic port_access(bit write, int address, logic [31:0] value, output logic [31:0] data);
    @(posedge cfg_clk);
    #(0.5ns);
    port_raise(write, address, value);
    port_finish(data);
  endtask

  function automatic logic [31:0] fresh_value(int address);
    logic [31:0] value;
    do value = board.random.next();
    while (((value ^ board.register_value(address)) & register_mask(address)) == '0);
    return value;
  endfunction

  function automatic logic [31:0] expected_read(int address);
    return address == 9 ? STATUS_IDLE : board.register_value(address);
  endfunction

  // offsets as ranges, such as "0-8 12 30-44"
  function automatic string offset_ranges(int offsets [$]);
    string text;
    int first;
    text = "";
    for (int n = 0; n < offsets.size(); n++) begin
      first = offsets[n];
      while (n + 1 < offsets.size() && offsets[n + 1] == offsets[n] + 1) n++;
      if (text != "") text = {text, " "};
      text = {text, first == offsets[n] ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, offsets[n])};
    end
    return text == "" ? "none" : text;
  endfunction

  // a register-port reset of 8 cycles that falls and rises 'shift' ns after an edge of cfg_clk, with cfg_req
  // raised 'delay' ns after edge 'raise_edge' counted from the fall (0 for the fall itself)
  task automatic released_access(bit write, int address, logic [31:0] value, int raise_edge, real delay, real shift,
                                 output logic [31:0] data);
    logic [31:0] result;
    cfg_wait();
    @(posedge cfg_clk);
    #(shift * 1ns);
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge cfg_clk);
        #(shift * 1ns);
        cfg_rst_n = 1'b1;
      end
      begin
        repeat (raise_edge) @(posedge cfg_clk);
        #(delay * 1ns);
        port_raise(write, address, value);
        port_finish(result);
      end
    join
    data = result;
  endtask

  // start points of cfg_req: the fall, reset edges 1 to 8, the release, and release edges 1 to 5 (those after it)
  function automatic int raise_edge(int point);
    return point <= 8 ? point : point - 1;
  endfunction

  function automatic real raise_delay(int point, real shift);
    if (point == 0) return 0.25;
    if (point == 9) return shift + 0.25;
    return 0.5;
  endfunction

  function automatic string point_name(int point);
    if (point == 0) return "with the fall of cfg_rst_n";
    if (point <= 8) return $sformatf("after reset edge %0d", point);
    if (point == 9) return "with the release";
    return $sformatf("after release edge %0d", point - 9);
  endfunction

  task automatic run_register_release();
    real shifts [5] = '{1.0, 2.5, 4.0, 5.5, 7.0};
    string lost [15];
    string wrong [15];
    string failed;
    real shift;
    logic [31:0] value;
    logic [31:0] data;
    int address;
    int iteration;
    start_up(STYLE_NORMAL);

    // SCALE2 from 0300 to 0903 with cfg_req raised just after release edge 1
    drain();
    cfg_write(2, 32'h0300);
    released_access(1'b1, 2, 32'h0903, 9, 0.5, 4.0, data);
    port_access(1'b0, 2, 32'h0, data);
    $display("register-port release: SCALE2 reads %h after a write of 0903 raised just after release edge 1", data);
    if (data != 32'h0903)
      fail($sformatf("SCALE2 reads %h after a write of 0903 raised just after release edge 1, expected 0903", data));
    board.set_register(2, data);
    burst(4, 0, 0);

    iteration = 0;
    for (int point = 0; point < 15; point++) begin
      lost[point] = "";
      wrong[point] = "";

      // a write to every register that holds a value, read back and used by texels
      for (address = 0; address <= 8; address++) begin
        drain();
        shift = shifts[iteration % 5];
        iteration++;
        value = fresh_value(address);
        released_access(1'b1, address, value, raise_edge(point), raise_delay(point, shift), shift, data);
        port_access(1'b0, address, 32'h0, data);
        if (data != (value & register_mask(address))) begin
          $display("register-port release, cfg_req raised %s: register %0d reads %h after a write of %h",
                   point_name(point), address, data, value & register_mask(address));
          lost[point] = {lost[point], $sformatf(" %0d", address)};
        end

        // the board follows what the block holds, so the texels judge only their own use of it
        board.set_register(address, data);
        burst(2, 0, 0);
      end

      // reads
      for (int k = 0; k < 2; k++) begin
        drain();
        address = (2 * point + k) % 16;
        shift = shifts[iteration % 5];
        iteration++;
        released_access(1'b0, address, 32'h0, raise_edge(point), raise_delay(point, shift), shift, data);
        if (data != expected_read(address)) begin
          $display("register-port release, cfg_req raised %s: a read of register %0d returns %h, expected %h",
                   point_name(point), address, data, expected_read(address));
          wrong[point] = {wrong[point], $sformatf(" %0d", address)};
        end
      end
      $display("register-port release, cfg_req raised %s: writes lost to registers%s, reads wrong of registers%s",
               point_name(point), lost[point] == "" ? " none" : lost[point],
               wrong[point] == "" ? " none" : wrong[point]);
    end
    drain();

    failed = "";
    for (int point = 0; point < 15; point++)
      if (lost[point] != "" || wrong[point] != "") failed = {failed, failed == "" ? "" : ", ", point_name(point)};
    if (failed != "")
      fail($sformatf("accesses raised around a register-port reset not carried out, cfg_req raised %s", failed));
  endtask

  // a core reset that meets a register access
  localparam logic [31:0] ACCESS_WRITTEN = 32'h5C10;
  localparam logic [31:0] ACCESS_HELD = 32'h0AC9;
  realtime core_fall_at;
  realtime core_rise_at;
  bit open_at_fall;

  // rst_n falls 'offset' cycles of clk after cfg_req rises for an access to SCALE3
  task automatic reset_meets_access(bit write, int length, int offset, output int timing, output bit repeated,
                                    output string problem);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] reset_value;
    realtime acked;
    reset_value = register_reset(3);
    problem = "";
    drain();
    cfg_wait();
    if (board.register_value(3) != (write ? reset_value : ACCESS_HELD)) cfg_write(3, write ? reset_value : ACCESS_HELD);

    @(posedge cfg_clk);
    #(0.5ns);
    port_raise(write, 3, write ? ACCESS_WRITTEN : 32'h0);
    fork
      begin
        if (offset > 0) begin
          repeat (offset) @(posedge clk);
          #(period_ns * 0.4ns);
        end
        rst_n = 1'b0;
        core_fall_at = $realtime;
        open_at_fall = cfg_req || cfg_ack;
        repeat (length) @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b1;
        core_rise_at = $realtime;
      end
      port_finish(data);

      // a request that waits for the first ready cycle after the reset
      begin
        wait (core_in_reset);
        wait (reset_acted);
        if (write && open_at_fall) board.set_uncertain(3, ACCESS_WRITTEN);
        request_queue.push_back(board.random_request(8'(tag_next)));
        tag_next++;
      end
    join
    acked = port_ack_time;
    wait_core_ready();
    repeat (2) @(posedge cfg_clk);
    port_access(1'b0, 3, 32'h0, after);

    // 0: acknowledged before the fall, 1: within two edges of cfg_clk after it, 2: later
    // a write acknowledged before the fall, with the handshake not yet back to idle, may be carried out again
    timing = acked < core_fall_at ? 0 : acked <= core_fall_at + 16ns ? 1 : 2;
    repeated = write && timing == 0 && after == ACCESS_WRITTEN;
    if (timing == 2 && acked <= core_rise_at)
      problem = $sformatf(", while rst_n was low for %0.1f ns more", (core_rise_at - acked) / 1ns);
    if (write) begin
      if (timing == 0 && !open_at_fall && after != reset_value)
        problem = {problem, $sformatf(", SCALE3 reads %h, expected %h", after, reset_value)};
      if (timing == 0 && open_at_fall && after != reset_value && after != ACCESS_WRITTEN)
        problem = {problem, $sformatf(", SCALE3 reads %h, expected %h or %h", after, reset_value, ACCESS_WRITTEN)};
      if (timing > 0 && after != ACCESS_WRITTEN)
        problem = {problem, $sformatf(", SCALE3 reads %h, expected %h", after, ACCESS_WRITTEN)};
    end else begin
      if (timing == 0 && data != ACCESS_HELD)
        problem = {problem, $sformatf(", the read returned %h, expected %h", data, ACCESS_HELD)};
      if (timing == 1 && data != ACCESS_HELD && data != reset_value)
        problem = {problem, $sformatf(", the read returned %h, expected %h or %h", data, ACCESS_HELD, reset_value)};
      if (timing == 2 && data != reset_value)
        problem = {problem, $sformatf(", the read returned %h, expected %h", data, reset_value)};
      if (after != reset_value)
        problem = {problem, $sformatf(", SCALE3 reads %h after the reset, expected %h", after, reset_value)};
    end
    if (problem != "")
      problem = {$sformatf("cfg_ack rose %0.1f ns after rst_n fell", (acked - core_fall_at) / 1ns), problem};

    // texels after the access use what the block holds
    board.set_register(3, after);
    request_queue.push_back(board.random_request(8'(tag_next)));
    tag_next++;
  endtask

  task automatic run_reset_access();
    int lengths [3] = '{16, 40, 120};
    int timing;
    bit repeated;
    string problem;
    int again [$];
    int early [$];
    int window [$];
    int late [$];
    int broken [$];
    string what;
    start_up(STYLE_NORMAL);
    for (int write = 1; write >= 0; write--) begin
      what = write != 0 ? "write" : "read";
      foreach (lengths[l]) begin
        again.delete();
        early.delete();
        window.delete();
        late.delete();
        broken.delete();
        for (int offset = 0; offset <= 44; offset++) begin
          reset_meets_access(1'(write), lengths[l], offset, timing, repeated, problem);
          if (repeated) again.push_back(offset);
          case (timing)
            0: early.push_back(offset);
            1: window.push_back(offset);
            default: late.push_back(offset);
          endcase
          if (problem != "") begin
            broken.push_back(offset);
            $display("core reset of %0d cycles, %s of SCALE3, rst_n fell %0d cycles after cfg_req rose: %s", lengths[l],
                     what, offset, problem);
          end
        end
        $display("core reset of %0d cycles, %s of SCALE3: cfg_ack rose before the reset at offsets %s, within two cfg_clk cycles after rst_n fell at %s, later at %s",
                 lengths[l], what, offset_ranges(early), offset_ranges(window), offset_ranges(late));
        if (write != 0)
          $display("core reset of %0d cycles, write of SCALE3: acknowledged before the reset and carried out again at offsets %s",
                   lengths[l], offset_ranges(again));
        if (broken.size() > 0)
          fail($sformatf("core reset of %0d cycles against a %s of SCALE3 at offsets %s", lengths[l], what,
                         offset_ranges(broken)));
      end
    end
    drain();
  endtask

  // a write still waiting for cfg_ack after a register-port reset, then met by a core reset
  localparam logic [31:0] WAITING_OLD = 32'h0AB0;
  localparam logic [31:0] WAITING_NEW = 32'h3100;
  realtime port_fall_at;
  realtime port_release_at;

  // cfg_req rises after edge N of cfg_clk and cfg_rst_n falls 'shift' ns after edge N + 'fall_edge' for 8 cycles;
  // rst_n falls 'offset' cycles of clk after the release, and not at all for a negative offset
  task automatic write_across_resets(int fall_edge, real shift, int offset, output realtime acked,
                                     output logic [31:0] after);
    logic [31:0] data;
    drain();
    cfg_wait();
    cfg_write(3, WAITING_OLD);

    @(posedge cfg_clk);
    #(0.5ns);
    port_raise(1'b1, 3, WAITING_NEW);
    core_fall_at = -1;
    fork
      begin
        repeat (fall_edge) @(posedge cfg_clk);
        #(shift * 1ns);
        cfg_rst_n = 1'b0;
        port_fall_at = $realtime;
        repeat (8) @(posedge cfg_clk);
        #(shift * 1ns);
        cfg_rst_n = 1'b1;
        port_release_at = $realtime;
        if (offset >= 0) begin
          if (offset > 0) begin
            repeat (offset) @(posedge clk);
            #(period_ns * 0.4ns);
          end
          rst_n = 1'b0;
          core_fall_at = $realtime;
          repeat (16) @(posedge clk);
          #(period_ns * 0.4ns);
          rst_n = 1'b1;
        end
      end
      port_finish(data);
    join
    acked = port_ack_time;
    wait_core_ready();
    repeat (2) @(posedge cfg_clk);
    port_access(1'b0, 3, 32'h0, after);
    board.set_register(3, after);
  endtask

  task automatic run_write_across_resets();
    int fall_edges [4] = '{0, 1, 2, 3};
    real shifts [3] = '{1.0, 4.0, 7.0};
    realtime acked;
    logic [31:0] after;
    real reference;
    int last;
    int waiting [$];
    int acknowledged [$];
    int kept [$];
    int lost [$];
    logic [31:0] wrong [$];
    string values;
    string where;
    string failed;
    int failures;
    failed = "";
    failures = 0;
    foreach (fall_edges[e]) begin
      foreach (shifts[s]) begin
        where = $sformatf("cfg_rst_n falling %0.1f ns after edge N%s", shifts[s],
                          fall_edges[e] == 0 ? "" : $sformatf("+%0d", fall_edges[e]));

        // where cfg_ack rises with no core reset
        write_across_resets(fall_edges[e], shifts[s], -1, acked, after);
        reference = (acked - port_release_at) / (period_ns * 1ns);
        if (after != WAITING_NEW)
          fail($sformatf("%s, no core reset: SCALE3 reads %h after a write of %h held through the reset", where,
                         after, WAITING_NEW));

        // an acknowledge seen before the port reset held cfg_ack at 0 ends the access, so the rule does not apply
        if (acked < port_release_at) begin
          $display("write across resets, %s: cfg_ack seen %0.1f ns after cfg_rst_n fell, before the port reset held it, no sweep",
                   where, (acked - port_fall_at) / 1ns);
          continue;
        end
        last = int'($ceil(reference)) + 4;

        waiting.delete();
        acknowledged.delete();
        kept.delete();
        lost.delete();
        wrong.delete();
        for (int offset = 0; offset <= last; offset++) begin
          write_across_resets(fall_edges[e], shifts[s], offset, acked, after);

          // only a write still waiting when rst_n falls must survive; one already acknowledged may or may not
          if (acked >= core_fall_at) waiting.push_back(offset);
          else acknowledged.push_back(offset);
          if (acked >= core_fall_at ? after != WAITING_NEW
                                    : after != WAITING_NEW && after != register_reset(3)) begin
            lost.push_back(offset);
            if (!(after inside {wrong})) wrong.push_back(after);
          end else if (acked < core_fall_at && after == WAITING_NEW) begin
            kept.push_back(offset);
          end
        end
        values = "";
        foreach (wrong[n]) values = {values, n == 0 ? "" : " ", $sformatf("%h", wrong[n])};
        $display("write across resets, %s: cfg_ack %0.1f clk cycles after the release with no core reset; rst_n falling 0 to %0d cycles after the release met the write waiting at %s, acknowledged at %s (written value kept at %s); SCALE3 wrong at %s",
                 where, reference, last, offset_ranges(waiting), offset_ranges(acknowledged), offset_ranges(kept),
                 lost.size() == 0 ? "none" : {offset_ranges(lost), " (", values, ")"});
        if (lost.size() > 0) failed = {failed, failed == "" ? "" : "; ", where, " at ", offset_ranges(lost)};
        failures += lost.size();
      end
    end
    if (failures > 0)
      fail($sformatf("write of %h to SCALE3 waiting for cfg_ack across a register-port reset and a core reset: %0d points wrong, %s",
                     WAITING_NEW, failures, failed));

    // traffic afterwards
    burst(20, 0, 0);
    drain();
  endtask

  // a write waiting for cfg_ack when a core reset begins, met by a register-port reset just after rst_n rises
  // cfg_req rises 0.5 ns after a cfg_clk edge whose next clk edge lies in the given third of a clk cycle; rst_n falls
  // 'offset' cycles of clk later for 16 cycles, and cfg_rst_n falls 'delay' ns after rst_n rises for 8 cycles of cfg_clk
  task automatic write_in_joint_reset(int third, int offset, real delay, output realtime acked,
                                      output logic [31:0] after);
    real lead;
    realtime first;
    logic [31:0] data;
    int edges;
    drain();
    cfg_wait();
    cfg_write(3, WAITING_OLD);

    // phase of clk against the raise, skipping a clk edge at the raise itself, which may or may not count in the offset
    do begin
      @(posedge cfg_clk);
      #(0.5ns);
      lead = (clk_edge_time + period_ns * 1ns - $realtime) / (period_ns * 1ns);
    end while (lead <= 0.0 || lead >= 1.0 || int'($floor(lead * 3.0)) != third);
    port_raise(1'b1, 3, ACCESS_WRITTEN);
    first = -1;
    fork
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b0;
        core_fall_at = $realtime;
        repeat (16) @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b1;
        #(delay * 1ns);
        cfg_rst_n = 1'b0;
        #(64ns);
        cfg_rst_n = 1'b1;
      end

      // a slow driver keeps cfg_req at 1 for 30 cycles after it first sees cfg_ack, past both resets
      begin
        edges = 0;
        do begin
          @(posedge cfg_clk);
          #(0.5ns);
          edges++;
        end while (!cfg_ack && edges < 400);
        if (cfg_ack) begin
          first = cfg_edge_time;
          repeat (30) @(posedge cfg_clk);
        end
        port_finish(data);
      end
    join
    acked = first;
    wait_core_ready();
    repeat (2) @(posedge cfg_clk);
    port_access(1'b0, 3, 32'h0, after);
    board.set_register(3, after);
  endtask

  task automatic run_write_in_joint_reset();
    real delays [6] = '{0.0, 0.5, 1.0, 1.5, 2.0, 3.0};
    realtime acked;
    logic [31:0] after;
    bit acknowledged;
    int early [$];
    int window [$];
    int late [$];
    int kept [$];
    int lost [$];
    logic [31:0] wrong [$];
    string values;
    string where;
    string failed;
    int failures;
    failed = "";
    failures = 0;
    for (int third = 0; third < 3; third++) begin
      foreach (delays[d]) begin
        where = $sformatf("clk edge %0.2f-%0.2f cycle after cfg_req rose, cfg_rst_n falling %0.1f ns after rst_n rose",
                          third / 3.0, (third + 1) / 3.0, delays[d]);
        early.delete();
        window.delete();
        late.delete();
        kept.delete();
        lost.delete();
        wrong.delete();
        for (int offset = 8; offset <= 44; offset++) begin
          write_in_joint_reset(third, offset, delays[d], acked, after);

          // only a write acknowledged before rst_n fell may come out at the reset value
          acknowledged = acked >= 0 && acked < core_fall_at;
          if (acknowledged) early.push_back(offset);
          else if (acked >= 0 && acked <= core_fall_at + 16ns) window.push_back(offset);
          else late.push_back(offset);
          if (acknowledged ? after != ACCESS_WRITTEN && after != register_reset(3) : after != ACCESS_WRITTEN) begin
            lost.push_back(offset);
            if (!(after inside {wrong})) wrong.push_back(after);
          end else if (acknowledged && after == ACCESS_WRITTEN) begin
            kept.push_back(offset);
          end
        end
        values = "";
        foreach (wrong[n]) values = {values, n == 0 ? "" : " ", $sformatf("%h", wrong[n])};
        $display("write in a joint reset, %s: rst_n falling 8 to 44 cycles after cfg_req met cfg_ack risen at %s (written value kept at %s), rising in the window at %s, later at %s; SCALE3 wrong at %s",
                 where, offset_ranges(early), offset_ranges(kept), offset_ranges(window), offset_ranges(late),
                 lost.size() == 0 ? "none" : {offset_ranges(lost), " (", values, ")"});
        if (lost.size() > 0) failed = {failed, failed == "" ? "" : "; ", where, " at ", offset_ranges(lost)};
        failures += lost.size();
      end
    end
    if (failures > 0)
      fail($sformatf("write of %h to SCALE3 waiting for cfg_ack when a joint reset began: %0d points wrong, %s",
                     ACCESS_WRITTEN, failures, failed));

    burst(20, 0, 0);
    drain();
  endtask

  // an access whose driver keeps cfg_req at 1 once it has seen cfg_ack and moves the bus at once to an access of
  // another register, then lowers cfg_req MOVED_HOLD cycles later
  localparam int MOVED_HOLD = 40;
  realtime moved_seen_at;
  bit moved_again;

  // cfg_ack and cfg_rdata at each edge of the hold
  bit moved_acks [$];
  logic [31:0] moved_rdata [$];
  realtime moved_times [$];

  // a value that differs in its low byte from each of the others
  function automatic logic [31:0] distinct_value(logic [31:0] others [$]);
    logic [31:0] value;
    bit clash;
    do begin
      value = board.random.next();
      clash = 1'b0;
      foreach (others[n]) if (value[7:0] == others[n][7:0]) clash = 1'b1;
    end while (clash);
    return value;
  endfunction

  // cfg_req rises 0.5 ns after edge 0 of cfg_clk, with the next clk edge in the given quarter of a clk cycle; rst_n
  // falls about 2.3 ns after edge 'core_edge' for 16 cycles of clk, and cfg_rst_n 'shift' ns after edge 'port_edge'
  // for 8 cycles of cfg_clk, and 0 for either edge leaves that reset out
  task automatic moved_bus_access(bit write, int address, logic [31:0] value, bit moved_write, int moved_address,
                                  logic [31:0] moved_value, int quarter, int core_edge, int port_edge, real shift,
                                  output logic [31:0] data);
    real lead;
    int edges;
    drain();
    cfg_wait();

    do begin
      @(posedge cfg_clk);
      #(0.5ns);
      lead = (clk_edge_time + period_ns * 1ns - $realtime) / (period_ns * 1ns);
    end while (lead <= 0.0 || lead >= 1.0 || int'($floor(lead * 4.0)) != quarter);
    port_raise(write, address, value);
    core_fall_at = -1;
    port_fall_at = -1;
    port_release_at = -1;
    moved_seen_at = -1;
    moved_again = 1'b0;
    moved_acks.delete();
    moved_rdata.delete();
    moved_times.delete();
    data = 32'hDEAD_BEEF;
    fork
      if (core_edge > 0) begin
        repeat (core_edge) @(posedge cfg_clk);
        #(1.5ns);
        @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b0;
        core_fall_at = $realtime;
        repeat (16) @(posedge clk);
        #(period_ns * 0.4ns);
        rst_n = 1'b1;
      end
      if (port_edge > 0) begin
        repeat (port_edge) @(posedge cfg_clk);
        #(shift * 1ns);
        cfg_rst_n = 1'b0;
        port_fall_at = $realtime;
        repeat (8) @(posedge cfg_clk);
        #(shift * 1ns);
        cfg_rst_n = 1'b1;
        port_release_at = $realtime;
      end

      // the driver
      begin
        edges = 0;
        do begin
          @(posedge cfg_clk);
          #(0.5ns);
          edges++;
        end while (!cfg_ack && edges < 400);
        if (cfg_ack) begin
          moved_seen_at = cfg_edge_time;
          data = cfg_rdata;
          cfg_we = moved_write;
          cfg_addr = 4'(moved_address);
          cfg_wdata = moved_value;
          repeat (MOVED_HOLD) begin
            @(posedge cfg_clk);
            #(0.5ns);
            moved_acks.push_back(cfg_ack);
            moved_rdata.push_back(cfg_rdata);
            moved_times.push_back(cfg_edge_time);
          end
          moved_again = cfg_ack;
        end else begin
          fail($sformatf("register access to %0d not acknowledged after 400 cfg_clk cycles", address));
        end
        cfg_req = 1'b0;
        edges = 0;
        do begin
          @(posedge cfg_clk);
          #(0.5ns);
          edges++;
        end while (cfg_ack && edges < 400);
        if (cfg_ack) fail("cfg_ack still 1 400 cfg_clk cycles after cfg_req fell");
      end
    join
    wait_core_ready();
    repeat (2) @(posedge cfg_clk);
  endtask

  // a read acknowledged in the core reset's window may return the value from before the reset or after it
  function automatic bit moved_read_wrong(bit core, int address, logic [31:0] previous, realtime acked,
                                          logic [31:0] data, output logic [31:0] expected);
    expected = !core || acked < core_fall_at ? previous : register_reset(address);
    return data !== expected && !(core && acked <= core_fall_at + 16ns && data === previous);
  endfunction

  // cfg_rst_n falling in each cycle from edge 1, the first to sample cfg_req, to three cycles after cfg_ack rises on
  // edge 4, alone or after a core reset whose window takes the acknowledge
  task automatic run_moved_bus(bit core);
    real shifts [4] = '{1.0, 3.0, 5.0, 7.0};

    // read then write, write then read, write then write, read then read
    bit first_writes [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
    bit moved_writes [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    int core_edges [$];
    string sweep;
    string kind;
    string moved_kind;
    string where;
    string problem;
    string failed;
    int points;
    int failures;
    int address;
    int moved_address;
    int quarter;
    int repeats;
    bit stray;
    bit changed;
    bit write;
    bit moved_write;
    bit acked;
    bit reset_seen;
    logic [31:0] value;
    logic [31:0] moved_value;
    logic [31:0] data;
    logic [31:0] shown;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] expected;
    logic [31:0] kept [9];
    int moved [$];
    int early [$];
    int window [$];
    int late [$];
    int wrong [$];
    sweep = core ? "bus moved after cfg_ack, core and register-port resets"
                 : "bus moved after cfg_ack, register-port reset";
    if (core) core_edges = '{2, 3};
    else core_edges = '{0};
    failed = "";
    points = 0;
    failures = 0;
    foreach (first_writes[f]) begin
      write = first_writes[f];
      moved_write = moved_writes[f];
      kind = write ? "write" : "read";
      moved_kind = moved_write ? "write" : "read";
      foreach (core_edges[c]) begin
        foreach (shifts[s]) begin
          where = $sformatf("%s then a %s of another register, cfg_rst_n falling %0.1f ns after edge 1 to 7 (0: none)%s",
                            kind, moved_kind, shifts[s],
                            core ? $sformatf(", rst_n about 2.3 ns after edge %0d", core_edges[c]) : "");
          moved.delete();
          early.delete();
          window.delete();
          late.delete();
          wrong.delete();
          for (int fall = 0; fall <= 7; fall++) begin
            address = board.random.below(9);
            moved_address = (address + 1 + board.random.below(8)) % 9;

            // the moved register is chosen, and written if needed, to read differently from the first one before
            // and after a core reset, because a repeated read of the wrong register could not be told apart otherwise
            if (!write && !moved_write) begin
              while (register_reset(moved_address) == board.register_value(address))
                moved_address = (address + 1 + board.random.below(8)) % 9;
              if (board.register_value(moved_address) == board.register_value(address) ||
                  board.register_value(moved_address) == register_reset(address)) begin
                after = distinct_value('{board.register_value(address), register_reset(address)}) &
                        register_mask(moved_address);
                port_access(1'b1, moved_address, after, data);
                board.set_register(moved_address, after);
              end
            end

            for (int n = 0; n < 9; n++) kept[n] = core ? register_reset(n) : board.register_value(n);
            value = write ? distinct_value('{kept[address]}) : 32'h0;
            moved_value = distinct_value('{kept[address], kept[moved_address], value});
            quarter = board.random.below(4);
            previous = board.register_value(address);
            moved_bus_access(write, address, value, moved_write, moved_address, moved_value, quarter, core_edges[c],
                             fall, shifts[s], data);
            points++;
            problem = "";

            // where cfg_ack was first seen, against the resets
            reset_seen = fall > 0 && moved_seen_at < port_release_at;
            if (reset_seen) moved.push_back(fall);
            if (core) begin
              if (moved_seen_at < core_fall_at) early.push_back(fall);
              else if (moved_seen_at <= core_fall_at + 16ns) window.push_back(fall);
              else late.push_back(fall);
            end
            if (!moved_again)
              problem = {problem, $sformatf(", cfg_ack 0 when cfg_req fell %0d cycles after cfg_ack was seen",
                                            MOVED_HOLD)};

            // the acknowledge as the driver first saw it
            if (write && data !== '0)
              problem = {problem, $sformatf(", the write's acknowledge carried cfg_rdata %h", data)};
            if (!write && moved_read_wrong(core, address, previous, moved_seen_at, data, expected))
              problem = {problem, $sformatf(", the read of register %0d returned %h, expected %h", address, data,
                                            expected)};

            // the hold after it, where a register-port reset that lowered cfg_ack must be followed by one acknowledge
            // that carries the data of the access as it was first presented
            repeats = 0;
            stray = 1'b0;
            changed = 1'b0;
            acked = 1'b1;
            shown = data;
            foreach (moved_acks[n]) begin
              if (!moved_acks[n]) begin
                if (moved_rdata[n] !== '0 && !stray) begin
                  stray = 1'b1;
                  problem = {problem, $sformatf(", cfg_rdata %h with cfg_ack 0 %0d cycles after cfg_ack was seen",
                                                moved_rdata[n], n + 1)};
                end
              end else if (!acked) begin
                repeats++;
                if (write ? moved_rdata[n] !== '0
                          : moved_read_wrong(core, address, previous, moved_times[n], moved_rdata[n], expected))
                  problem = {problem, $sformatf(", the acknowledge repeated %0d cycles after cfg_ack was seen carried cfg_rdata %h, expected %h",
                                                n + 1, moved_rdata[n], write ? 32'h0 : expected)};
                shown = moved_rdata[n];
              end else if (moved_rdata[n] !== shown && !changed) begin
                changed = 1'b1;
                problem = {problem, $sformatf(", cfg_rdata changed from %h to %h while cfg_ack is 1, %0d cycles after cfg_ack was seen",
                                              shown, moved_rdata[n], n + 1)};
              end
              acked = moved_acks[n];
            end
            if (repeats != int'(reset_seen))
              problem = {problem, $sformatf(", cfg_ack rose again %0d times while cfg_req was held, expected %0d",
                                            repeats, int'(reset_seen))};

            // every register that holds a value, where a write acknowledged before rst_n fell may also come out at
            // the reset value
            for (int n = 0; n < 9; n++) begin
              port_access(1'b0, n, 32'h0, after);
              expected = write && n == address ? value & register_mask(n) : kept[n];
              if (after != expected && !(core && write && n == address && moved_seen_at < core_fall_at &&
                                         after == kept[n]))
                problem = {problem, $sformatf(", register %0d reads %h, expected %h", n, after, expected)};
              board.set_register(n, after);
            end
            if (problem != "") begin
              wrong.push_back(fall);
              $display("%s, %s register %0d then a %s register %0d, cfg_rst_n falling %s, clk edge %0.2f-%0.2f cycle after cfg_req rose, cfg_ack seen at %0.1f ns%s%s",
                       sweep, write ? $sformatf("write of %h to", value & register_mask(address)) : "read of",
                       address, moved_write ? $sformatf("write of %h to", moved_value & register_mask(moved_address))
                                            : "read of",
                       moved_address, fall == 0 ? "nowhere" : $sformatf("%0.1f ns after edge %0d", shifts[s], fall),
                       quarter / 4.0, (quarter + 1) / 4.0, moved_seen_at / 1ns,
                       core ? $sformatf(", %0.1f ns after rst_n fell", (moved_seen_at - core_fall_at) / 1ns) : "",
                       problem);
            end
          end
          $display("%s, %s: bus moved before the register-port reset ended at %s%s; wrong at %s", sweep, where,
                   offset_ranges(moved),
                   core ? $sformatf(", cfg_ack seen before rst_n fell at %s, in its window at %s, later at %s",
                                    offset_ranges(early), offset_ranges(window), offset_ranges(late)) : "",
                   offset_ranges(wrong));
          if (wrong.size() > 0) failed = {failed, failed == "" ? "" : "; ", where, " at ", offset_ranges(wrong)};
          failures += wrong.size();
        end
      end
    end
    $display("%s: %0d points, %0d wrong", sweep, points, failures);
    if (failures > 0) fail($sformatf("%s: %0d of %0d points wrong, %s", sweep, failures, points, failed));

    burst(20, 0, 0);
    drain();
  endtask

  // both resets from power-up, on whatever start state the simulator gives
  task automatic run_power_up();
    logic [31:0] value;
    logic [31:0] expected;
    string wrong;
    wait_core_ready();
    wait_cfg_ready();

    // cfg_ack is unknown until the port reset reaches it, so the write raised after the first edge of cfg_clk is
    // judged from here
    port_finish(value);
    $display("power-up: write of %h to register %0d raised after the first edge of cfg_clk, acknowledged at %0.1f ns",
             HELD_VALUE, HELD_ADDRESS, port_ack_time / 1ns);

    wrong = "";
    for (int address = 0; address < 16; address++) begin
      port_access(1'b0, address, 32'h0, value);
      expected = address == HELD_ADDRESS ? HELD_VALUE : register_reset(address);
      board.set_register(address, value);
      if (address == HELD_ADDRESS && value != expected)
        fail($sformatf("register %0d reads %h after a write of %h held through both resets from the first edge of cfg_clk",
                       address, value, HELD_VALUE));
      else if (value != expected)
        wrong = {wrong, $sformatf(" %0d (%h)", address, value)};
    end
    if (wrong != "") fail($sformatf("registers not at their reset values after power-up:%s", wrong));
    start_up(STYLE_NORMAL);
    burst(40, 0, 0);
    drain();
  endtask

  // request spacings below the admission interval, in a fixed pattern and after pauses
  task automatic run_pacing();
    int pauses [6] = '{14, 20, 27, 35, 48, 64};
    int bound_gaps [23] = '{8, 8, 8, 8, 8, 8, 8, 10, 8, 8, 8, 15, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8};
    string parts [4] = '{"pattern 8, 8, 8, 10", "random spacings of 4 to 14", "short gaps after a pause",
                         "gaps to the bound"};
    bit judged [4] = '{1'b1, 1'b0, 1'b0, 1'b1};
    longint requested [$];
    longint latencies [$];
    int count;
    int texels;
    int over;
    int delayed;
    int late;
    int worst;
    longint part_max;
    longint pacing_max;
    longint waits_max;
    int part_start;
    string listed;
    sparse_part.delete();
    sparse_gap.delete();
    board.clear_latencies();
    start_up(STYLE_VIRUS);
    board.measure = 1'b1;
    request_gap_percent = 0;
    tex_stall_percent = 0;

    // transfers at cycles 0, 8, 16, 24, 34, 42, 50, 58, 68, ...
    for (int n = 0; n < 160; n++) sparse_request(n == 0 ? -1 : n % 4 == 0 ? 10 : 8, parts[0]);
    drain();

    for (int n = 0; n < 240; n++) sparse_request(n == 0 ? -1 : board.random.range(4, 14), parts[1]);
    drain();

    // steady requests, a pause, then a request after a short gap and two more
    foreach (pauses[p]) begin
      for (int gap = 1; gap <= 6; gap++) begin
        for (int n = 0; n < 4; n++) sparse_request(p == 0 && gap == 1 && n == 0 ? -1 : 8, parts[2]);
        sparse_request(pauses[p], parts[2]);
        sparse_request(gap, parts[2]);
        sparse_request(board.random.range(1, 6), parts[2]);
        sparse_request(board.random.range(1, 6), parts[2]);
      end
    end
    drain();

    // every fourth request, at 0, 32, 66, 105, 137 and 169, goes to one lane, and the texel of 137 meets the bound
    // exactly
    sparse_request(-1, parts[3]);
    foreach (bound_gaps[n]) sparse_request(bound_gaps[n], parts[3]);
    drain();
    board.measure = 1'b0;

    count = board.texel_latencies.size();
    if (count != sparse_part.size()) begin
      fail($sformatf("bench: %0d texels measured for %0d paced requests", count, sparse_part.size()));
      return;
    end
    for (int n = 0; n < count; n++) begin
      latencies.push_back(board.texel_latencies[n]);
      requested.push_back(board.texel_cycles[n] - board.texel_latencies[n]);
    end

    delayed = 0;
    for (int n = 1; n < count; n++)
      if (sparse_gap[n] > 0 && requested[n] - requested[n - 1] != longint'(sparse_gap[n])) delayed++;

    // The bound holds without bank waits, and only the fixed pattern and the gaps
    // to the bound have none, so they alone are judged. The random parts meet bank
    // waits at once and are measured and printed.
    pacing_max = 0;
    waits_max = 0;
    worst = -1;
    part_start = 0;
    foreach (parts[part]) begin
      part_max = 0;
      texels = 0;
      over = 0;
      listed = "";
      for (int n = part_start; n < count && sparse_part[n] == parts[part]; n++) begin
        texels++;
        if (latencies[n] > part_max) part_max = latencies[n];
        if (!judged[part] && latencies[n] > waits_max) waits_max = latencies[n];
        if (judged[part] && latencies[n] > pacing_max) begin
          pacing_max = latencies[n];
          worst = n;
        end
        if (latencies[n] > LATENCY_LIMIT) begin
          over++;
          if (over <= 6)
            listed = {listed, $sformatf(" %0d at %0d (%0d)", n - part_start, requested[n] - requested[part_start],
                                        latencies[n])};
        end
      end
      $display("pacing, %s: %0d texels up to %0d cycles, %0d of them over %0d%s", parts[part], texels, part_max, over,
               LATENCY_LIMIT, listed == "" ? "" : {", first as request at cycle (latency):", listed});
      if (part == 3) begin
        listed = "";
        late = 0;
        for (int n = part_start; n < part_start + texels; n++) begin
          listed = {listed, $sformatf(" %0d (%0d)", requested[n] - requested[part_start], latencies[n])};
          if (n > part_start && requested[n] - requested[n - 1] != longint'(sparse_gap[n])) late++;
        end
        $display("pacing, %s: requests at cycle (latency):%s", parts[part], listed);

        // a request held at the port would move the lane off the timing that reaches the bound
        if (late > 0) fail($sformatf("pacing, %s: %0d requests transferred later than planned", parts[part], late));
      end
      while (part_start < count && sparse_part[part_start] == parts[part]) part_start++;
    end
    $display("pacing: %0d requests transferred later than planned", delayed);
    $display("FIGURE texel_latency_pacing_cycles %0d", pacing_max);
    $display("FIGURE texel_latency_paced_with_waits_cycles %0d", waits_max);
    if (pacing_max > LATENCY_LIMIT)
      fail($sformatf("paced texel latency %0d cycles, target at most %0d, request %0d (%s) %0d cycles after the previous one",
                     pacing_max, LATENCY_LIMIT, worst, sparse_part[worst],
                     worst > 0 ? requested[worst] - requested[worst - 1] : 0));
  endtask

  // each later part of a run draws the numbers it would draw as a run of its own
  task automatic next_part();
    cfg_wait();
    drain();
    board.random = new(64'(seed) * 64'h1000_0001);
    driver_random = new(64'(seed) * 64'h2000_0003);
  endtask

  // the sweeps of resets against register accesses take reset_core, reset_cfg and reset_both past 100 us
  initial begin
    realtime limit;
    #0;
    limit = test_name == "reset_core" ? 200us : test_name == "reset_cfg" ? 300us :
            test_name == "reset_both" ? 1150us : 100us;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, int'(limit / 1us)));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #0;
    board.random = new(64'(seed) * 64'h1000_0001);
    driver_random = new(64'(seed) * 64'h2000_0003);

    // power-up with both resets, the core released first, at their minimum lengths in reset_both, and a
    // write raised just after the first edge of cfg_clk
    if (test_name == "reset_both") begin
      fork
        begin
          @(posedge cfg_clk);
          #(0.5ns);
          port_raise(1'b1, HELD_ADDRESS, HELD_VALUE);
        end
        begin
          repeat (16) @(posedge clk);
          #(period_ns * 0.4ns);
          rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge cfg_clk);
          #(4ns);
          cfg_rst_n = 1'b1;
        end
      join
    end else begin
      #(20 * period_ns * 1ns);
      @(posedge clk);
      #(period_ns * 0.4ns);
      rst_n = 1'b1;
      #(80ns);
      @(posedge cfg_clk);
      #(0.5ns);
      cfg_rst_n = 1'b1;
    end

    case (test_name)
      "workload": run_workload();
      "sparse": begin
        run_sparse();
        next_part();
        run_pacing();
      end
      "random": run_random();
      "fill": run_fill();
      "reset_core": begin
        run_reset_core();
        next_part();
        run_reset_access();
      end
      "reset_cfg": begin
        run_reset_cfg();
        next_part();
        run_register_release();
        next_part();
        run_moved_bus(1'b0);
      end
      "reset_both": begin
        run_power_up();
        next_part();
        run_reset_both();
        next_part();
        run_write_across_resets();
        next_part();
        run_write_in_joint_reset();
        next_part();
        run_moved_bus(1'b1);
      end
      "registers": run_registers();
      "vectors": run_vectors();
      "protocol": run_protocol();
      "extremes": run_extremes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cfg_wait();
    drain();

    $display("run %s: %0d requests, %0d texels compared, %0d not compared, %0d fill words, %0d register accesses, %0d core and %0d register-port resets",
             test_name, board.requests_recorded, board.texels_checked, board.texels_skipped, board.fills_recorded,
             cfg_accesses, core_resets, cfg_resets);
    $display("FIGURE cycles %0d", cycle);
    if (board.errors == 0 && board.texels_checked == 0) fail("no texel was compared");
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", board.errors);
    $finish;
  end

endmodule
