--- a/tb/livenza_cabac_tb.sv
+++ b/tb/livenza_cabac_tb.sv
@@ -2724,6 +2724,480 @@
     ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after the room_after_last substreams");
   endtask
 
+  // a1, run after registers
+
+  localparam int A1_IDLE = -1;
+  localparam int A1_DECODE = -2;
+  localparam int A1_FULL = 256;
+
+  bit a1_capture;
+  int a1_tids [$];
+  int a1_misses;
+  logic [31:0] a1_ctrl;
+  int a1_pointer;
+  int a1_level [LANES];
+  int a1_full_lane;
+  int a1_full_base;
+  int a1_gate;
+
+  initial begin
+    a1_capture = 1'b0;
+    a1_misses = 0;
+    a1_gate = 0;
+  end
+
+  always @(posedge clk_core)
+    if (a1_capture && !core_in_reset && m_axis_tvalid && m_axis_tready) a1_tids.push_back(int'(m_axis_tid));
+
+  // a miss is listed and the run goes on, so that one run names every A1 check that fails
+  function automatic void a1_check(bit ok, string message);
+    if (ok) return;
+    a1_misses++;
+    $display("a1: MISS %s (core cycle %0d)", message, cycle);
+  endfunction
+
+  function automatic int a1_open_words(int l);
+    return (8 * bench.model.coder[l].bytes.size() + bench.model.coder[l].fill) / 64;
+  endfunction
+
+  // words of the substream if a TERM of 1 and END came now
+  function automatic int a1_final_words(int l);
+    cabac_coder t;
+    t = new bench.model.coder[l];
+    t.encode_terminate(1'b1);
+    t.encode_flush();
+    return (t.bytes.size() + 7) / 8;
+  endfunction
+
+  function automatic void a1_bin(int l);
+    cabac_coder c;
+    int index;
+    c = bench.model.coder[l];
+    index = $urandom_range(0, CONTEXTS - 1);
+    bench.send_word(l, word_bin(1'b1, index, bench.chance(50) ? most_probable(c.contexts[index]) : 1'($urandom_range(0, 1)), 4, 4'($urandom)));
+  endfunction
+
+  function automatic string a1_text(int lanes [$], int first, int count);
+    string text;
+    text = "";
+    for (int k = first; k < first + count && k < lanes.size(); k++) text = {text, $sformatf("%0d", lanes[k])};
+    return text;
+  endfunction
+
+  // the A1 rule from a static start, allowing for what the ports do not show: a grant can take
+  // up to A1_LAG decisions to lower the level that the arbiter sees, and a lane can lack a word
+  // once its two-word read buffer has given two words back to back, or, while its packer still
+  // writes and goes first on the buffer port, two in the last three decisions
+  localparam int A1_LAG = 3;
+
+  int a1_granted [LANES][$];
+
+  function automatic bit a1_granted_at(int l, int n);
+    foreach (a1_granted[l][k]) if (a1_granted[l][k] == n) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int a1_grants_before(int l, int n);
+    int total;
+    total = 0;
+    foreach (a1_granted[l][k]) if (a1_granted[l][k] < n) total++;
+    return total;
+  endfunction
+
+  // the lanes that the rule can grant at decision n, with bit LANES for no grant, and in strict
+  // the grant with every lane present and every level as low as the grants so far make it
+  function automatic logic [LANES:0] a1_allowed(int pointer, int level [LANES], bit priority_on, int n, output int strict);
+    bit has_word [LANES];
+    bit sure [LANES];
+    bit uncertain [LANES];
+    bit absent_ok [LANES];
+    bit present [LANES];
+    bit urgent [LANES];
+    bit skip;
+    bit any_urgent;
+    int recent;
+    int chosen;
+    int l;
+    logic [LANES:0] allowed;
+    for (int i = 0; i < LANES; i++) begin
+      has_word[i] = level[i] >= 0 && level[i] + 2 > a1_grants_before(i, n);
+      sure[i] = level[i] - a1_grants_before(i, n) >= 192;
+      uncertain[i] = !sure[i] && level[i] - a1_grants_before(i, n - A1_LAG) >= 192;
+      recent = int'(a1_granted_at(i, n - 1)) + int'(a1_granted_at(i, n - 2)) + int'(a1_granted_at(i, n - 3));
+      absent_ok[i] = (a1_granted_at(i, n - 1) && a1_granted_at(i, n - 2)) || (i == a1_full_lane && recent >= 2);
+    end
+    allowed = '0;
+    strict = LANES;
+    for (int mask = 0; mask < 1 << (2 * LANES); mask++) begin
+      skip = 1'b0;
+      any_urgent = 1'b0;
+      for (int i = 0; i < LANES; i++) begin
+        if (mask[2 * i] && !absent_ok[i]) skip = 1'b1;
+        if (mask[2 * i + 1] && !uncertain[i]) skip = 1'b1;
+        present[i] = has_word[i] && !mask[2 * i];
+        urgent[i] = priority_on && present[i] && (sure[i] || mask[2 * i + 1]);
+        any_urgent |= urgent[i];
+      end
+      if (skip) continue;
+      chosen = LANES;
+      for (int k = 1; k <= LANES && chosen == LANES; k++) begin
+        l = (pointer + k) % LANES;
+        if (any_urgent ? urgent[l] : present[l]) chosen = l;
+      end
+      allowed[chosen] = 1'b1;
+      if (mask == 0) strict = chosen;
+    end
+    return allowed;
+  endfunction
+
+  function automatic string a1_lanes_text(logic [LANES:0] lanes);
+    string text;
+    text = "";
+    for (int l = 0; l < LANES; l++) if (lanes[l]) text = {text, $sformatf("%0d", l)};
+    if (lanes[LANES]) text = {text, " or none"};
+    return text;
+  endfunction
+
+  task automatic a1_read_lanes(output int level [LANES], output int state [LANES]);
+    logic [31:0] data;
+    snapshot_wait();
+    for (int l = 0; l < LANES; l++) begin
+      ahb_read(REG_LANE_STATUS + 12'(4 * l), data);
+      level[l] = int'(data[12:4]);
+      state[l] = int'(data[2:0]);
+    end
+  endtask
+
+  // every lane has taken all words offered to it, except the full lane, which is held well
+  // after its START has been carried out
+  task automatic a1_settle();
+    bit busy;
+    int held;
+    held = 0;
+    do begin
+      @(posedge clk_core);
+      busy = 1'b0;
+      for (int l = 0; l < LANES; l++) begin
+        if (l == a1_full_lane) begin
+          held = bin_valid[l] && !bin_ready[l] ? held + 1 : 0;
+          busy |= accepted_items[l] < a1_full_base + 200 || held < 64;
+        end else begin
+          busy |= bench.bin_queue[l].size() > 0 && gate_open(l, bench.bin_queue[l][0]);
+        end
+      end
+    end while (busy);
+    core_wait(300);
+  endtask
+
+  // with m_axis_tready low, the pointer lane codes a substream of three words alone, which fills
+  // the output stage and leaves the arbiter's last grant on that lane. Every lane is then brought
+  // to its level, and an encoding lane ends its substream so that all its words are buffered
+  task automatic a1_setup(string name, int pointer, int target [LANES]);
+    int level [LANES];
+    int state [LANES];
+    int produced [LANES];
+    int wanted;
+    byte unsigned stream [$];
+    m_hold = 1'b1;
+    a1_gate++;
+    a1_pointer = pointer;
+    a1_full_lane = -1;
+
+    bench.send_word(pointer, word_start(1'b0, 1'b0, 1, 30, 0));
+    while (a1_final_words(pointer) < 3) a1_bin(pointer);
+    bench.send_word(pointer, word_term(1'b1));
+    bench.send_word(pointer, word_end());
+    a1_check((bench.expect_length[pointer][$] + 7) / 8 == 3, $sformatf("%s: setup: the pointer substream has %0d bytes, not three words", name, bench.expect_length[pointer][$]));
+    while (bench.bin_queue[pointer].size() > 0) @(posedge clk_core);
+    core_wait(200);
+
+    // bulk
+    for (int l = 0; l < LANES; l++) begin
+      case (target[l])
+        A1_IDLE: ;
+        A1_DECODE: begin
+          stream.delete();
+          for (int b = 0; b < 2048; b++) stream.push_back(8'($urandom));
+          // The first 9 bits are the decoder's first offset, which a conforming substream keeps
+          // below the first range of 510.
+          while ({stream[0], stream[1][7]} >= 9'd510) stream[0] = 8'($urandom);
+          bench.queue_input(l, stream);
+          bench.send_word(l, word_start(1'b1, 1'b0, 1, 30, 0));
+          bench.send_word(l, word_dbyp(2), GATE_MANUAL, a1_gate);
+          for (int k = 0; k < 3; k++) bench.send_word(l, word_dbyp(2));
+          bench.send_word(l, word_end());
+        end
+        A1_FULL: begin
+          a1_full_lane = l;
+          a1_full_base = accepted_items[l];
+          bench.send_word(l, word_start(1'b0, 1'b0, 1, 30, 0));
+          while (a1_open_words(l) < A1_FULL + 16) a1_bin(l);
+          bench.send_word(l, word_term(1'b1));
+          bench.send_word(l, word_end());
+        end
+        default: begin
+          bench.send_word(l, word_start(1'b0, 1'b0, 1, 30, 0));
+          while (a1_open_words(l) < target[l] - 4) a1_bin(l);
+        end
+      endcase
+    end
+    a1_settle();
+    a1_read_lanes(level, state);
+
+    // top up to the exact level and end the substream
+    for (int l = 0; l < LANES; l++) begin
+      if (target[l] < 0 || target[l] == A1_FULL) continue;
+      produced[l] = a1_open_words(l);
+      wanted = produced[l] + target[l] - level[l];
+      while (a1_final_words(l) < wanted) a1_bin(l);
+      a1_check(a1_final_words(l) == wanted, $sformatf("%s: setup: lane %0d top-up gives %0d words, not %0d", name, l, a1_final_words(l), wanted));
+      bench.send_word(l, word_term(1'b1));
+      bench.send_word(l, word_end());
+    end
+    a1_settle();
+    a1_read_lanes(level, state);
+
+    for (int l = 0; l < LANES; l++) begin
+      case (target[l])
+        A1_IDLE: begin
+          a1_level[l] = A1_IDLE;
+          a1_check(level[l] == 0, $sformatf("%s: setup: idle lane %0d has level %0d", name, l, level[l]));
+        end
+        A1_DECODE: begin
+          a1_level[l] = A1_IDLE;
+          a1_check(state[l] == 3 && level[l] >= 192, $sformatf("%s: setup: lane %0d in state %0d with level %0d, expected decoding at 192 or more", name, l, state[l], level[l]));
+        end
+        default: begin
+          a1_level[l] = level[l];
+          a1_check(level[l] == target[l], $sformatf("%s: setup: lane %0d level %0d, expected %0d", name, l, level[l], target[l]));
+        end
+      endcase
+    end
+    $display("a1: %s: last grant lane %0d, levels %0d %0d %0d %0d, states %0d %0d %0d %0d", name, pointer,
+             level[0], level[1], level[2], level[3], state[0], state[1], state[2], state[3]);
+  endtask
+
+  // m_axis_tready rises, the pointer lane's three words leave first, and every word after them
+  // was granted from the static levels on
+  task automatic a1_release(string name, bit priority_on, int count);
+    int observed [$];
+    int waited;
+    int pointer;
+    int strict;
+    int others;
+    logic [LANES:0] allowed;
+    a1_tids.delete();
+    a1_capture = 1'b1;
+    m_hold = 1'b0;
+    waited = 0;
+    while (a1_tids.size() < 3 + count && waited < 20 * count + 1000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    a1_capture = 1'b0;
+    observed = a1_tids;
+    a1_check(observed.size() >= 3 + count, $sformatf("%s: only %0d of %0d words left m_axis", name, observed.size(), 3 + count));
+    a1_check(observed.size() >= 3 && observed[0] == a1_pointer && observed[1] == a1_pointer && observed[2] == a1_pointer,
+             $sformatf("%s: setup: the first three words are from lanes %s, not %0d", name, a1_text(observed, 0, 3), a1_pointer));
+    $display("a1: %s: grants %s", name, a1_text(observed, 3, count));
+    for (int l = 0; l < LANES; l++) a1_granted[l].delete();
+    pointer = a1_pointer;
+    others = 0;
+    for (int n = 0; n < count && 3 + n < observed.size(); n++) begin
+      allowed = a1_allowed(pointer, a1_level, priority_on, n, strict);
+      if (!allowed[observed[3 + n]]) begin
+        a1_check(1'b0, $sformatf("%s: grant %0d is lane %0d, the rule allows lane %s there", name, n, observed[3 + n], a1_lanes_text(allowed)));
+        break;
+      end
+      if (observed[3 + n] != strict) others++;
+      a1_granted[observed[3 + n]].push_back(n);
+      pointer = observed[3 + n];
+    end
+    $display("a1: %s: %0d grants differ from the rule's with every lane present and its level lowered at once", name, others);
+    for (int l = 0; l < LANES; l++) gate_release[l] = a1_gate;
+    wait_done(name);
+  endtask
+
+  // two reads of STATUS around the four counters, which cannot move at rest
+  task automatic a1_expect_stall(int lane, string what);
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] count [LANES];
+    bit nonzero;
+    snapshot_wait();
+    ahb_read(REG_STATUS, first);
+    nonzero = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      ahb_read(REG_STALL_COUNT + 12'(4 * l), count[l]);
+      nonzero |= count[l] != 0;
+    end
+    ahb_read(REG_STATUS, second);
+    a1_check(first[24] == second[24] && first[24] == nonzero,
+             $sformatf("%s: STATUS bit 24 reads %0d then %0d with STALL_COUNT %0d %0d %0d %0d", what, first[24], second[24], count[0], count[1], count[2], count[3]));
+    a1_check(first[24] == (lane >= 0), $sformatf("%s: STATUS bit 24 reads %0d", what, first[24]));
+    for (int l = 0; l < LANES; l++)
+      a1_check((count[l] != 0) == (l == lane), $sformatf("%s: STALL_COUNT%0d reads %0d", what, l, count[l]));
+  endtask
+
+  task automatic a1_clear_counters(string what);
+    ahb_write(REG_CTRL, a1_ctrl | 32'h0001_0000);
+    a1_expect_stall(-1, what);
+  endtask
+
+  // the control command is taken before a table access that follows it
+  task automatic a1_write_ctrl(logic [31:0] value);
+    logic [31:0] data;
+    a1_ctrl = value;
+    ahb_write(REG_CTRL, value);
+    ahb_read(REG_TABLE_DATA, data);
+  endtask
+
+  task automatic run_a1();
+    int target [LANES];
+    int pointer;
+    int full;
+    string name;
+    logic [31:0] data;
+    logic [31:0] count;
+    logic [31:0] held;
+    logic [63:0] words [$];
+    int id;
+    int resp;
+    bench_start();
+    random_knobs(0, 100, 100, 0);
+    a1_ctrl = 32'h0000_000f;
+    a1_expect_stall(-1, "after reset");
+
+    // 191 and 192 on every lane, the pointer lane decoding with its buffer filled by the DMA
+    for (int r = 0; r < LANES; r++) begin
+      pointer = (LANES - 1 + r) % LANES;
+      target[pointer] = A1_DECODE;
+      target[(pointer + 1) % LANES] = 100;
+      target[(pointer + 2) % LANES] = 191;
+      target[(pointer + 3) % LANES] = 192;
+      name = $sformatf("threshold, lane %0d at 192", (pointer + 3) % LANES);
+      a1_setup(name, pointer, target);
+      a1_release(name, 1'b1, 40);
+      a1_expect_stall(-1, {name, ", no stall"});
+    end
+
+    // two urgent lanes round-robin from the shared pointer while lanes 1 and 3 wait
+    target = '{200, 50, 250, 191};
+    a1_setup("two urgent lanes", 2, target);
+    a1_release("two urgent lanes", 1'b1, 120);
+    a1_expect_stall(-1, "two urgent lanes, no stall");
+
+    // a full buffer on each lane: urgent through bit 8 alone, and the stall flag
+    for (int s = 0; s < LANES; s++) begin
+      full = s;
+      pointer = (s + 1) % LANES;
+      target[pointer] = A1_DECODE;
+      target[(s + 2) % LANES] = 128;
+      target[(s + 3) % LANES] = 127;
+      target[full] = A1_FULL;
+      name = $sformatf("full buffer on lane %0d", full);
+      a1_clear_counters({name, ", counters cleared first"});
+      a1_setup(name, pointer, target);
+      ahb_read(REG_STALL_COUNT + 12'(4 * full), count);
+      ahb_read(REG_STATUS, data);
+      a1_check(count != 0 && data[24], $sformatf("%s: STALL_COUNT%0d %0d then STATUS bit 24 %0d while the lane is held", name, full, count, data[24]));
+
+      // a clear while the lane is still held: both start again
+      held = count;
+      ahb_write(REG_CTRL, a1_ctrl | 32'h0001_0000);
+      snapshot_wait();
+      ahb_read(REG_STALL_COUNT + 12'(4 * full), count);
+      ahb_read(REG_STATUS, data);
+      a1_check(count != 0 && count < held && data[24], $sformatf("%s: STALL_COUNT%0d %0d (%0d before the clear) then STATUS bit 24 %0d after a clear while the lane is held", name, full, count, held, data[24]));
+      a1_release(name, 1'b1, 40);
+      a1_expect_stall(full, {name, ", after the stall"});
+      if (s < LANES - 1) a1_clear_counters({name, ", counter clear"});
+    end
+
+    // priority off, which reads 0, once the control command has been taken
+    a1_write_ctrl(32'h0000_010f);
+    ahb_read(REG_CTRL, data);
+    a1_check(data == 32'h0000_000f, $sformatf("CTRL reads %h after 0000010f was written", data));
+    target = '{100, A1_IDLE, 250, A1_IDLE};
+    a1_setup("priority off", 3, target);
+    a1_release("priority off", 1'b0, 60);
+    a1_expect_stall(LANES - 1, "priority off, flag kept");
+
+    // ahb_hresetn with the flag set and the priority off, so the first read gives the last
+    // snapshot with bit 0 clear, and the priority is on again once the core side has taken CTRL
+    a1_setup("fabric reset", 3, target);
+    fabric_reset_request = 1'b1;
+    fabric_wait(4);
+    id = ahb_push(REG_STATUS, 1'b0, '0);
+    fabric_reset_request = 1'b0;
+    ahb_wait(id, data, resp);
+    a1_check(resp == RESP_OKAY && data[24] && !data[0], $sformatf("fabric reset: STATUS reads %h with response %0d in the first cycle after the release, expected bit 24 set and bit 0 clear", data, resp));
+    wait_core_ready();
+    ahb_read(REG_CTRL, data);
+    a1_check(data == 32'h0, $sformatf("CTRL reads %h after ahb_hresetn", data));
+    ahb_read(REG_TABLE_DATA, data);
+    a1_ctrl = 32'h0;
+    a1_expect_stall(LANES - 1, "fabric reset, flag kept");
+    a1_release("fabric reset", 1'b1, 60);
+
+    // rst_core_n with the flag set and the priority off, which the core side takes again
+    a1_write_ctrl(32'h0000_010f);
+    #(period_ns * 0.23);
+    rst_core_n = 1'b0;
+    core_in_reset = 1'b1;
+    core_reset_time = $realtime;
+    clear_bench_core_side();
+    fabric_wait(5);
+    ahb_read(REG_STATUS, data);
+    a1_check(!data[24], "core reset: STATUS bit 24 reads 1 five fabric cycles into the reset");
+    fabric_wait(8);
+    release_core_reset();
+    id = ahb_push(REG_STATUS, 1'b0, '0);
+    ahb_wait(id, data, resp);
+    a1_check(resp == RESP_OKAY && !data[24], $sformatf("core reset: STATUS reads %h with response %0d in the first cycle after the release", data, resp));
+    wait_core_ready();
+    a1_expect_stall(-1, "core reset");
+
+    // the same substream on every lane, released in one cycle, so that the first words of all
+    // four reach the arbiter together and the first grant shows the last granted lane after reset
+    words.delete();
+    for (int k = 0; k < 60; k++) words.push_back(word_bin(1'b1, $urandom_range(0, CONTEXTS - 1), 1'($urandom_range(0, 1)), 4, 4'($urandom)));
+    words.push_back(word_term(1'b1));
+    words.push_back(word_end());
+    a1_gate++;
+    for (int l = 0; l < LANES; l++) begin
+      bench.send_word(l, word_start(1'b0, 1'b0, 1, 30, 0), GATE_MANUAL, a1_gate);
+      foreach (words[k]) bench.send_word(l, words[k]);
+    end
+    a1_tids.delete();
+    a1_capture = 1'b1;
+    for (int l = 0; l < LANES; l++) gate_release[l] = a1_gate;
+    wait_done("first grants after a core reset");
+    a1_capture = 1'b0;
+    $display("a1: first grants after a core reset: %s", a1_text(a1_tids, 0, a1_tids.size()));
+    a1_check(a1_text(a1_tids, 0, 4) == "0123", $sformatf("the first grants after a core reset are lanes %s, not 0123", a1_text(a1_tids, 0, 4)));
+    a1_setup("priority off after a core reset", 3, target);
+    a1_release("priority off after a core reset", 1'b0, 60);
+
+    // ahb_hresetn with the flag clear
+    fabric_reset_request = 1'b1;
+    fabric_wait(4);
+    id = ahb_push(REG_STATUS, 1'b0, '0);
+    fabric_reset_request = 1'b0;
+    ahb_wait(id, data, resp);
+    a1_check(resp == RESP_OKAY && !data[24] && !data[0], $sformatf("fabric reset, flag clear: STATUS reads %h with response %0d in the first cycle after the release", data, resp));
+    wait_core_ready();
+    a1_expect_stall(-1, "fabric reset, flag clear");
+
+    // priority on again by a CTRL write
+    a1_write_ctrl(32'h0000_000f);
+    a1_setup("priority on again", 3, target);
+    a1_release("priority on again", 1'b1, 60);
+
+    $display("a1: %0d checks missed", a1_misses);
+    if (a1_misses > 0) fail($sformatf("a1: %0d checks missed", a1_misses));
+  endtask
+
   // top
 
   initial begin : main
@@ -2752,7 +3226,13 @@
       "drain": run_drain();
       "reset_core": run_reset_core();
       "reset_fabric": run_reset_fabric();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        core_wait(20);
+        #(period_ns * 0.23);
+        set_defaults();
+        run_a1();
+      end
       "workload": run_workload();
       "decode_rate": run_decode_rate();
       "room_after_last": run_room_after_last();
