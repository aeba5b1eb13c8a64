`timescale 1ns / 1ps

package cabac_lane_stimulus_pkg;
  import cabac_ref_pkg::*;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_INPUT = 1;
  localparam int WAIT_RELEASE = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_ENCODING = 2;
  localparam int STATE_DECODING = 3;
  localparam int STATE_SAVING = 4;
  localparam int STATE_DRAINING = 5;
  localparam int STATE_ANY = 7;

  localparam int FLAG_BAD = 0;
  localparam int FLAG_TAG = 1;
  localparam int FLAG_SATURATION = 2;
  localparam int FLAG_STRAY = 3;

  localparam int RULE_KEEP = 0;
  localparam int RULE_ARM = 1;
  localparam int RULE_SUSPEND = 2;

  // reference lane

  typedef struct packed {
    logic [63:0] word;
    logic dropped;
    logic has_ret;
    logic [15:0] ret;
    logic same_word;
    logic paced;
    logic timed;
    logic [1:0] rule;
    logic [2:0] state;
    logic [7:0] mismatches;
    logic table_start;
    logic snapshot_start;
    logic decode_start;
    logic saturates;
    logic encode_end;
    logic armed;
    logic [1:0] gate;
    logic [31:0] gate_value;
  } lane_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic any;
  } lane_out_t;

  typedef struct packed {
    logic [15:0] ret;
    logic [31:0] accepted;
    logic timed;
    logic same_word;
  } lane_return_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic stray;
  } lane_input_t;

  // BIN, TERM, DCTX and DBYP, whether the lane carries them out or drops them
  function automatic bit is_request(logic [63:0] w);
    return w[63:60] >= OP_BIN && w[63:60] <= OP_DBYP;
  endfunction

  // store word of a context set, as the init, ring and bank ports carry it
  function automatic logic [63:0] store_word(context_set_t set, int address);
    int even;
    even = (address >> 7) * 256 + (address & 127) * 2;
    return {4'h0, set[even + 1], 4'h0, set[even]};
  endfunction

  function automatic context_set_t random_set();
    context_set_t set;
    for (int i = 0; i < CONTEXTS; i++) begin
      set[i].p0 = 10'($urandom);
      set[i].p1 = 14'($urandom);
      set[i].shift_idx = 4'($urandom);
    end
    return set;
  endfunction

  // the encoder as the lane runs it: the outstanding count holds at its limit and later deferred bits are lost
  class lane_encoder extends cabac_coder;
    bit saturated;

    function void encode_start(context_set_t set);
      super.encode_start(set);
      saturated = 1'b0;
    endfunction

    function void defer();
      if (outstanding >= OUTSTANDING_LIMIT) saturated = 1'b1;
      else outstanding++;
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    endfunction
  endclass

  class lane_stimulus extends cabac_generator;
    logic [29:0] table_words [CONTEXTS];
    int model_mode;
    lane_encoder model_coder;
    int model_requests;
    int model_previous_word;
    bit pace_dctx;
    int pace_word;
    bit model_after_start;
    bit model_rule_phase;
    bit model_timed_phase;
    byte unsigned model_input [$];
    context_set_t slot_sets [$];
    logic [7:0] slot_tags [$];
    bit loopback;
    int fill_pct;
    int flag_expected [4];

    lane_word_t bin_queue [$];
    logic [7:0] init_expect [$];
    lane_out_t out_expect [$];
    lane_return_t ret_expect [$];
    lane_input_t dma_queue [$];
    lane_input_t stray_queue [$];
    context_set_t ring_expect_sets [$];
    logic [7:0] ring_expect_tags [$];
    context_set_t ring_send_sets [$];
    logic [7:0] ring_send_tags [$];

    function void expect_stream(byte unsigned bytes [$], bit any);
      lane_out_t item;
      int words;
      int count;
      if (any) begin
        item = '0;
        item.any = 1'b1;
        out_expect.push_back(item);
        return;
      end
      words = (bytes.size() + 7) / 8;
      for (int w = 0; w < words; w++) begin
        item = '0;
        count = bytes.size() - 8 * w;
        if (count > 8) count = 8;
        for (int b = 0; b < count; b++) item.data[8*b +: 8] = bytes[8*w+b];
        item.keep = 8'((1 << count) - 1);
        item.last = w == words - 1;
        out_expect.push_back(item);
      end
    endfunction

    // bytes after the end of the substream in its last word are random, since the lane ignores them
    function void queue_input(byte unsigned bytes [$]);
      lane_input_t item;
      int words;
      words = (bytes.size() + 7) / 8;
      if (words == 0) words = 1;
      for (int w = 0; w < words; w++) begin
        item = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < bytes.size()) item.data[8*b +: 8] = bytes[8*w+b];
          else item.data[8*b +: 8] = 8'($urandom);
        end
        item.last = w == words - 1;
        dma_queue.push_back(item);
      end
    endfunction

    // the bin channel compares each request with the request before it by opcode alone, so a dropped
    // request ends a run of DCTX and a word that is not a request is passed over
    function bit pace(logic [63:0] w);
      bit paced;
      if (!is_request(w)) return 1'b0;
      paced = w[63:60] == OP_DCTX && pace_dctx && pace_word == int'(w[58:51]);
      pace_dctx = w[63:60] == OP_DCTX;
      pace_word = int'(w[58:51]);
      return paced;
    endfunction

    function void send(logic [63:0] w, int gate = WAIT_NONE, int gate_value = 0);
      lane_word_t item;
      context_set_t set;
      logic [15:0] ret;
      int op;
      op = int'(w[63:60]);
      item = '0;
      item.state = 3'(STATE_ANY);
      item.gate = 2'(gate);
      item.gate_value = 32'(gate_value);
      if (!word_fits(model_mode, w)) begin
        item.word = w;
        item.dropped = 1'b1;
        item.paced = pace(w);
        if (op == 0 || op > 7 || op == OP_START || op == OP_SAVE || op == OP_END) item.rule = 2'(RULE_SUSPEND);
        flag_expected[FLAG_BAD] = 1;
        bin_queue.push_back(item);
        return;
      end
      if (chance(fill_pct)) w = fill_unused(w, model_mode == MODE_DECODE);
      item.word = w;
      item.paced = pace(w);
      case (op)
        OP_START: begin
          item.rule = 2'(RULE_SUSPEND);
          if (w[58]) begin
            while (slot_tags.size() > 0 && slot_tags[0] != w[47:40]) begin
              void'(slot_tags.pop_front());
              void'(slot_sets.pop_front());
              item.mismatches++;
              flag_expected[FLAG_TAG] = 1;
            end
            if (slot_tags.size() == 0) fail($sformatf("generator: no set with tag %h for a START from the snapshot", w[47:40]));
            void'(slot_tags.pop_front());
            set = slot_sets.pop_front();
            item.snapshot_start = 1'b1;
          end else begin
            set = table_set(table_words, int'(w[57:56]), signed_qp(w[55:48]));
            init_expect.push_back({w[57:56], 6'(clip3(0, 63, signed_qp(w[55:48])))});
            item.table_start = 1'b1;
          end
          model_requests = 0;
          model_previous_word = -1;
          model_after_start = 1'b1;
          if (w[59]) begin
            model_mode = MODE_DECODE;
            model_coder.decode_start(set, model_input);
            item.decode_start = 1'b1;
          end else begin
            model_mode = MODE_ENCODE;
            model_coder.encode_start(set);
          end
          bin_queue.push_back(item);
          return;
        end
        OP_BIN, OP_TERM, OP_DCTX, OP_DBYP: begin
          item.has_ret = model_coder.code_word(w, model_mode == MODE_DECODE, model_requests, ret);
          if (item.has_ret) begin
            item.ret = ret;
            if (w[63:60] == OP_DCTX) begin
              item.same_word = model_previous_word == int'(w[58:51]);
              model_previous_word = int'(w[58:51]);
            end else begin
              model_previous_word = -1;
            end
            model_requests++;
            if (!model_after_start) item.state = 3'(STATE_DECODING);
          end else begin
            if (model_coder.saturated) begin
              flag_expected[FLAG_SATURATION] = 1;
              item.saturates = 1'b1;
            end
            item.rule = model_rule_phase ? 2'(RULE_ARM) : 2'(RULE_KEEP);
            if (!model_after_start) item.state = 3'(STATE_ENCODING);
          end
        end
        OP_SAVE: begin
          item.rule = 2'(RULE_SUSPEND);
          ring_expect_sets.push_back(model_coder.contexts);
          ring_expect_tags.push_back(w[47:40]);
          if (loopback) begin
            slot_sets.push_back(model_coder.contexts);
            slot_tags.push_back(w[47:40]);
          end
          model_previous_word = -1;
          bin_queue.push_back(item);
          model_after_start = 1'b1;
          return;
        end
        OP_END: begin
          item.rule = 2'(RULE_SUSPEND);
          if (model_mode == MODE_ENCODE) begin
            model_coder.encode_flush();
            if (model_coder.saturated) begin
              flag_expected[FLAG_SATURATION] = 1;
              item.saturates = 1'b1;
            end
            expect_stream(model_coder.bytes, 1'b0);
            item.encode_end = 1'b1;
          end
          model_mode = MODE_IDLE;
          bin_queue.push_back(item);
          return;
        end
        default: ;
      endcase
      item.timed = model_timed_phase && item.has_ret;
      model_after_start = 1'b0;
      bin_queue.push_back(item);
    endfunction

    // stimulus

    int mix_context_only;
    int mix_context_bypass;
    int mix_mps;
    int mix_term;
    int mix_dctx;
    int mix_pair;
    int mix_repeat;
    int mix_bad;
    int context_base;
    int context_pool;

    function void random_mix();
      mix_context_only = $urandom_range(20, 80);
      mix_context_bypass = $urandom_range(0, 100 - mix_context_only);
      mix_mps = $urandom_range(40, 95);
      mix_term = $urandom_range(0, 3);
      mix_dctx = $urandom_range(30, 90);
      mix_pair = $urandom_range(0, 100 - mix_dctx);
      mix_repeat = $urandom_range(0, 50);
      random_pool(context_base, context_pool);
    endfunction

    function int pick_context();
      return (context_base + $urandom_range(0, context_pool - 1)) % CONTEXTS;
    endfunction

    function bit pick_value(context_t c);
      return chance(mix_mps) ? most_probable(c) : !most_probable(c);
    endfunction

    // a word that the lane must drop in its present mode
    function logic [63:0] bad_word();
      logic [63:0] w;
      int pick;
      w = {$urandom, $urandom};
      pick = $urandom_range(0, 5);
      case (model_mode)
        MODE_ENCODE: begin
          case (pick)
            0: w[63:60] = OP_DCTX;
            1: w[63:60] = OP_DBYP;
            2: w[63:60] = OP_START;
            3: begin
              w[63:60] = OP_BIN;
              w[48:46] = 3'($urandom_range(5, 7));
            end
            4: w[63:60] = 4'h0;
            default: w[63:60] = 4'($urandom_range(8, 15));
          endcase
        end
        MODE_DECODE: begin
          case (pick)
            0: w[63:60] = OP_BIN;
            1: begin
              w[63:60] = OP_DBYP;
              w[48:46] = chance(50) ? 3'd0 : 3'($urandom_range(3, 7));
            end
            2: w[63:60] = OP_START;
            3: w[63:60] = 4'h0;
            default: w[63:60] = 4'($urandom_range(8, 15));
          endcase
        end
        default: begin
          case (pick)
            0: w[63:60] = OP_BIN;
            1: w[63:60] = OP_DCTX;
            2: w[63:60] = OP_TERM;
            3: w[63:60] = OP_SAVE;
            4: w[63:60] = OP_END;
            default: begin
              w[63:60] = OP_START;
              w[58] = 1'b0;
              w[57:56] = 2'd3;
            end
          endcase
        end
      endcase
      return w;
    endfunction

    function void encode_words(int words, int save_at = -1, int save_tag = 0);
      int kind;
      int index;
      int count;
      for (int k = 0; k < words; k++) begin
        if (k == save_at) send(word_save(save_tag));
        if (chance(mix_bad)) send(bad_word());
        kind = $urandom_range(0, 99);
        if (chance(mix_term)) begin
          send(word_term(1'b0));
        end else if (kind < mix_context_only + mix_context_bypass) begin
          index = pick_context();
          count = kind < mix_context_only ? 0 : $urandom_range(1, 4);
          send(word_bin(1'b1, index, pick_value(model_coder.contexts[index]), count, 4'($urandom)));
        end else begin
          send(word_bin(1'b0, 0, 1'b0, $urandom_range(0, 4), 4'($urandom)));
        end
      end
    endfunction

    function void encode_close(int first_item);
      send(word_term(1'b1));
      send(word_end());
      if (model_coder.outstanding_peak > 50) begin
        for (int i = first_item; i < bin_queue.size(); i++) begin
          if (bin_queue[i].rule == 2'(RULE_ARM)) bin_queue[i].rule = 2'(RULE_KEEP);
        end
      end
    endfunction

    function void encode_substream(bit snapshot, int init_type, int qp, int tag, int words,
                                             int save_at = -1, int save_tag = 0);
      int first;
      first = bin_queue.size();
      send(word_start(1'b0, snapshot, init_type, qp, tag));
      encode_words(words, save_at, save_tag);
      encode_close(first);
    endfunction

    // the bins are chosen first and coded by the reference encoder into the substream's input
    function void decode_substream(bit snapshot, int init_type, int qp, int tag, int requests,
                                             int save_at = -1, int save_tag = 0, int stop_after = -1,
                                             int first_gate = WAIT_NONE, int first_gate_value = 0);
      cabac_coder coder;
      context_set_t set;
      logic [63:0] words [$];
      int kind;
      int index;
      int previous;
      int found;
      bit v;
      int count;
      coder = new();
      if (snapshot) begin
        found = -1;
        for (int k = 0; k < slot_tags.size() && found < 0; k++) if (slot_tags[k] == 8'(tag)) found = k;
        if (found < 0) fail($sformatf("generator: no set with tag %h to decode from", tag));
        set = slot_sets[found];
      end else begin
        set = table_set(table_words, init_type, qp);
      end
      coder.encode_start(set);
      previous = -1;
      for (int k = 0; k < requests; k++) begin
        if (k == save_at) begin
          words.push_back(word_save(save_tag));
          previous = -1;
        end
        kind = $urandom_range(0, 99);
        if (chance(mix_term)) begin
          coder.encode_terminate(1'b0);
          words.push_back(word_term(1'b0));
          previous = -1;
        end else if (kind < mix_dctx) begin
          if (previous >= 0 && chance(mix_repeat)) index = (previous & ~1) | $urandom_range(0, 1);
          else index = pick_context();
          v = pick_value(coder.contexts[index]);
          coder.encode_decision(index, v);
          words.push_back(word_dctx(index));
          previous = index;
        end else begin
          count = kind < mix_dctx + mix_pair ? 2 : 1;
          for (int n = 0; n < count; n++) coder.encode_bypass(1'($urandom));
          words.push_back(word_dbyp(count));
          previous = -1;
        end
      end
      coder.encode_terminate(1'b1);
      words.push_back(word_term(1'b0));
      coder.encode_flush();
      queue_input(coder.bytes);
      model_input = coder.bytes;
      send(word_start(1'b1, snapshot, init_type, qp, tag));
      foreach (words[i]) begin
        if (stop_after >= 0 && i >= stop_after) break;
        if (chance(mix_bad)) send(bad_word());
        if (i > 0) send(words[i]);
        else if (model_timed_phase) send(words[i], WAIT_INPUT);
        else send(words[i], first_gate, first_gate_value);
      end
      send(word_end());
    endfunction

    // bypass bins chosen so that each adds an outstanding bit; every resolve_every words one resolves the run
    function void outstanding_words(int words, int resolve_every);
      bit resolve;
      for (int n = 0; n < words; n++) begin
        resolve = resolve_every > 0 && n % resolve_every == resolve_every - 1;
        send(word_bin(1'b0, 0, 1'b0, 4, model_coder.deferring_bins(resolve)));
      end
    endfunction

    // a bypass value that defers a bit, or that puts one, where the coder's low allows it
    function bit bypass_for(int low, bit defer, output bit value);
      int next;
      for (int v = 1; v >= 0; v--) begin
        next = 2 * low + v * model_coder.range;
        if ((next >= 512 && next < 1024) == defer) begin
          value = 1'(v);
          return 1'b1;
        end
      end
      value = 1'b0;
      return 1'b0;
    endfunction

    // bypass bins that defer exactly bits bits, after a first bin that puts one where the low is 0
    function void defer_bits(int bits);
      int low;
      int next;
      int done;
      int count;
      bit v;
      logic [3:0] values;
      low = model_coder.low;
      done = 0;
      while (done < bits) begin
        values = 4'h0;
        count = 0;
        while (count < 4 && done < bits) begin
          if (low == 0) v = 1'b1;
          else if (bypass_for(low, 1'b1, v)) done++;
          else fail($sformatf("generator: no bypass value defers a bit at low %0d", low));
          values[3-count] = v;
          next = 2 * low + (v ? model_coder.range : 0);
          low = next >= 1024 ? next - 1024 : next >= 512 ? next - 512 : next;
          count++;
        end
        send(word_bin(1'b0, 0, 1'b0, count, values));
      end
    endfunction

    // a word of deferring bypass bins whose bin at put_position ends the run
    function void run_end(int put_position);
      int low;
      int next;
      bit v;
      logic [3:0] values;
      low = model_coder.low;
      values = 4'h0;
      for (int k = 0; k <= put_position; k++) begin
        if (!bypass_for(low, k < put_position, v)) fail($sformatf("generator: no bypass value ends the run at low %0d", low));
        values[3-k] = v;
        next = 2 * low + (v ? model_coder.range : 0);
        low = next >= 1024 ? next - 1024 : next >= 512 ? next - 512 : next;
      end
      send(word_bin(1'b0, 0, 1'b0, put_position + 1, values));
    endfunction

    // every context in order and then shuffled, so that each one's state shows in the result
    function void all_contexts(int rounds, bit decode);
      int order [CONTEXTS];
      for (int i = 0; i < CONTEXTS; i++) order[i] = i;
      for (int r = 0; r < rounds; r++) begin
        if (r > 0) shuffle(order);
        for (int i = 0; i < CONTEXTS; i++) begin
          if (decode) send(word_dctx(order[i]));
          else send(word_bin(1'b1, order[i], r == 0 ? most_probable(model_coder.contexts[order[i]]) : 1'($urandom), 0, 4'h0));
        end
      end
    endfunction

    // decode words for a fixed list of requests, coded first by a reference encoder. -1 is a bypass pair, and
    // the words below it are dropped: a BIN (-2), a DBYP of three bins (-3), an unknown opcode (-4) and a START (-5)
    function void decode_list(int init_type, int qp, int indexes [$]);
      cabac_coder coder;
      context_set_t set;
      coder = new();
      set = table_set(table_words, init_type, qp);
      coder.encode_start(set);
      foreach (indexes[i]) begin
        if (indexes[i] == -1) begin
          coder.encode_bypass(1'($urandom));
          coder.encode_bypass(1'($urandom));
        end else if (indexes[i] >= 0) begin
          coder.encode_decision(indexes[i], pick_value(coder.contexts[indexes[i]]));
        end
      end
      coder.encode_terminate(1'b1);
      coder.encode_flush();
      queue_input(coder.bytes);
      model_input = coder.bytes;
      send(word_start(1'b1, 1'b0, init_type, qp, 0));
      foreach (indexes[i]) begin
        case (indexes[i])
          -1: send(word_dbyp(2), (i == 0 && model_timed_phase) ? WAIT_INPUT : WAIT_NONE);
          -2: send(word_bin(1'b1, $urandom_range(0, 511), 1'($urandom), 0, 4'h0));
          -3: send(word_dbyp(3));
          -4: send({4'($urandom_range(8, 15)), 60'({$urandom, $urandom})});
          -5: send(word_start(1'b0, 1'b0, 0, 20, 0));
          default: send(word_dctx(indexes[i]), (i == 0 && model_timed_phase) ? WAIT_INPUT : WAIT_NONE);
        endcase
      end
      send(word_term(1'b0));
      send(word_end());
    endfunction

    // context pairs of one word one to three apart, repeats, the 10, 200, 11 case, the same word in the
    // other bank, and bypass pairs between them (-1)
    function void hazard_contexts(output int sequence_out [$]);
      int a;
      sequence_out.delete();
      sequence_out.push_back(10);
      sequence_out.push_back(200);
      sequence_out.push_back(11);
      for (int k = 0; k < 90; k++) begin
        a = 2 * $urandom_range(0, 255);
        case (k % 9)
          0: sequence_out = {sequence_out, a, a + 1};
          1: sequence_out = {sequence_out, a, a ^ 256, a + 1};
          2: sequence_out = {sequence_out, a + 1, -1, $urandom_range(0, 511), a};
          3: sequence_out = {sequence_out, a, a, a, a + 1, a};
          4: sequence_out = {sequence_out, a, a + 1, a, a + 1};
          5: sequence_out = {sequence_out, a, -1, a + 1};
          6: sequence_out = {sequence_out, a, (a + 2) % 512, a + 1};
          7: sequence_out = {sequence_out, a, a, a, a, a, a, a, a};
          default: sequence_out = {sequence_out, a, a + 1, a, a + 1, a + 1, a, a + 1, a};
        endcase
      end
    endfunction

    function void queue_set(logic [7:0] tag, context_set_t set, bit taken = 1'b1);
      ring_send_sets.push_back(set);
      ring_send_tags.push_back(tag);
      if (taken) begin
        slot_sets.push_back(set);
        slot_tags.push_back(tag);
      end
    endfunction

    function new();
      model_coder = new();
      model_mode = MODE_IDLE;
      pace_dctx = 1'b0;
    endfunction
  endclass

endpackage
