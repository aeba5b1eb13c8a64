`timescale 1ns / 1ps

package cabac_ref_pkg;

  localparam int LANES = 4;
  localparam int CONTEXTS = 512;

  // a run of outstanding bits that reaches this count saturates the lane's counter
  localparam int OUTSTANDING_LIMIT = 65535;

  localparam logic [3:0] OP_START = 4'h1;
  localparam logic [3:0] OP_BIN = 4'h2;
  localparam logic [3:0] OP_TERM = 4'h3;
  localparam logic [3:0] OP_DCTX = 4'h4;
  localparam logic [3:0] OP_DBYP = 4'h5;
  localparam logic [3:0] OP_SAVE = 4'h6;
  localparam logic [3:0] OP_END = 4'h7;

  localparam int MODE_IDLE = 0;
  localparam int MODE_ENCODE = 1;
  localparam int MODE_DECODE = 2;

  // outcome of one bin-channel word in the model
  localparam int WORD_TAKEN = 0;
  localparam int WORD_DROPPED = 1;
  localparam int WORD_RETURN = 2;
  localparam int WORD_FINISHED = 3;
  localparam int WORD_BLOCKED = 4;

  typedef struct packed {
    logic [3:0]  shift_idx;
    logic [13:0] p1;
    logic [9:0]  p0;
  } context_t;

  typedef context_t [CONTEXTS-1:0] context_set_t;

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int signed_qp(logic [7:0] field);
    return int'($signed(field));
  endfunction

  // initialization process for context variables
  function automatic context_t init_context(logic [9:0] field, int qp);
    context_t c;
    int init_value;
    int slope;
    int offset;
    int m;
    int n;
    int pre;
    init_value = int'(field[5:0]);
    slope = init_value >> 3;
    offset = init_value & 7;
    m = slope - 4;
    n = offset * 18 + 1;
    pre = clip3(1, 127, ((m * (clip3(0, 63, qp) - 16)) >>> 1) + n);
    c.p0 = 10'(pre << 3);
    c.p1 = 14'(pre << 7);
    c.shift_idx = field[9:6];
    return c;
  endfunction

  function automatic int probability_state(context_t c);
    return int'(c.p1) + 16 * int'(c.p0);
  endfunction

  function automatic bit most_probable(context_t c);
    return bit'(probability_state(c) >> 14);
  endfunction

  function automatic int lps_range(int range, context_t c);
    int state;
    int q;
    state = probability_state(c);
    q = range >> 5;
    if (state >> 14) state = 32767 - state;
    return ((q * (state >> 9)) >> 1) + 4;
  endfunction

  function automatic context_t update_context(context_t c, bit bin);
    context_t u;
    int shift0;
    int shift1;
    int p0;
    int p1;
    shift0 = (int'(c.shift_idx) >> 2) + 2;
    shift1 = (int'(c.shift_idx) & 3) + 3 + shift0;
    p0 = int'(c.p0);
    p1 = int'(c.p1);
    p0 = p0 - (p0 >> shift0) + ((1023 * int'(bin)) >> shift0);
    p1 = p1 - (p1 >> shift1) + ((16383 * int'(bin)) >> shift1);
    u.p0 = 10'(p0);
    u.p1 = 14'(p1);
    u.shift_idx = c.shift_idx;
    return u;
  endfunction

  function automatic context_set_t table_set(logic [29:0] table_words [CONTEXTS], int init_type, int qp);
    context_set_t s;
    for (int i = 0; i < CONTEXTS; i++) begin
      s[i] = init_context(table_words[i][init_type*10 +: 10], qp);
    end
    return s;
  endfunction

  // bin-channel words

  function automatic logic [63:0] word_start(bit decode, bit from_snapshot, int init_type, int qp, int tag);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_START;
    w[59] = decode;
    w[58] = from_snapshot;
    if (!from_snapshot) begin
      w[57:56] = 2'(init_type);
      w[55:48] = 8'(qp);
    end else begin
      w[47:40] = 8'(tag);
    end
    return w;
  endfunction

  function automatic logic [63:0] word_bin(bit has_context, int index, bit value, int bypass_count, logic [3:0] bypass_values);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_BIN;
    if (has_context) begin
      w[59] = 1'b1;
      w[58:50] = 9'(index);
      w[49] = value;
    end
    w[48:46] = 3'(bypass_count);
    for (int k = 0; k < bypass_count && k < 4; k++) w[45-k] = bypass_values[3-k];
    return w;
  endfunction

  function automatic logic [63:0] word_term(bit value);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_TERM;
    w[49] = value;
    return w;
  endfunction

  function automatic logic [63:0] word_dctx(int index);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_DCTX;
    w[58:50] = 9'(index);
    return w;
  endfunction

  function automatic logic [63:0] word_dbyp(int count);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_DBYP;
    w[48:46] = 3'(count);
    return w;
  endfunction

  function automatic logic [63:0] word_save(int tag);
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_SAVE;
    w[47:40] = 8'(tag);
    return w;
  endfunction

  function automatic logic [63:0] word_end();
    logic [63:0] w;
    w = '0;
    w[63:60] = OP_END;
    return w;
  endfunction

  // whether a lane in this mode takes the word or drops it as a bad command
  function automatic bit word_fits(int mode, logic [63:0] w);
    case (w[63:60])
      OP_START: return mode == MODE_IDLE && w[57:56] != 2'd3;
      OP_BIN: return mode == MODE_ENCODE && w[48:46] <= 3'd4;
      OP_TERM: return mode != MODE_IDLE;
      OP_DCTX: return mode == MODE_DECODE;
      OP_DBYP: return mode == MODE_DECODE && (w[48:46] == 3'd1 || w[48:46] == 3'd2);
      OP_SAVE: return mode != MODE_IDLE;
      OP_END: return mode != MODE_IDLE;
      default: return 1'b0;
    endcase
  endfunction

  // random bits in every field that the command leaves unused, which the lane must ignore;
  // initType and QP of a START from the snapshot stay as they are
  function automatic logic [63:0] fill_unused(logic [63:0] w, bit decoding);
    logic [63:0] used;
    used = '0;
    used[63:60] = '1;
    case (w[63:60])
      OP_START: begin
        used[59:48] = '1;
        if (w[58]) used[47:40] = '1;
      end
      OP_BIN: begin
        used[59] = 1'b1;
        if (w[59]) used[58:49] = '1;
        used[48:46] = '1;
        for (int k = 0; k < int'(w[48:46]) && k < 4; k++) used[45-k] = 1'b1;
      end
      OP_TERM: used[49] = !decoding;
      OP_DCTX: used[58:50] = '1;
      OP_DBYP: used[48:46] = '1;
      OP_SAVE: used[47:40] = '1;
      default: ;
    endcase
    return w | ({$urandom, $urandom} & ~used);
  endfunction

  // bins carried by a word on a lane in the given mode
  function automatic int word_bins(logic [63:0] w);
    case (w[63:60])
      OP_BIN: return int'(w[59]) + int'(w[48:46]);
      OP_TERM, OP_DCTX: return 1;
      OP_DBYP: return int'(w[48:46]);
      default: return 0;
    endcase
  endfunction

  // one substream's arithmetic coder, either direction

  class cabac_coder;
    context_set_t contexts;
    int range;
    int low;
    int outstanding;
    int outstanding_peak;
    bit first_bit;
    byte unsigned bytes[$];
    logic [7:0] partial;
    int fill;
    byte unsigned input_bytes[$];
    int position;
    int offset;

    function void encode_start(context_set_t set);
      contexts = set;
      range = 510;
      low = 0;
      outstanding = 0;
      outstanding_peak = 0;
      first_bit = 1;
      bytes.delete();
      partial = 0;
      fill = 0;
    endfunction

    function void write_bit(bit b);
      partial = {partial[6:0], b};
      fill++;
      if (fill == 8) begin
        bytes.push_back(partial);
        partial = 0;
        fill = 0;
      end
    endfunction

    function void put_bit(bit b);
      if (first_bit) first_bit = 0;
      else write_bit(b);
      while (outstanding > 0) begin
        write_bit(!b);
        outstanding--;
      end
    endfunction

    // virtual, so that the lane's encoder can hold the count at its limit
    virtual function void defer();
      outstanding++;
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    endfunction

    function void renorm_encoder();
      while (range < 256) begin
        if (low < 256) begin
          put_bit(0);
        end else if (low >= 512) begin
          low -= 512;
          put_bit(1);
        end else begin
          low -= 256;
          defer();
        end
        range <<= 1;
        low <<= 1;
      end
    endfunction

    function void encode_decision(int index, bit bin);
      context_t c;
      int lps;
      c = contexts[index];
      lps = lps_range(range, c);
      range -= lps;
      if (bin != most_probable(c)) begin
        low += range;
        range = lps;
      end
      contexts[index] = update_context(c, bin);
      renorm_encoder();
    endfunction

    function void encode_bypass(bit bin);
      low <<= 1;
      if (bin) low += range;
      if (low >= 1024) begin
        put_bit(1);
        low -= 1024;
      end else if (low < 512) begin
        put_bit(0);
      end else begin
        low -= 512;
        defer();
      end
    endfunction

    // the flush of a terminating 1 is left to END
    function void encode_terminate(bit bin);
      range -= 2;
      if (bin) low += range;
      else renorm_encoder();
    endfunction

    function void encode_flush();
      range = 2;
      renorm_encoder();
      put_bit(bit'((low >> 9) & 1));
      write_bit(bit'((low >> 8) & 1));
      write_bit(1'b1);
      while (fill != 0) write_bit(1'b0);
    endfunction

    function bit read_bit();
      int index;
      bit b;
      index = position >> 3;
      b = 1'b0;
      if (index < input_bytes.size()) b = input_bytes[index][7 - (position & 7)];
      position++;
      return b;
    endfunction

    function void decode_start(context_set_t set, const ref byte unsigned stream[$]);
      contexts = set;
      input_bytes = stream;
      position = 0;
      range = 510;
      offset = 0;
      for (int k = 0; k < 9; k++) offset = (offset << 1) | int'(read_bit());
    endfunction

    function void renorm_decoder();
      while (range < 256) begin
        range <<= 1;
        offset = (offset << 1) | int'(read_bit());
      end
    endfunction

    function bit decode_decision(int index);
      context_t c;
      int lps;
      bit bin;
      c = contexts[index];
      lps = lps_range(range, c);
      range -= lps;
      if (offset >= range) begin
        bin = !most_probable(c);
        offset -= range;
        range = lps;
      end else begin
        bin = most_probable(c);
      end
      contexts[index] = update_context(c, bin);
      renorm_decoder();
      return bin;
    endfunction

    function bit decode_bypass();
      offset = (offset << 1) | int'(read_bit());
      if (offset >= range) begin
        offset -= range;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit decode_terminate();
      range -= 2;
      if (offset >= range) return 1'b1;
      renorm_decoder();
      return 1'b0;
    endfunction

    // a BIN, TERM, DCTX or DBYP word; a decode request gives its return word and 1
    function bit code_word(logic [63:0] w, bit decoding, int request, output logic [15:0] ret);
      int count;
      bit b0;
      bit b1;
      ret = '0;
      case (w[63:60])
        OP_BIN: begin
          if (w[59]) encode_decision(int'(w[58:50]), w[49]);
          for (int k = 0; k < int'(w[48:46]); k++) encode_bypass(w[45-k]);
          return 1'b0;
        end
        OP_TERM: begin
          if (!decoding) begin
            encode_terminate(w[49]);
            return 1'b0;
          end
          b0 = decode_terminate();
          ret = {8'(request), OP_TERM, 2'd1, 1'b0, b0};
          return 1'b1;
        end
        OP_DCTX: begin
          b0 = decode_decision(int'(w[58:50]));
          ret = {8'(request), OP_DCTX, 2'd1, 1'b0, b0};
          return 1'b1;
        end
        OP_DBYP: begin
          count = int'(w[48:46]);
          b0 = decode_bypass();
          b1 = 1'b0;
          if (count == 2) b1 = decode_bypass();
          ret = {8'(request), OP_DBYP, 2'(count), b1, b0};
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    // four bypass values from the present low that each defer a bit, or whose first one ends the run
    function logic [3:0] deferring_bins(bit resolve);
      int next_low;
      logic [3:0] values;
      next_low = low;
      for (int k = 0; k < 4; k++) begin
        values[3-k] = next_low <= 256;
        if (k == 0 && resolve) values[3] = next_low > 256;
        next_low = 2 * next_low + (values[3-k] ? range : 0);
        if (next_low >= 1024) next_low -= 1024;
        else if (next_low >= 512) next_low -= 512;
      end
      return values;
    endfunction
  endclass

  // the block as seen at the bin channels: lanes, table and snapshot ring

  class cabac_model;
    logic [29:0] table_words [CONTEXTS];
    cabac_coder coder [LANES];
    int mode [LANES];
    int request_count [LANES];
    byte unsigned next_input [LANES][$];
    context_set_t slot_set [LANES][$];
    logic [7:0] slot_tag [LANES][$];
    int bad_commands [LANES];
    int tag_mismatches [LANES];
    byte unsigned finished [$];
    int read_position;

    function new();
      for (int l = 0; l < LANES; l++) begin
        coder[l] = new();
        mode[l] = MODE_IDLE;
        request_count[l] = 0;
        bad_commands[l] = 0;
        tag_mismatches[l] = 0;
      end
      for (int i = 0; i < CONTEXTS; i++) table_words[i] = '0;
    endfunction

    function void reset_core();
      for (int l = 0; l < LANES; l++) begin
        mode[l] = MODE_IDLE;
        request_count[l] = 0;
        next_input[l].delete();
        slot_set[l].delete();
        slot_tag[l].delete();
      end
    endfunction

    function void set_input(int lane, const ref byte unsigned stream[$]);
      next_input[lane] = stream;
    endfunction

    // the set that a START from the snapshot with this tag would take, without taking it
    function bit peek_slot(int lane, int tag, output context_set_t set);
      for (int k = 0; k < slot_tag[lane].size(); k++) begin
        if (slot_tag[lane][k] == 8'(tag)) begin
          set = slot_set[lane][k];
          return 1;
        end
      end
      return 0;
    endfunction

    function int process(int lane, logic [63:0] w, output logic [15:0] ret);
      cabac_coder c;
      int next;
      context_set_t set;
      c = coder[lane];
      ret = '0;
      if (!word_fits(mode[lane], w)) begin
        bad_commands[lane]++;
        return WORD_DROPPED;
      end
      next = (lane + 1) % LANES;
      case (w[63:60])
        OP_START: begin
          if (w[58]) begin
            while (slot_tag[lane].size() > 0 && slot_tag[lane][0] != w[47:40]) begin
              void'(slot_tag[lane].pop_front());
              void'(slot_set[lane].pop_front());
              tag_mismatches[lane]++;
            end
            if (slot_tag[lane].size() == 0) return WORD_BLOCKED;
            void'(slot_tag[lane].pop_front());
            set = slot_set[lane].pop_front();
          end else begin
            set = table_set(table_words, int'(w[57:56]), signed_qp(w[55:48]));
          end
          request_count[lane] = 0;
          if (w[59]) begin
            mode[lane] = MODE_DECODE;
            c.decode_start(set, next_input[lane]);
            next_input[lane].delete();
            read_position = c.position;
          end else begin
            mode[lane] = MODE_ENCODE;
            c.encode_start(set);
          end
          return WORD_TAKEN;
        end
        OP_BIN, OP_TERM, OP_DCTX, OP_DBYP: begin
          if (!c.code_word(w, mode[lane] == MODE_DECODE, request_count[lane], ret)) return WORD_TAKEN;
          request_count[lane]++;
          read_position = c.position;
          return WORD_RETURN;
        end
        OP_SAVE: begin
          slot_set[next].push_back(c.contexts);
          slot_tag[next].push_back(w[47:40]);
          return WORD_TAKEN;
        end
        OP_END: begin
          if (mode[lane] == MODE_ENCODE) begin
            c.encode_flush();
            finished = c.bytes;
            mode[lane] = MODE_IDLE;
            return WORD_FINISHED;
          end
          mode[lane] = MODE_IDLE;
          return WORD_TAKEN;
        end
        default: return WORD_DROPPED;
      endcase
    endfunction
  endclass

  // stimulus, its expected results, and the queues that the bench drains

  localparam int GATE_NONE = 0;
  localparam int GATE_INPUT = 1;
  localparam int GATE_MANUAL = 2;

  typedef struct packed {
    logic [63:0] word;
    logic [15:0] ret;
    logic has_ret;
    logic dropped;
    logic [1:0] gate;
    logic [15:0] gate_id;
    logic [31:0] need_bits;
    logic [15:0] substream;
    logic [7:0] bin_count;
    logic first_request;
    logic drain_check;
    logic [31:0] drain_words;
    logic [15:0] drain_decode;
    logic opens_input;
  } bin_item_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [15:0] substream;
    logic [15:0] gate_id;
  } stream_item_t;

  // what the block bench and the lane bench generate alike

  class cabac_generator;
    bit failed;

    function new();
      failed = 1'b0;
    endfunction

    // generation goes on to the end of the time step after $finish, so only the first failure is printed
    function void fail(string message);
      if (failed) return;
      failed = 1'b1;
      $display("BENCH FAIL: %s (time %0t)", message, $time);
      $finish;
    endfunction

    function bit chance(int pct);
      if (pct <= 0) return 1'b0;
      if (pct >= 100) return 1'b1;
      return $urandom_range(99) < pct;
    endfunction

    function int random_qp();
      case ($urandom_range(0, 9))
        0: return -$urandom_range(1, 128);
        1: return $urandom_range(64, 127);
        default: return $urandom_range(0, 63);
      endcase
    endfunction

    // a few neighbouring contexts in 30% of shapes, all of them otherwise
    function void random_pool(output int base, output int pool);
      if (chance(30)) begin
        base = $urandom_range(0, CONTEXTS - 1);
        pool = $urandom_range(1, 8);
      end else begin
        base = 0;
        pool = CONTEXTS;
      end
    endfunction

    function void shuffle(ref int order [CONTEXTS]);
      int j;
      int t;
      for (int i = CONTEXTS - 1; i > 0; i--) begin
        j = $urandom_range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    endfunction
  endclass

  class cabac_stimulus extends cabac_generator;
    cabac_model model;
    bin_item_t bin_queue [LANES][$];
    byte unsigned expect_bytes [LANES][$];
    int expect_length [LANES][$];
    stream_item_t dma_queue [LANES][$];
    int gen_encode_words [LANES];
    int gen_decode_inputs [LANES];
    bit gen_first [LANES];
    int gen_since_start [LANES];
    int gen_drain_words [LANES];
    int gen_drain_decode [LANES];
    int gen_words_per_ctu;
    int gen_context_base;
    int gen_context_pool;
    int gen_mps_pct;
    int gen_pct_context_only;
    int gen_pct_context_bypass;
    int gen_pct_dctx;
    int gen_pct_repeat;
    int gen_pct_pair;
    int gen_fill_pct;
    logic [29:0] table_words [CONTEXTS];
    string cases_dir;

    function new();
      model = new();
    endfunction

    function void send_word(int l, logic [63:0] w, int gate = GATE_NONE, int gate_id = 0);
      bin_item_t item;
      logic [15:0] ret;
      int outcome;
      if (chance(gen_fill_pct) && word_fits(model.mode[l], w)) w = fill_unused(w, model.mode[l] == MODE_DECODE);
      item = '0;
      item.word = w;
      item.gate = 2'(gate);
      item.gate_id = 16'(gate_id);
      outcome = model.process(l, w, ret);
      case (outcome)
        WORD_DROPPED: item.dropped = 1'b1;
        WORD_BLOCKED: fail($sformatf("generator: START from the snapshot on lane %0d has no set with tag %h in the model", l, w[47:40]));
        WORD_RETURN: begin
          item.has_ret = 1'b1;
          item.ret = ret;
          item.need_bits = 32'(model.read_position);
          item.substream = 16'(gen_decode_inputs[l]);
          item.first_request = gen_first[l];
          gen_first[l] = 1'b0;
        end
        WORD_FINISHED: begin
          if (model.coder[l].outstanding_peak >= OUTSTANDING_LIMIT) begin
            expect_length[l].push_back(-1);
          end else begin
            foreach (model.finished[b]) expect_bytes[l].push_back(model.finished[b]);
            expect_length[l].push_back(model.finished.size());
            gen_encode_words[l] += (model.finished.size() + 7) / 8;
          end
        end
        default: ;
      endcase
      if (!item.dropped) item.bin_count = 8'(word_bins(w));
      if (!item.dropped && w[63:60] == OP_START) begin
        gen_first[l] = 1'b1;
        gen_since_start[l] = 0;
        gen_drain_words[l] = gen_encode_words[l];
        gen_drain_decode[l] = w[59] ? gen_decode_inputs[l] - 1 : gen_decode_inputs[l];
        item.opens_input = w[59];
        item.drain_words = 32'(gen_drain_words[l]);
      end else begin
        gen_since_start[l]++;
        if (gen_since_start[l] == 2) begin
          item.drain_check = 1'b1;
          item.drain_words = 32'(gen_drain_words[l]);
          item.drain_decode = 16'(gen_drain_decode[l]);
        end
      end
      bin_queue[l].push_back(item);
    endfunction

    // bytes after the end of the substream in its last word are random, as s_axis ignores them
    function void queue_input(int l, byte unsigned stream [$], int gate_word = -1, int gate_id = 0);
      stream_item_t item;
      int words;
      gen_decode_inputs[l]++;
      model.set_input(l, stream);
      words = (stream.size() + 7) / 8;
      if (words == 0) words = 1;
      for (int w = 0; w < words; w++) begin
        item = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < stream.size()) item.data[8*b +: 8] = stream[8*w+b];
          else item.data[8*b +: 8] = 8'($urandom);
        end
        item.last = w == words - 1;
        item.substream = 16'(gen_decode_inputs[l]);
        item.gate_id = (w >= gate_word && gate_word >= 0) ? 16'(gate_id) : 16'd0;
        dma_queue[l].push_back(item);
      end
    endfunction

    function int pick_context();
      int index;
      index = gen_context_base + $urandom_range(0, gen_context_pool - 1);
      return index % CONTEXTS;
    endfunction

    function bit pick_value(context_t c);
      bit mps;
      mps = most_probable(c);
      return chance(gen_mps_pct) ? mps : !mps;
    endfunction

    // one encoding substream; save_tag < 0 sends no SAVE, wrong_tag >= 0 sends a SAVE with that
    // tag first and the right one five words later
    function void gen_encode(int l, bit from_snapshot, int init_type, int qp, int tag, int ctus,
                                       int save_tag = -1, int wrong_tag = -1, int gate = GATE_NONE, int gate_id = 0);
      cabac_coder c;
      int kind;
      int index;
      int count;
      logic [3:0] values;
      int extra;
      send_word(l, word_start(1'b0, from_snapshot, init_type, qp, tag), gate, gate_id);
      c = model.coder[l];
      extra = 0;
      for (int ctu = 0; ctu < ctus; ctu++) begin
        for (int k = 0; k < gen_words_per_ctu + extra; k++) begin
          kind = $urandom_range(0, 99);
          index = pick_context();
          count = 0;
          if (kind >= gen_pct_context_only) count = $urandom_range(1, 4);
          values = 4'($urandom);
          if (kind < gen_pct_context_only + gen_pct_context_bypass)
            send_word(l, word_bin(1'b1, index, pick_value(c.contexts[index]), count, values));
          else
            send_word(l, word_bin(1'b0, 0, 1'b0, count, values));
          if (ctu == 1 && k == 4 && wrong_tag >= 0 && save_tag >= 0) send_word(l, word_save(save_tag));
        end
        extra = 0;
        send_word(l, word_term(ctu == ctus - 1));
        if (ctu == 0 && save_tag >= 0) begin
          if (wrong_tag >= 0 && ctus > 1) begin
            send_word(l, word_save(wrong_tag));
            if (gen_words_per_ctu < 5) extra = 5 - gen_words_per_ctu;
          end else begin
            send_word(l, word_save(save_tag));
          end
        end
      end
      send_word(l, word_end());
    endfunction

    // one decoding substream: the bins are chosen first, coded by the reference encoder into
    // the substream's input, and the requests then run through the model
    function void gen_decode(int l, bit from_snapshot, int init_type, int qp, int tag, int ctus,
                                       int save_tag = -1, int wrong_tag = -1, int gate = GATE_NONE, int gate_id = 0,
                                       int input_gate_word = -1, int input_gate_id = 0, int stop_after = -1);
      cabac_coder c;
      context_set_t set;
      logic [63:0] requests [$];
      bit values [$];
      int kind;
      int index;
      int previous;
      bit v;
      bit b;
      int count;
      int value_index;
      logic [15:0] ret;
      int extra;
      c = new();
      if (from_snapshot) begin
        if (!model.peek_slot(l, tag, set)) fail($sformatf("generator: no set with tag %h for lane %0d", tag, l));
      end else begin
        set = table_set(model.table_words, init_type, qp);
      end
      c.encode_start(set);
      previous = -1;
      extra = 0;
      for (int ctu = 0; ctu < ctus; ctu++) begin
        for (int k = 0; k < gen_words_per_ctu + extra; k++) begin
          kind = $urandom_range(0, 99);
          if (kind < gen_pct_dctx) begin
            if (previous >= 0 && chance(gen_pct_repeat)) index = (previous & ~1) | $urandom_range(0, 1);
            else index = pick_context();
            v = pick_value(c.contexts[index]);
            c.encode_decision(index, v);
            requests.push_back(word_dctx(index));
            values.push_back(v);
            previous = index;
          end else begin
            count = kind < gen_pct_dctx + gen_pct_pair ? 2 : 1;
            for (int n = 0; n < count; n++) begin
              v = $urandom_range(0, 1);
              c.encode_bypass(v);
              values.push_back(v);
            end
            requests.push_back(word_dbyp(count));
            previous = -1;
          end
          if (ctu == 1 && k == 4 && wrong_tag >= 0 && save_tag >= 0) begin
            requests.push_back(word_save(save_tag));
            previous = -1;
          end
        end
        extra = 0;
        v = ctu == ctus - 1;
        c.encode_terminate(v);
        requests.push_back(word_term(1'b0));
        values.push_back(v);
        previous = -1;
        if (ctu == 0 && save_tag >= 0) begin
          if (wrong_tag >= 0 && ctus > 1) begin
            requests.push_back(word_save(wrong_tag));
            if (gen_words_per_ctu < 5) extra = 5 - gen_words_per_ctu;
          end else begin
            requests.push_back(word_save(save_tag));
          end
        end
      end
      c.encode_flush();
      queue_input(l, c.bytes, input_gate_word, input_gate_id);
      send_word(l, word_start(1'b1, from_snapshot, init_type, qp, tag));
      value_index = 0;
      foreach (requests[i]) begin
        if (stop_after >= 0 && i >= stop_after) break;
        send_word(l, requests[i], i == 0 ? gate : GATE_NONE, gate_id);
        if (bin_queue[l][$].has_ret) begin
          ret = bin_queue[l][$].ret;
          count = int'(ret[3:2]);
          for (int n = 0; n < count; n++) begin
            b = n == 0 ? ret[0] : ret[1];
            if (value_index >= values.size() || b != values[value_index])
              fail($sformatf("reference decoder disagrees with the reference encoder on lane %0d, bin %0d", l, value_index));
            value_index++;
          end
        end
      end
      send_word(l, word_end());
    endfunction

    function bit read_word_file(string path, output logic [63:0] words [$], output int count);
      int fd;
      string line;
      logic [63:0] value;
      bit have_count;
      words.delete();
      count = 0;
      have_count = 1'b0;
      fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() == 0) continue;
        if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
        if (line.len() >= 1 && (line[0] == "\n" || line[0] == "\r" || line[0] == "#")) continue;
        if (!have_count) begin
          if ($sscanf(line, "%h", count) != 1) begin
            $fclose(fd);
            return 1'b0;
          end
          have_count = 1'b1;
        end else begin
          if ($sscanf(line, "%h", value) == 1) words.push_back(value);
        end
      end
      $fclose(fd);
      return have_count;
    endfunction

    function void load_table_file();
      int fd;
      string line;
      logic [31:0] value;
      int n;
      fd = $fopen({cases_dir, "/table.hex"}, "r");
      if (fd == 0) fail({"cannot open ", cases_dir, "/table.hex"});
      n = 0;
      while (!$feof(fd) && n < CONTEXTS) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", value) == 1) begin
          table_words[n] = value[29:0];
          n++;
        end
      end
      $fclose(fd);
      if (n != CONTEXTS) fail($sformatf("%s/table.hex holds %0d words, not 512", cases_dir, n));
      for (int i = 0; i < CONTEXTS; i++) model.table_words[i] = table_words[i];
    endfunction

    function void read_cases(string kind, output string names [$]);
      int fd;
      string line;
      string name;
      string case_kind;
      int fields;
      names.delete();
      fd = $fopen({cases_dir, "/cases.txt"}, "r");
      if (fd == 0) fail({"cannot open ", cases_dir, "/cases.txt"});
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() < 2 || line.substr(0, 1) == "//" || line[0] == "#") continue;
        name = "";
        case_kind = "";
        fields = $sscanf(line, "%s %s", name, case_kind);
        if (fields < 1 || name.len() == 0) continue;
        if (fields < 2 || case_kind.len() < 3) case_kind = name;
        if (case_kind.substr(0, 2) == kind.substr(0, 2)) names.push_back(name);
      end
      $fclose(fd);
    endfunction

    function void stream_bytes(logic [63:0] words [$], int count, output byte unsigned bytes [$]);
      bytes.delete();
      for (int b = 0; b < count; b++) bytes.push_back(words[b / 8][8 * (b % 8) +: 8]);
    endfunction

    function void vector_encode(string name, int l);
      logic [63:0] words [$];
      logic [63:0] stream_words [$];
      byte unsigned bytes [$];
      int count;
      int byte_count;
      string path;
      path = {cases_dir, "/", name};
      if (!read_word_file({path, ".bin.hex"}, words, count)) fail({"cannot read ", path, ".bin.hex"});
      if (words.size() != count) fail($sformatf("%s.bin.hex announces %0d words and holds %0d", path, count, words.size()));
      if (!read_word_file({path, ".stream.hex"}, stream_words, byte_count)) fail({"cannot read ", path, ".stream.hex"});
      if (stream_words.size() * 8 < byte_count) fail({path, ".stream.hex is shorter than its byte count"});
      if (words.size() == 0 || words[0][63:60] != OP_START || words[0][58]) fail({"vector ", name, " does not begin with a START from the table"});
      stream_bytes(stream_words, byte_count, bytes);
      foreach (words[i]) send_word(l, words[i]);
      if (model.finished.size() != bytes.size()) fail($sformatf("reference gives %0d bytes for vector %s, the vector %0d", model.finished.size(), name, bytes.size()));
      foreach (bytes[b]) begin
        if (model.finished[b] != bytes[b]) fail($sformatf("reference and vector %s differ at byte %0d: %h against %h", name, b, model.finished[b], bytes[b]));
      end
    endfunction

    function void vector_decode(string name, int l);
      logic [63:0] words [$];
      logic [63:0] stream_words [$];
      logic [63:0] returns [$];
      byte unsigned bytes [$];
      int count;
      int byte_count;
      int return_count;
      int k;
      string path;
      path = {cases_dir, "/", name};
      if (!read_word_file({path, ".bin.hex"}, words, count)) fail({"cannot read ", path, ".bin.hex"});
      if (words.size() != count) fail($sformatf("%s.bin.hex announces %0d words and holds %0d", path, count, words.size()));
      if (!read_word_file({path, ".stream.hex"}, stream_words, byte_count)) fail({"cannot read ", path, ".stream.hex"});
      if (!read_word_file({path, ".ret.hex"}, returns, return_count)) fail({"cannot read ", path, ".ret.hex"});
      if (returns.size() != return_count) fail($sformatf("%s.ret.hex announces %0d words and holds %0d", path, return_count, returns.size()));
      if (words.size() == 0 || words[0][63:60] != OP_START || words[0][58]) fail({"vector ", name, " does not begin with a START from the table"});
      stream_bytes(stream_words, byte_count, bytes);
      queue_input(l, bytes);
      k = 0;
      foreach (words[i]) begin
        send_word(l, words[i]);
        if (bin_queue[l][$].has_ret) begin
          if (k >= returns.size() || bin_queue[l][$].ret != returns[k][15:0])
            fail($sformatf("reference and vector %s differ at return %0d: %h against %h", name, k, bin_queue[l][$].ret, k < returns.size() ? returns[k][15:0] : 16'hxxxx));
          k++;
        end
      end
      if (k != returns.size()) fail($sformatf("vector %s holds %0d returns, the reference gives %0d", name, returns.size(), k));
    endfunction

    function void random_shape();
      gen_words_per_ctu = $urandom_range(1, 60);
      gen_mps_pct = $urandom_range(50, 95);
      gen_pct_context_only = $urandom_range(20, 80);
      gen_pct_context_bypass = $urandom_range(0, 100 - gen_pct_context_only);
      gen_pct_dctx = $urandom_range(30, 90);
      gen_pct_pair = $urandom_range(0, 100 - gen_pct_dctx);
      gen_pct_repeat = $urandom_range(0, 50);
      random_pool(gen_context_base, gen_context_pool);
    endfunction

    function int row_tag(int picture, int row);
      return ((picture * 8 + row) % 255) + 1;
    endfunction

    // slice_start[r] marks rows that begin a new slice, and the END of row hold_row waits for its lane's gate hold_gate
    function void wpp_picture(bit decode, int picture, int rows, bit slice_start [16], int wrong_row = -1,
                                        int hold_row = -1, int hold_gate = 1);
      int l;
      int init_type;
      int qp;
      bit from_snapshot;
      int save_tag;
      int wrong_tag;
      init_type = 0;
      qp = 30;
      for (int r = 0; r < rows; r++) begin
        l = r % LANES;
        if (r == 0 || slice_start[r]) begin
          init_type = $urandom_range(0, 2);
          qp = random_qp();
        end
        from_snapshot = !(r == 0 || slice_start[r]);
        save_tag = (r + 1 < rows && !slice_start[r+1]) ? row_tag(picture, r + 1) : -1;
        wrong_tag = r == wrong_row ? row_tag(picture, r + 1) ^ 8'h80 : -1;
        gen_words_per_ctu = $urandom_range(4, 16);
        if (decode) gen_decode(l, from_snapshot, init_type, qp, from_snapshot ? row_tag(picture, r) : 0, 2, save_tag, wrong_tag);
        else gen_encode(l, from_snapshot, init_type, qp, from_snapshot ? row_tag(picture, r) : 0, 2, save_tag, wrong_tag);
        if (r == hold_row) begin
          bin_queue[l][$].gate = 2'(GATE_MANUAL);
          bin_queue[l][$].gate_id = 16'(hold_gate);
        end
      end
    endfunction

    // context pairs of one word (2k, 2k+1) one, two and three bins apart, repeats of one context,
    // the 10, 200, 11 case, and the same word address in the other bank
    function void hazard_contexts(output int sequence_out [$]);
      int a;
      int pattern;
      sequence_out.delete();
      sequence_out.push_back(10);
      sequence_out.push_back(200);
      sequence_out.push_back(11);
      for (int k = 0; k < 120; k++) begin
        a = 2 * $urandom_range(0, 255);
        pattern = k % 6;
        case (pattern)
          0: begin
            sequence_out.push_back(a);
            sequence_out.push_back(a + 1);
          end
          1: begin
            sequence_out.push_back(a);
            sequence_out.push_back(a ^ 256);
            sequence_out.push_back(a + 1);
          end
          2: begin
            sequence_out.push_back(a + 1);
            sequence_out.push_back($urandom_range(0, 511));
            sequence_out.push_back($urandom_range(0, 511));
            sequence_out.push_back(a);
          end
          3: begin
            sequence_out.push_back(a);
            sequence_out.push_back(a);
            sequence_out.push_back(a);
            sequence_out.push_back(a + 1);
          end
          4: begin
            sequence_out.push_back(a);
            sequence_out.push_back(a + 1);
            sequence_out.push_back(a);
            sequence_out.push_back(a + 1);
          end
          default: begin
            sequence_out.push_back(a);
            sequence_out.push_back((a + 2) % 512);
            sequence_out.push_back(a + 1);
          end
        endcase
      end
    endfunction

    // bins on every context, in order and then shuffled, so that each context's state shows in the stream
    function void all_contexts(int l, int rounds);
      int order [CONTEXTS];
      cabac_coder c;
      c = model.coder[l];
      for (int i = 0; i < CONTEXTS; i++) order[i] = i;
      for (int r = 0; r < rounds; r++) begin
        if (r > 0) shuffle(order);
        for (int i = 0; i < CONTEXTS; i++)
          send_word(l, word_bin(1'b1, order[i], r == 0 ? most_probable(c.contexts[order[i]]) : $urandom_range(0, 1), 0, 4'h0));
      end
    endfunction

    function void init_substream(int l, int init_type, int qp, int rounds, int gate = GATE_NONE, int gate_id = 0);
      send_word(l, word_start(1'b0, 1'b0, init_type, qp, 0), gate, gate_id);
      all_contexts(l, rounds);
      send_word(l, word_term(1'b1));
      send_word(l, word_end());
    endfunction

    // bypass bins chosen so that each one adds an outstanding bit, which the range of 510 after START
    // allows; with resolve_every > 0, the first bin of every such word resolves the run instead
    function void gen_outstanding(int l, int words, int resolve_every = 0);
      bit resolve;
      send_word(l, word_start(1'b0, 1'b0, 0, 30, 0));
      for (int n = 0; n < words; n++) begin
        resolve = resolve_every > 0 && n % resolve_every == resolve_every - 1;
        send_word(l, word_bin(1'b0, 0, 1'b0, 4, model.coder[l].deferring_bins(resolve)));
      end
      send_word(l, word_term(1'b1));
      send_word(l, word_end());
    endfunction

    // a run of exactly run_bits outstanding bits; the last BIN word carries the run's last bit and
    // then the bin that ends it, so that the cycle that resolves the run also adds to it
    function void gen_outstanding_run(int l, int run_bits);
      int low;
      int next;
      int run;
      int count;
      logic [3:0] values;
      send_word(l, word_start(1'b0, 1'b0, 0, 30, 0));
      while (model.coder[l].outstanding < run_bits - 1) begin
        low = model.coder[l].low;
        run = model.coder[l].outstanding;
        values = 4'h0;
        count = 0;
        while (count < 4 && run < run_bits - 1) begin
          values[3-count] = low <= 256;
          next = 2 * low + (values[3-count] ? model.coder[l].range : 0);
          low = next >= 1024 ? next - 1024 : next >= 512 ? next - 512 : next;
          if (next >= 512 && next < 1024) run++;
          count++;
        end
        send_word(l, word_bin(1'b0, 0, 1'b0, count, values));
      end
      low = model.coder[l].low;
      values = 4'h0;
      values[3] = low <= 256;
      next = 2 * low + (values[3] ? model.coder[l].range : 0);
      values[2] = next - 512 > 256;
      send_word(l, word_bin(1'b0, 0, 1'b0, 2, values));
      send_word(l, word_term(1'b1));
      send_word(l, word_end());
    endfunction

    // every word a context-coded bin and four bypass bins, picked from a few tries so that the
    // run of outstanding bits goes on, and every resolve_every words one that ends it
    function void gen_outstanding_mixed(int l, int words, int resolve_every);
      cabac_coder t;
      int index;
      bit value;
      int middle;
      int next [2];
      bit outstanding [2];
      logic [3:0] values;
      send_word(l, word_start(1'b0, 1'b0, 1, 33, 0));
      for (int n = 0; n < words; n++) begin
        for (int attempt = 0; attempt < 16; attempt++) begin
          index = $urandom_range(0, CONTEXTS - 1);
          t = new model.coder[l];
          value = chance(85) ? most_probable(t.contexts[index]) : !most_probable(t.contexts[index]);
          t.encode_decision(index, value);
          middle = (512 - t.range) / 4 + 256;
          for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 2; b++) begin
              next[b] = 2 * t.low + b * t.range - 512;
              outstanding[b] = next[b] >= 0 && next[b] < 512;
            end
            if (k == 0 && n % resolve_every == resolve_every - 1) values[3-k] = outstanding[0];
            else if (outstanding[0] && outstanding[1]) values[3-k] = (next[1] - middle) * (next[1] - middle) < (next[0] - middle) * (next[0] - middle);
            else values[3-k] = outstanding[1];
            t.encode_bypass(values[3-k]);
          end
          if (n % resolve_every == resolve_every - 1 || t.outstanding > model.coder[l].outstanding) break;
        end
        send_word(l, word_bin(1'b1, index, value, 4, values));
      end
      send_word(l, word_term(1'b1));
      send_word(l, word_end());
    endfunction
  endclass

endpackage
