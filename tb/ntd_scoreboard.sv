package ntd_scoreboard;

  localparam int LEVELS = 8;
  localparam int SLOTS = 4;
  localparam int IMAGE_WORDS = 32;
  localparam int TABLE_WORDS = 2048;
  localparam int HISTORY = 64;
  localparam int RING = 256;

  // low 11 bits of 2654435761 and 805459861
  localparam int HASH_Y = 433;
  localparam int HASH_LEVEL = 1941;

  localparam logic [7:0] SLOT_SELECT_RESET = 8'hE4;
  localparam logic [31:0] STATUS_IDLE = 32'h100;

  localparam int STYLE_NORMAL = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_VIRUS = 2;

  typedef logic [255:0] word_t;

  function automatic logic [31:0] register_reset(int address);
    if (address < LEVELS) return 32'(16 << address);
    if (address == 8) return 32'(SLOT_SELECT_RESET);
    if (address == 9) return STATUS_IDLE;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_mask(int address);
    if (address < LEVELS) return 32'h0000_FFFF;
    if (address == 8) return 32'h0000_00FF;
    return 32'h0;
  endfunction

  // cell and fraction of one coordinate: {cell[15:0], fraction[7:0]}
  function automatic logic [23:0] level_cell(logic [14:0] coordinate, logic [15:0] scale);
    logic [30:0] product;
    product = 31'(coordinate) * 31'(scale);
    return {product[30:15], product[14:7]};
  endfunction

  // {bank[2:0], word[7:0], entry[2:0]} of one corner
  function automatic logic [13:0] corner_index(logic [15:0] x, logic [15:0] y, int level);
    logic [2:0] bank;
    logic [10:0] h;
    bank = {level[0], y[0], x[0]};
    h = 11'(x >> 1) ^ 11'(HASH_Y * int'(y[15:1])) ^ 11'(HASH_LEVEL * level);
    return {bank, h};
  endfunction

  function automatic logic signed [7:0] interpolate(logic signed [7:0] c00, logic signed [7:0] c10,
                                                    logic signed [7:0] c01, logic signed [7:0] c11,
                                                    logic [7:0] fx, logic [7:0] fy);
    int a0;
    int a1;
    int sum;
    a0 = int'(c00) * (256 - int'(fx)) + int'(c10) * int'(fx);
    a1 = int'(c01) * (256 - int'(fx)) + int'(c11) * int'(fx);
    sum = (a0 * (256 - int'(fy)) + a1 * int'(fy) + 32768) >>> 16;
    return 8'(sum);
  endfunction

  function automatic int threshold(int sum, int bias, int shift, int low, int high);
    longint net;
    net = longint'(int'(sum >>> shift)) - longint'(bias);
    if (net < longint'(low)) return low;
    if (net > longint'(high)) return high;
    return int'(net);
  endfunction

  // slot and image word index of a weight fill address 0x800 to 0x87F: {slot[1:0], index[4:0]}
  function automatic logic [6:0] weight_word(logic [11:0] address);
    logic [6:0] offset;
    offset = address[6:0];
    if (offset[4:0] < 5'd28) return offset;
    return {offset[6] ^ 1'b1, offset[5], offset[4:0]};
  endfunction

  function automatic logic [11:0] image_address(int slot, int index);
    if (index < 28) return 12'('h800 + 32 * slot + index);
    return 12'('h800 + 32 * (slot ^ 2) + index);
  endfunction

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function word_t word();
      word_t value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  class texel_scoreboard;
    random_source random;
    longint cycle;
    int errors;

    // mirror of the table
    word_t table_words [TABLE_WORDS];
    bit table_uncertain [TABLE_WORDS];
    longint table_fill_cycle [TABLE_WORDS];

    // weight images, one version per completed load of a slot
    word_t image_working [SLOTS][IMAGE_WORDS];
    word_t image_history [SLOTS][HISTORY][IMAGE_WORDS];
    int image_version [SLOTS];
    bit slot_loading [SLOTS];
    bit slot_uncertain [SLOTS];
    logic [31:0] slot_written [SLOTS];
    longint weight_fill_cycle [SLOTS];
    word_t image_buffer [IMAGE_WORDS];

    // registers
    logic [15:0] scales [LEVELS];
    logic [7:0] slot_select;
    bit register_uncertain [16];
    logic [31:0] register_candidate [16];

    // texels in flight, oldest first
    logic [39:0] texel_request [RING];
    longint texel_request_cycle [RING];
    word_t texel_features [RING];
    logic [1:0] texel_slot [RING];
    int texel_version [RING];
    bit texel_dirty [RING];
    logic [13:0] texel_corner [RING][32];
    int ring_head;
    int ring_count;
    logic [13:0] scratch_corner [32];
    bit scratch_uncertain;

    // results
    int texels_checked;
    int texels_skipped;
    int texels_either_image;
    int requests_recorded;
    int fills_recorded;
    longint latency_max;
    bit measure;
    longint texel_cycles [$];
    longint texel_latencies [$];
    realtime texel_times [$];
    bit cross_check;
    logic [71:0] python_texel [256];
    int python_index;
    int python_matched;

    // threshold events of compared texels, by layer and neuron
    bit note_on;
    int clamp_low [3][16];
    int clamp_high [3][16];
    int sum_large [3][16];

    function new();
      random = new(64'd1);
      cycle = 0;
      errors = 0;
      for (int address = 0; address < TABLE_WORDS; address++) begin
        table_words[address] = '0;
        table_uncertain[address] = 1'b1;
        table_fill_cycle[address] = -100;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        image_version[slot] = 0;
        slot_loading[slot] = 1'b0;
        slot_uncertain[slot] = 1'b1;
        slot_written[slot] = '0;
        weight_fill_cycle[slot] = -100;
        for (int index = 0; index < IMAGE_WORDS; index++) begin
          image_working[slot][index] = '0;
          image_history[slot][0][index] = '0;
        end
      end
      reset_registers();
      ring_head = 0;
      ring_count = 0;
      texels_checked = 0;
      texels_skipped = 0;
      texels_either_image = 0;
      requests_recorded = 0;
      fills_recorded = 0;
      latency_max = 0;
      measure = 1'b0;
      cross_check = 1'b0;
      python_index = 0;
      python_matched = 0;
      note_on = 1'b0;
      for (int layer = 0; layer < 3; layer++) begin
        for (int n = 0; n < 16; n++) begin
          clamp_low[layer][n] = 0;
          clamp_high[layer][n] = 0;
          sum_large[layer][n] = 0;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime / 1ns, message);
      if (errors >= 10) begin
        $display("BENCH FAIL %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    // latencies of the next part of a run
    function void clear_latencies();
      texel_cycles.delete();
      texel_latencies.delete();
      texel_times.delete();
      latency_max = 0;
    endfunction

    // registers
    function void reset_registers();
      for (int level = 0; level < LEVELS; level++) scales[level] = register_reset(level)[15:0];
      slot_select = SLOT_SELECT_RESET;
      for (int address = 0; address < 16; address++) register_uncertain[address] = 1'b0;
    endfunction

    function logic [31:0] register_value(int address);
      if (address < LEVELS) return 32'(scales[address]);
      if (address == 8) return 32'(slot_select);
      return 32'h0;
    endfunction

    function void set_register(int address, logic [31:0] value);
      if (address < LEVELS) scales[address] = value[15:0];
      else if (address == 8) slot_select = value[7:0];
      register_uncertain[address] = 1'b0;
    endfunction

    function void set_uncertain(int address, logic [31:0] value);
      if (register_mask(address) == '0) return;
      register_uncertain[address] = 1'b1;
      register_candidate[address] = value & register_mask(address);
    endfunction

    function void check_read(int address, logic [31:0] data);
      if (address == 9) return;
      if (register_uncertain[address]) begin
        if (data != register_reset(address) && data != register_candidate[address])
          fail($sformatf("register %0d reads %h, expected %h or %h", address, data, register_reset(address),
                         register_candidate[address]));
        set_register(address, data);
      end else if (data != register_value(address)) begin
        fail($sformatf("register %0d reads %h, expected %h", address, data, register_value(address)));
      end
    endfunction

    function logic [1:0] slot_of(logic [1:0] material);
      return slot_select[2 * material +: 2];
    endfunction

    // features of a request from the mirror, with its corners in scratch_corner
    function word_t features_of(logic [39:0] request);
      word_t features;
      logic [23:0] cell_u;
      logic [23:0] cell_v;
      logic [15:0] x;
      logic [15:0] y;
      logic [13:0] corner;
      logic signed [7:0] value [4][4];
      int bank_count [8];
      scratch_uncertain = 1'b0;
      for (int bank = 0; bank < 8; bank++) bank_count[bank] = 0;
      for (int level = 0; level < LEVELS; level++) begin
        cell_u = level_cell(request[14:0], scales[level]);
        cell_v = level_cell(request[29:15], scales[level]);
        if (register_uncertain[level] && register_candidate[level][15:0] != scales[level]) scratch_uncertain = 1'b1;
        for (int d = 0; d < 4; d++) begin
          x = cell_u[23:8] + 16'(d & 1);
          y = cell_v[23:8] + 16'(d >> 1);
          corner = corner_index(x, y, level);
          scratch_corner[4 * level + d] = corner;
          bank_count[corner[13:11]]++;
          if (table_uncertain[corner[13:3]]) scratch_uncertain = 1'b1;
          for (int k = 0; k < 4; k++) value[d][k] = $signed(table_words[corner[13:3]][32 * corner[2:0] + 8 * k +: 8]);
        end
        for (int k = 0; k < 4; k++)
          features[8 * (4 * level + k) +: 8] = interpolate(value[0][k], value[1][k], value[2][k], value[3][k],
                                                           cell_u[7:0], cell_v[7:0]);
      end
      for (int bank = 0; bank < 8; bank++)
        if (bank_count[bank] != 4) fail($sformatf("request %h reads bank %0d %0d times", request, bank, bank_count[bank]));
      return features;
    endfunction

    // eight channels of 32 features through one image version of a slot
    function void note(int layer, int n, int sum, int bias, int shift, int low, int high);
      longint net;
      net = longint'(int'(sum >>> shift)) - longint'(bias);
      if (net < longint'(low)) clamp_low[layer][n]++;
      if (net > longint'(high)) clamp_high[layer][n]++;
      if ((sum >>> shift) >= 131072) sum_large[layer][n]++;
    endfunction

    function logic [63:0] decode(word_t x, int slot, int version, bit record = 1'b0);
      int inputs [32];
      int sums [16];
      int outputs [16];
      int shift;
      int bias;
      int v;
      logic [63:0] channels;
      v = version % HISTORY;
      for (int i = 0; i < 32; i++) inputs[i] = int'($signed(x[8*i +: 8]));

      // layer 1
      for (int n = 0; n < 16; n++) sums[n] = 0;
      for (int t = 0; t < 16; t++)
        for (int c = 0; c < 32; c++)
          sums[8 * (c >> 4) + (c & 7)] += int'($signed(image_history[slot][v][t][8*c +: 8])) * inputs[2 * t + ((c >> 3) & 1)];
      shift = int'(image_history[slot][v][31][4:0]);
      for (int n = 0; n < 16; n++) begin
        bias = int'($signed(image_history[slot][v][28][16*n +: 16]));
        outputs[n] = threshold(sums[n], bias, shift, -128, 127);
        if (record) note(0, n, sums[n], bias, shift, -128, 127);
      end

      // layer 2
      for (int n = 0; n < 16; n++) sums[n] = 0;
      for (int t = 0; t < 8; t++)
        for (int c = 0; c < 32; c++)
          sums[8 * (c >> 4) + (c & 7)] += int'($signed(image_history[slot][v][16 + t][8*c +: 8])) * outputs[2 * t + ((c >> 3) & 1)];
      shift = int'(image_history[slot][v][31][12:8]);
      for (int n = 0; n < 16; n++) begin
        bias = int'($signed(image_history[slot][v][29][16*n +: 16]));
        inputs[n] = threshold(sums[n], bias, shift, -128, 127);
        if (record) note(1, n, sums[n], bias, shift, -128, 127);
      end

      // layer 3
      for (int n = 0; n < 8; n++) sums[n] = 0;
      for (int t = 0; t < 4; t++)
        for (int c = 0; c < 32; c++)
          sums[c & 7] += int'($signed(image_history[slot][v][24 + t][8*c +: 8])) * inputs[4 * t + (c >> 3)];
      shift = int'(image_history[slot][v][31][20:16]);
      for (int n = 0; n < 8; n++) begin
        bias = int'($signed(image_history[slot][v][30][16*n +: 16]));
        channels[8*n +: 8] = 8'(threshold(sums[n], bias, shift, 0, 255));
        if (record) note(2, n, sums[n], bias, shift, 0, 255);
      end
      return channels;
    endfunction

    function logic [71:0] model_texel(logic [39:0] request);
      word_t features;
      int slot;
      features = features_of(request);
      slot = int'(slot_of(request[31:30]));
      return {request[39:32], decode(features, slot, image_version[slot])};
    endfunction

    function void record_request(logic [39:0] request);
      int index;
      int slot;
      logic [1:0] candidate;
      if (ring_count == RING) begin
        fail("more texels in flight than the bench can hold");
        return;
      end
      index = (ring_head + ring_count) % RING;
      ring_count++;
      requests_recorded++;
      texel_request[index] = request;
      texel_request_cycle[index] = cycle;
      texel_features[index] = features_of(request);
      for (int i = 0; i < 32; i++) texel_corner[index][i] = scratch_corner[i];
      slot = int'(slot_of(request[31:30]));
      texel_slot[index] = 2'(slot);
      texel_version[index] = image_version[slot] + (slot_loading[slot] ? 1 : 0);
      texel_dirty[index] = scratch_uncertain || slot_uncertain[slot];
      if (register_uncertain[8]) begin
        candidate = register_candidate[8][2 * request[31:30] +: 2];
        if (candidate != 2'(slot) || slot_uncertain[candidate]) texel_dirty[index] = 1'b1;
      end
    endfunction

    function void check_texel(logic [71:0] data);
      int index;
      int slot;
      int last;
      bit matched;
      int matched_version;
      if (ring_count == 0) begin
        fail($sformatf("texel %h transferred with no request outstanding", data));
        return;
      end
      index = ring_head;
      ring_head = (ring_head + 1) % RING;
      ring_count--;
      if (measure) begin
        texel_cycles.push_back(cycle);
        texel_latencies.push_back(cycle - texel_request_cycle[index]);
        texel_times.push_back($realtime);
        if (cycle - texel_request_cycle[index] > latency_max) latency_max = cycle - texel_request_cycle[index];
      end
      if (data[71:64] != texel_request[index][39:32]) begin
        fail($sformatf("texel tag %h, expected %h of request %h (cycle %0d): order or tag wrong", data[71:64],
                       texel_request[index][39:32], texel_request[index], texel_request_cycle[index]));
        return;
      end
      if (cross_check) begin
        if (data != python_texel[python_index])
          fail($sformatf("texel %0d is %h, the Python model expects %h", python_index, data, python_texel[python_index]));
        else
          python_matched++;
        python_index++;
      end
      if (texel_dirty[index]) begin
        texels_skipped++;
        return;
      end
      slot = int'(texel_slot[index]);
      last = image_version[slot];
      if (texel_version[index] > last) begin
        fail($sformatf("texel %h of request %h (cycle %0d) left before the load of slot %0d ended with B3", data,
                       texel_request[index], texel_request_cycle[index], slot));
        return;
      end
      if (last - texel_version[index] >= HISTORY) last = texel_version[index] + HISTORY - 1;
      matched = 1'b0;
      matched_version = 0;
      for (int version = texel_version[index]; version <= last; version++) begin
        if (!matched && decode(texel_features[index], slot, version) == data[63:0]) begin
          matched = 1'b1;
          matched_version = version;
        end
      end
      if (matched && note_on) void'(decode(texel_features[index], slot, matched_version, 1'b1));
      if (!matched)
        fail($sformatf("texel %h of request %h (cycle %0d, slot %0d), expected %h", data, texel_request[index],
                       texel_request_cycle[index], slot,
                       {texel_request[index][39:32], decode(texel_features[index], slot, texel_version[index])}));
      texels_checked++;
      if (last > texel_version[index]) texels_either_image++;
    endfunction

    function void record_fill(logic [11:0] address, word_t data);
      int index;
      int pending;
      logic [6:0] word;
      int slot;
      logic [7:0] changed;
      fills_recorded++;
      if (address < 12'h800) begin
        index = int'(address[10:0]);
        for (int entry = 0; entry < 8; entry++) changed[entry] = table_words[index][32*entry +: 32] != data[32*entry +: 32];
        if (table_uncertain[index]) changed = '1;
        if (changed != '0) begin
          for (int n = 0; n < ring_count; n++) begin
            pending = (ring_head + n) % RING;
            for (int i = 0; i < 32; i++)
              if (int'(texel_corner[pending][i][13:3]) == index && changed[texel_corner[pending][i][2:0]])
                texel_dirty[pending] = 1'b1;
          end
        end
        table_words[index] = data;
        table_uncertain[index] = 1'b0;
        table_fill_cycle[index] = cycle;
      end else if (address < 12'h880) begin
        word = weight_word(address);
        slot = int'(word[6:5]);
        image_working[slot][word[4:0]] = data;
        slot_loading[slot] = 1'b1;
        slot_written[slot][word[4:0]] = 1'b1;
        weight_fill_cycle[slot] = cycle;
        if (word[4:0] == 5'd31) begin
          image_version[slot]++;
          for (int i = 0; i < IMAGE_WORDS; i++) image_history[slot][image_version[slot] % HISTORY][i] = image_working[slot][i];
          slot_loading[slot] = 1'b0;
          if (slot_written[slot] == '1) slot_uncertain[slot] = 1'b0;
        end
      end
    endfunction

    // a core reset drops every texel in flight and may drop recent fill words
    function void core_reset(longint first_edge);
      ring_count = 0;
      reset_registers();
      for (int address = 0; address < TABLE_WORDS; address++)
        if (table_fill_cycle[address] >= first_edge - 3) table_uncertain[address] = 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_loading[slot] || weight_fill_cycle[slot] >= first_edge - 3) begin
          slot_uncertain[slot] = 1'b1;
          slot_written[slot] = '0;
        end
        slot_loading[slot] = 1'b0;
      end
    endfunction

    // a register write that changes what queued or in-flight texels use
    function bit register_hazard(int address, logic [31:0] value, logic [39:0] queued [$]);
      logic [39:0] request;
      if (address > 8) return 1'b0;
      if (((value ^ register_value(address)) & register_mask(address)) == '0) return 1'b0;
      for (int n = 0; n < ring_count + queued.size(); n++) begin
        request = n < ring_count ? texel_request[(ring_head + n) % RING] : queued[n - ring_count];
        if (address < LEVELS) return 1'b1;
        if (value[2 * request[31:30] +: 2] != slot_select[2 * request[31:30] +: 2]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // stimulus
    function logic [7:0] alternating(int sign);
      int magnitude;
      magnitude = random.range(64, 127);
      return sign[0] ? 8'(-magnitude) : 8'(magnitude);
    endfunction

    function void build_image(int style);
      word_t word;
      for (int t = 0; t < 28; t++) begin
        if (style == STYLE_VIRUS) begin
          for (int c = 0; c < 32; c++) word[8*c +: 8] = alternating(c + t);
        end else begin
          word = random.word();
        end
        image_buffer[t] = word;
      end
      for (int layer = 0; layer < 3; layer++) begin
        word = random.word();
        for (int n = 0; n < 16; n++) begin
          if (style == STYLE_WIDE) word[16*n +: 16] = 16'(random.next());
          else if (layer == 2 && n < 8) word[16*n +: 16] = 16'(random.range(-160, -96));
          else word[16*n +: 16] = 16'(random.range(-32, 31));
        end
        image_buffer[28 + layer] = word;
      end
      word = random.word();
      for (int layer = 0; layer < 3; layer++) begin
        if (style == STYLE_WIDE) word[8*layer +: 5] = 5'(random.below(32));
        else word[8*layer +: 5] = 5'(random.range(7, 9));
      end
      image_buffer[31] = word;
    endfunction

    // weight byte of input i of neuron n, as the network section places it
    function void set_weight(int layer, int n, int i, int weight);
      int word;
      int column;
      if (layer < 2) begin
        word = 16 * layer + (i >> 1);
        column = 16 * (n >> 3) + 8 * (i & 1) + (n & 7);
      end else begin
        word = 24 + (i >> 2);
        column = 8 * (i & 3) + n;
      end
      image_buffer[word][8*column +: 8] = 8'(weight);
    endfunction

    function void set_bias(int layer, int n, int bias);
      image_buffer[28 + layer][16*n +: 16] = 16'(bias);
    endfunction

    function void set_shift(int layer, int shift);
      image_buffer[31][8*layer +: 5] = 5'(shift);
    endfunction

    function int reach(int inputs [32], int count);
      int total;
      total = 0;
      for (int i = 0; i < count; i++) total += 127 * (inputs[i] < 0 ? -inputs[i] : inputs[i]);
      return total;
    endfunction

    // weights of neuron n whose products over the inputs add up to exactly sum, largest inputs first
    function void fit_weights(int layer, int n, int inputs [32], int count, int sum);
      int order [32];
      int weights [32];
      int remaining;
      int step;
      int swap;
      for (int i = 0; i < count; i++) begin
        order[i] = i;
        weights[i] = 0;
      end
      for (int i = 0; i < count; i++)
        for (int j = i + 1; j < count; j++)
          if ((inputs[order[j]] < 0 ? -inputs[order[j]] : inputs[order[j]])
              > (inputs[order[i]] < 0 ? -inputs[order[i]] : inputs[order[i]])) begin
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
      remaining = sum;
      for (int pass = 0; pass < 3; pass++) begin
        for (int k = 0; k < count; k++) begin
          if (inputs[order[k]] == 0) continue;
          step = int'(real'(remaining) / real'(inputs[order[k]]));
          if (weights[order[k]] + step > 127) step = 127 - weights[order[k]];
          if (weights[order[k]] + step < -128) step = -128 - weights[order[k]];
          weights[order[k]] += step;
          remaining -= step * inputs[order[k]];
        end
      end
      if (remaining != 0) fail($sformatf("bench: sum %0d out of reach for neuron %0d of layer %0d", sum, n, layer + 1));
      for (int i = 0; i < count; i++) set_weight(layer, n, i, weights[i]);
    endfunction

    // a layer whose nets (sum >> shift) - bias are exactly the targets
    function void exact_layer(int layer, int inputs [32], int targets [16], bit spread);
      int count;
      int neurons;
      int bias [16];
      int shift;
      int most;
      int top;
      count = layer == 0 ? 32 : 16;
      neurons = layer == 2 ? 8 : 16;
      most = reach(inputs, count) - 200;
      shift = spread ? random.below(4) : 0;
      for (int n = 0; n < neurons; n++) bias[n] = spread ? random.range(-100, 100) : 0;
      for (int n = 0; n < neurons; n++) begin
        top = targets[n] + bias[n];
        if (top < 0) top = -top;
        while (shift > 0 && (top + 1) * (1 << shift) > most) shift--;
      end
      set_shift(layer, shift);
      for (int n = 0; n < neurons; n++) begin
        set_bias(layer, n, bias[n]);
        fit_weights(layer, n, inputs, count, (targets[n] + bias[n]) * (1 << shift) + random.below(1 << shift));
      end
    endfunction

    // values around the clamps and powers of two up to 2^top, cycled by index
    function int extreme_target(int index, int low, int high, int top);
      int boundary [10];
      int count;
      int k;
      boundary = '{low - 2, low - 1, low, low + 1, high - 1, high, high + 1, high + 2, (low + high) / 2, low + 7};
      count = 10 + 2 * (top - 6);
      index = index % count;
      if (index < 10) return boundary[index];
      k = 7 + (index - 10) / 2;
      if (index % 2 == 0) return (1 << k) + random.below(128);
      return -(1 << k) - random.range(1, 128);
    endfunction

    function void current_image(int slot);
      for (int index = 0; index < IMAGE_WORDS; index++)
        image_buffer[index] = image_history[slot][image_version[slot] % HISTORY][index];
    endfunction

    function word_t table_word(int address, int style);
      word_t word;
      if (style != STYLE_VIRUS) return random.word();
      for (int e = 0; e < 8; e++)
        for (int k = 0; k < 4; k++) word[32*e + 8*k +: 8] = alternating(k + e + address);
      return word;
    endfunction

    function logic [39:0] random_request(logic [7:0] tag);
      logic [14:0] u;
      logic [14:0] v;
      if (random.below(100) < 5) begin
        u = random.below(2) == 0 ? 15'h0 : 15'h7FFF;
        v = random.below(2) == 0 ? 15'h0 : 15'h7FFF;
      end else begin
        u = 15'(random.next());
        v = 15'(random.next());
      end
      return {tag, 2'(random.next()), v, u};
    endfunction
  endclass

endpackage
