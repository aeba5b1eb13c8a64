`timescale 1ns / 1ps

module cabac_lane_tb;
  import cabac_ref_pkg::*;
  import cabac_lane_stimulus_pkg::*;

  // clock

  real period_ns;
  logic clk_core;
  longint cycle;
  string test_name;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ports

  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [2:0] lane_id;
  logic lane_enable;
  logic [63:0] bin_data;
  logic bin_valid;
  wire bin_ready;
  wire [15:0] ret_data;
  wire ret_valid;
  logic ret_ready;
  logic ring_in_valid;
  logic ring_in_head;
  logic [63:0] ring_in_data;
  wire ring_in_busy;
  wire ring_out_valid;
  wire ring_out_head;
  wire [63:0] ring_out_data;
  logic ring_out_busy;
  wire init_req;
  wire [1:0] init_type;
  wire [5:0] init_qp;
  logic init_valid;
  logic [7:0] init_addr;
  logic [63:0] init_data;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire [7:0] out_keep;
  logic out_ready;
  logic in_valid;
  logic [63:0] in_data;
  logic in_last;
  wire in_ready;
  wire stream_room;
  wire [8:0] sbuf_level;
  wire sbuf_full;
  wire stall_full;
  wire [31:0] status;
  logic [3:0] error_clear;

  cabac_lane dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .lane_id(lane_id),
    .scan_out(scan_out),
    .lane_enable(lane_enable),
    .bin_data(bin_data),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .ret_data(ret_data),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_in_busy(ring_in_busy),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .ring_out_busy(ring_out_busy),
    .init_req(init_req),
    .init_type(init_type),
    .init_qp(init_qp),
    .init_valid(init_valid),
    .init_addr(init_addr),
    .init_data(init_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_keep(out_keep),
    .out_ready(out_ready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(in_ready),
    .stream_room(stream_room),
    .sbuf_level(sbuf_level),
    .sbuf_full(sbuf_full),
    .stall_full(stall_full),
    .status(status),
    .error_clear(error_clear)
  );

  handshake_check #(.WIDTH(16), .NAME("ret")) ret_check (
    .clk(clk_core), .enable(rst_n), .valid(ret_valid), .ready(ret_ready), .data(ret_data));
  handshake_check #(.WIDTH(73), .NAME("out")) out_check (
    .clk(clk_core), .enable(rst_n), .valid(out_valid), .ready(out_ready), .data({out_data, out_keep, out_last}));

  cabac_lane_stimulus_pkg::lane_stimulus stim;

  function automatic void fail(string message);
    stim.fail(message);
  endfunction

  function automatic bit chance(int pct);
    return stim.chance(pct);
  endfunction

  // knobs

  int bin_gap_pct;
  int ret_ready_pct;
  int out_ready_pct;
  int dma_gap_pct;
  bit out_hold;
  bit ret_hold;
  int init_delay_max;
  int ring_hold_max;
  bit ring_hold;
  bit sender_hold;
  int release_count;
  logic [3:0] clear_request;
  int clear_offset;
  bit sweep;
  int dma_allow;
  int out_pulse;
  bit enable_checks;

  // bench state, changed at rising edges only

  int count_words;
  int count_returns;
  int count_out;
  int count_in;
  int count_sets_out;
  int count_sets_in;
  int count_passes;
  int count_resets;

  bit reset_prev;
  int since_release;
  int prev_level;
  logic [31:0] prev_status;
  bit prev_busy;
  bit prev_room;
  bit prev_init_req;
  bit prev_ring_out_valid;
  int in_ready_low;
  logic [2:0] full_history;
  longint last_in_edge;
  longint last_progress;
  int rule_armed;
  int flag_allowed [4];
  longint flag_from [4];
  longint flag_due [4];
  bit bad_pending;
  bit bad_plain;
  longint bad_ready_edge;
  longint clear_edge [4];
  longint clear_plan_edge;
  longint bad_edge;
  longint flag_rise_edge;

  int ret_previous_edge;
  longint timed_previous_edge;
  int timed_previous_count;

  int pace_count;
  bit pace_fresh;
  bit pace_fresh_paced;
  bit pace_low;

  int dma_burst_left;
  bit dma_room_cleared;
  bit dma_wait_room;
  int dma_open;
  bit start_decode;
  longint last_in_last_edge;

  int init_phase;
  int init_address;
  longint init_ready_edge;
  longint init_wait_until;
  longint init_last_edge;
  int init_starts_taken;
  context_set_t init_set;
  logic [7:0] init_request;
  int drain_pending;

  int rx_count;
  context_set_t rx_set;
  bit rx_busy;
  longint rx_busy_at;
  longint rx_release_at;
  logic [2:0] busy_history;
  logic [1:0] loop_busy;
  logic [65:0] loop_stage [2];
  int loop_count;

  int tx_count;
  context_set_t tx_set;
  logic [7:0] tx_tag;
  logic [1:0] tx_view;
  longint busy_due;
  longint slot_due;
  logic [7:0] slot_due_tag;
  int slot_takes;

  // next values of the ports that the bench drives at rising edges
  logic [63:0] bin_data_next;
  logic bin_valid_next;
  logic [63:0] in_data_next;
  logic in_valid_next;
  logic in_last_next;
  bit in_stray_next;
  logic init_valid_next;
  logic [7:0] init_addr_next;
  logic [63:0] init_data_next;
  logic ring_in_valid_next;
  logic ring_in_head_next;
  logic [63:0] ring_in_data_next;
  logic ring_out_busy_next;
  logic [3:0] error_clear_next;

  // reset values: every handshake output low and the status clear from the first edge of a reset

  function automatic void check_reset_values();
    if (bin_ready !== 1'b0) fail("bin_ready is high after a reset edge");
    if (ret_valid !== 1'b0) fail("ret_valid is high after a reset edge");
    if (out_valid !== 1'b0) fail("out_valid is high after a reset edge");
    if (in_ready !== 1'b0) fail("in_ready is high after a reset edge");
    if (stream_room !== 1'b0) fail("stream_room is high after a reset edge");
    if (ring_out_valid !== 1'b0) fail("ring_out_valid is high after a reset edge");
    if (ring_in_busy !== 1'b0) fail("ring_in_busy is high after a reset edge");
    if (init_req !== 1'b0) fail("init_req is high after a reset edge");
    if (stall_full !== 1'b0) fail("stall_full is high after a reset edge");
    if (sbuf_full !== 1'b0) fail("sbuf_full is high after a reset edge");
    if (sbuf_level !== 9'd0) fail($sformatf("sbuf_level is %0d after a reset edge", sbuf_level));
    if ((status & 32'hFF00_FFFF) !== 32'd0) fail($sformatf("status is %h after a reset edge", status));
  endfunction

  function automatic void partners_reset();
    stim.bin_queue.delete();
    stim.out_expect.delete();
    stim.ret_expect.delete();
    stim.dma_queue.delete();
    stim.stray_queue.delete();
    stim.ring_expect_sets.delete();
    stim.ring_expect_tags.delete();
    stim.ring_send_sets.delete();
    stim.ring_send_tags.delete();
    stim.slot_sets.delete();
    stim.slot_tags.delete();
    stim.init_expect.delete();
    stim.model_mode = MODE_IDLE;
    stim.model_input.delete();
    for (int k = 0; k < 4; k++) begin
      stim.flag_expected[k] = 0;
      flag_allowed[k] = 0;
      flag_from[k] = 0;
      flag_due[k] = 0;
      clear_edge[k] = 0;
    end
    clear_plan_edge = 0;
    bad_pending = 1'b0;
    pace_count = 0;
    pace_fresh = 1'b0;
    pace_fresh_paced = 1'b0;
    pace_low = 1'b0;
    stim.pace_dctx = 1'b0;
    bin_valid_next = 1'b0;
    in_valid_next = 1'b0;
    in_last_next = 1'b0;
    in_stray_next = 1'b0;
    init_valid_next = 1'b0;
    ring_in_valid_next = 1'b0;
    ring_in_head_next = 1'b0;
    ring_out_busy_next = 1'b0;
    error_clear_next = '0;
    dma_burst_left = 0;
    dma_wait_room = 1'b0;
    dma_room_cleared = 1'b0;
    dma_open = 0;
    start_decode = 1'b0;
    init_phase = 0;
    init_starts_taken = 0;
    drain_pending = 0;
    rx_count = -1;
    rx_busy = 1'b0;
    rx_busy_at = 0;
    rx_release_at = 0;
    tx_count = -1;
    busy_due = 0;
    slot_due = 0;
    slot_takes = 0;
    rule_armed = 0;
    ret_previous_edge = -100;
    timed_previous_edge = 0;
    loop_stage[0] = '0;
    loop_stage[1] = '0;
    loop_count = -1;
    loop_busy = '0;
  endfunction

  // port checks on the values that the lane drives before this edge

  function automatic void check_outputs();
    int state;
    state = int'(status[2:0]);

    if (since_release >= 1 && since_release <= 3 && bin_ready) fail($sformatf("bin_ready is high %0d edges after the reset ended", since_release));
    if (since_release == 4 && !bin_ready) fail("bin_ready is not high four edges after the reset ended");
    if (pace_low && bin_ready) fail($sformatf("bin_ready is high after a transfer that left the request count at %0d", pace_count));

    // status word
    if (status[31:28] != 4'd0 || status[15:14] != 2'd0) fail($sformatf("reserved status bits are set: %h", status));
    if (int'(status[12:4]) != prev_level) fail($sformatf("status level %0d is not sbuf_level of the edge before, %0d", status[12:4], prev_level));
    if (state > STATE_DRAINING) fail($sformatf("status state %0d is not defined", state));
    if (init_req && prev_init_req && state != STATE_LOADING) fail($sformatf("init_req is high in state %0d", state));
    if (ring_out_valid && prev_ring_out_valid && state != STATE_SAVING) fail($sformatf("ring_out_valid is high in state %0d", state));

    // buffer level and flags
    if (sbuf_level > 9'd256) fail($sformatf("sbuf_level is %0d", sbuf_level));
    if (sbuf_full != (sbuf_level == 9'd256)) fail($sformatf("sbuf_full is %0d at level %0d", sbuf_full, sbuf_level));
    if (int'(sbuf_level) > prev_level + 1 || (int'(sbuf_level) < prev_level - 1 && sbuf_level != 9'd0)) fail($sformatf("sbuf_level moved from %0d to %0d in one cycle", prev_level, sbuf_level));
    if (stall_full && full_history == 3'b000 && !sbuf_full) fail("stall_full is high with no full buffer in the last cycles");

    // input stream
    if (stream_room && sbuf_level > 9'd232) fail($sformatf("stream_room is high at level %0d", sbuf_level));
    if (prev_room && !status[13]) fail("status bit 13 shows no open input one edge after stream_room");
    if (stream_room && dma_open == 0 && cycle > last_in_last_edge + 1) fail("stream_room is high with no decoding input open");
    if (stream_room && cycle <= last_in_last_edge + 4 && cycle >= last_in_last_edge + 2) fail("stream_room is high within three cycles after the last input word");
    in_ready_low = in_ready ? 0 : in_ready_low + 1;
    if (in_ready_low > 3 && since_release > 6 && cycle > last_in_edge + 6) fail("in_ready is low with the staging register idle");

    // error flags
    if (bad_pending && bin_ready) begin
      if (bad_plain) fail("the bad-command flag was not set one edge before bin_ready rose behind the dropped word");
      else if (!status[24]) flag_due[FLAG_BAD] = cycle;
      bad_ready_edge = cycle;
      bad_pending = 1'b0;
    end
    if (status[24]) bad_pending = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (status[24+k] && !prev_status[24+k]) begin
        if (flag_allowed[k] == 0) fail($sformatf("error flag %0d was set with no cause", k));
        else if (cycle < flag_from[k]) fail($sformatf("error flag %0d was set at the edge of its cause", k));
        if (k == FLAG_BAD && flag_rise_edge == 0) flag_rise_edge = cycle;
      end
      if (status[24+k]) flag_due[k] = 0;
      if (flag_due[k] != 0 && cycle > flag_due[k]) fail($sformatf("error flag %0d was not set after its cause", k));
      if (clear_edge[k] != 0 && cycle >= clear_edge[k] + 3 && status[24+k] && flag_allowed[k] == 0) fail($sformatf("error flag %0d was not cleared", k));
    end

    // ring
    if (status[3] && !prev_busy) fail("the status shows a full slot one edge after ring_in_busy was low");
    if (busy_due != 0 && ring_in_busy) busy_due = 0;
    if (busy_due != 0 && cycle >= busy_due) fail("ring_in_busy did not rise after the head word");
    if (prev_busy && !ring_in_busy) begin
      if (slot_takes == 0) fail("ring_in_busy fell with no START from the snapshot to empty the slot");
      else slot_takes--;
    end
    if (slot_due != 0 && cycle >= slot_due) begin
      if (slot_takes == 0 && !(status[3] && status[23:16] == slot_due_tag))
        fail($sformatf("the slot does not show full with tag %h after the set arrived", slot_due_tag));
      slot_due = 0;
    end
    if (prev_status[3] && status[3] && status[23:16] != prev_status[23:16]) fail("the slot tag changed while the slot was full");

    // initialization
    if (init_req && !prev_init_req) begin
      if (init_starts_taken == 0) fail("init_req rose with no START from the table");
      if (drain_pending > 0) fail("init_req rose before the previous encoded substream had left");
      if (dma_open - int'(start_decode) > 0) fail("init_req rose before the previous decoding input had ended");
    end
    if (init_last_edge != 0 && cycle == init_last_edge + 2 && init_req) fail("init_req did not fall one cycle after word 255");
  endfunction

  // one rising edge of clk_core, as the top around the lane sees and drives it

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (reset_prev) check_reset_values();
      partners_reset();
      reset_prev = 1'b1;
      since_release = 0;
      enable_checks = 1'b1;
      last_in_edge = cycle;
    end else if (enable_checks) begin
      if (reset_prev) check_reset_values();
      else check_outputs();
      edge_transfers();
      reset_prev = 1'b0;
      if (since_release < 1000) since_release++;
    end
    prev_level = int'(sbuf_level);
    prev_status = status;
    prev_init_req = init_req;
    prev_ring_out_valid = ring_out_valid;
    prev_busy = ring_in_busy;
    prev_room = stream_room;
    full_history = {full_history[1:0], sbuf_full};
    if (!rst_n || reset_prev) begin
      prev_level = 0;
      prev_status = '0;
      prev_init_req = 1'b0;
      prev_ring_out_valid = 1'b0;
      prev_busy = 1'b0;
      full_history = '0;
    end

    bin_valid <= bin_valid_next;
    bin_data <= bin_data_next;
    in_valid <= in_valid_next;
    in_data <= in_data_next;
    in_last <= in_last_next;
    init_valid <= init_valid_next;
    init_addr <= init_addr_next;
    init_data <= init_data_next;
    ring_in_valid <= ring_in_valid_next;
    ring_in_head <= ring_in_head_next;
    ring_in_data <= ring_in_data_next;
    ring_out_busy <= ring_out_busy_next;
    error_clear <= error_clear_next;
    ret_ready <= ret_hold ? 1'b0 : chance(ret_ready_pct);
    out_ready <= out_hold ? 1'b0 : out_pulse > 0 ? cycle % out_pulse == 0 : chance(out_ready_pct);
  end

  task automatic edge_transfers();
    int gap;
    lane_word_t item;
    lane_return_t ret_item;
    lane_out_t out_item;
    int latency;
    int earliest;
    int state;
    bit present;
    bit accept;
    int count_now;
    state = int'(status[2:0]);

    // request count of the bin channel, one edge behind the transfers that it counts
    accept = bin_valid && bin_ready;
    if (pace_fresh) count_now = (pace_count < 1 ? 1 : pace_count) + int'(pace_fresh_paced);
    else count_now = pace_count > 0 ? pace_count - 1 : 0;
    item = '0;

    // bin channel
    if (accept) begin
      item = stim.bin_queue.pop_front();
      count_words++;
      last_progress = cycle;
      if (item.state != 3'(STATE_ANY) && state != int'(item.state))
        fail($sformatf("word %h taken in state %0d, expected %0d", item.word, state, item.state));
      if (item.dropped) begin
        if (flag_allowed[FLAG_BAD] == 0) flag_from[FLAG_BAD] = cycle + 2;
        flag_allowed[FLAG_BAD] = 1;
        if (!bad_pending && flag_due[FLAG_BAD] == 0) begin
          bad_pending = 1'b1;
          bad_plain = !is_request(item.word);
        end
      end
      if (item.armed) begin
        bad_edge = cycle;
        bad_ready_edge = 0;
        flag_rise_edge = 0;
        if (clear_offset > 0) clear_plan_edge = cycle + clear_offset;
      end
      // with words offered back to back, a request taken at a count of 2 closes the channel for one edge
      if (item.timed && bin_gap_pct == 0 && timed_previous_edge > 0) begin
        gap = int'(cycle - timed_previous_edge);
        if (gap != (timed_previous_count >= 2 ? 2 : 1))
          fail($sformatf("request %h taken %0d edges after the one before it, at a count of %0d", item.word, gap, timed_previous_count));
      end
      timed_previous_edge = item.timed ? cycle : 0;
      timed_previous_count = count_now;
      if (item.has_ret) begin
        ret_item = '0;
        ret_item.ret = item.ret;
        ret_item.accepted = 32'(cycle);
        ret_item.timed = item.timed;
        ret_item.same_word = item.same_word;
        stim.ret_expect.push_back(ret_item);
      end
      if (item.table_start || item.snapshot_start) start_decode = item.decode_start;
      if (item.table_start) init_starts_taken++;
      if (item.snapshot_start) slot_takes += 1 + int'(item.mismatches);
      if (item.mismatches != 0) flag_allowed[FLAG_TAG] = 1;
      if (item.decode_start) dma_open++;
      if (item.encode_end) drain_pending++;
      if (item.saturates) begin
        flag_allowed[FLAG_SATURATION] = 1;
        if (flag_due[FLAG_SATURATION] == 0 && !status[26]) flag_due[FLAG_SATURATION] = cycle + 40;
      end
      if (item.rule == 2'(RULE_ARM)) rule_armed = 1;
      if (item.rule == 2'(RULE_SUSPEND)) rule_armed = 0;
      bin_valid_next = 1'b0;
    end else if (rule_armed != 0 && !bin_ready && !pace_low) begin
      fail("bin_ready fell while encoding with nothing to hold the lane");
    end
    pace_low = accept ? count_now >= 2 : count_now >= 4;
    pace_count = count_now;
    pace_fresh = accept && is_request(item.word);
    pace_fresh_paced = accept && item.paced;
    if (!bin_valid_next) begin
      bin_data_next = {$urandom, $urandom};
      if (stim.bin_queue.size() > 0) begin
        present = chance(100 - bin_gap_pct);
        case (int'(stim.bin_queue[0].gate))
          WAIT_INPUT: present = present && stim.dma_queue.size() == 0 && dma_burst_left == 0 && cycle > last_in_edge + 16;
          WAIT_RELEASE: present = present && release_count >= int'(stim.bin_queue[0].gate_value);
          default: ;
        endcase
        if (present) begin
          bin_valid_next = 1'b1;
          bin_data_next = stim.bin_queue[0].word;
        end
      end
    end

    // return channel
    if (ret_valid && stim.ret_expect.size() == 0) fail($sformatf("return word %h with no request waiting", ret_data));
    if (ret_valid && ret_ready && stim.ret_expect.size() > 0) begin
      ret_item = stim.ret_expect.pop_front();
      count_returns++;
      last_progress = cycle;
      if (ret_data !== ret_item.ret) fail($sformatf("return word %h, expected %h", ret_data, ret_item.ret));
      latency = int'(cycle) - int'(ret_item.accepted) - 1;
      if (latency < 4) fail($sformatf("return word %h came %0d edges after its request", ret_data, latency));
      if (ret_item.timed) begin
        earliest = int'(ret_item.accepted) + 5;
        if (ret_previous_edge + 1 > earliest) earliest = ret_previous_edge + 1;
        if (!ret_item.same_word && int'(cycle) != earliest)
          fail($sformatf("return word %h came after edge n+%0d, expected n+%0d", ret_data, latency, earliest - int'(ret_item.accepted) - 1));
        if (ret_item.same_word && (latency > 6 || int'(cycle) < earliest))
          fail($sformatf("return word %h of a repeated context word came after edge n+%0d", ret_data, latency));
      end
      ret_previous_edge = int'(cycle);
    end else if (stim.ret_expect.size() > 0 && stim.ret_expect[0].timed && int'(cycle) > int'(stim.ret_expect[0].accepted) + 7) begin
      fail($sformatf("return word %h is late", stim.ret_expect[0].ret));
    end
    if (stim.ret_expect.size() > 8) fail($sformatf("%0d decode requests taken with no room for their returns", stim.ret_expect.size()));

    // encoded words
    if (out_valid && out_ready) begin
      count_out++;
      last_progress = cycle;
      if (stim.out_expect.size() == 0) begin
        fail($sformatf("unexpected word %h on out", out_data));
      end else begin
        out_item = stim.out_expect[0];
        if (out_item.any) begin
          if (out_last) begin
            void'(stim.out_expect.pop_front());
            drain_pending--;
          end
        end else begin
          void'(stim.out_expect.pop_front());
          if (out_keep !== out_item.keep || out_last !== out_item.last)
            fail($sformatf("out keep %h last %0d, expected keep %h last %0d", out_keep, out_last, out_item.keep, out_item.last));
          for (int b = 0; b < 8; b++) begin
            if (out_item.keep[b] && out_data[8*b +: 8] !== out_item.data[8*b +: 8])
              fail($sformatf("out word %h, expected %h (keep %h)", out_data, out_item.data, out_item.keep));
          end
          if (out_item.last) drain_pending--;
        end
      end
    end

    // error flag clears
    for (int k = 0; k < 4; k++) begin
      if (error_clear[k]) begin
        clear_edge[k] = cycle;
        if (!sweep) flag_allowed[k] = 0;
      end
    end
    error_clear_next = clear_request;
    if (clear_plan_edge != 0 && cycle + 1 == clear_plan_edge) begin
      error_clear_next = 4'b0001;
      clear_plan_edge = 0;
    end
    clear_request = '0;

    stream_edge();
    init_edge();
    ring_edge();
    if (cycle > last_progress + 20000) fail("watchdog: no transfer on any port for 20000 cycles");
  endtask

  // input stream, as the DMA and the top drive it: bursts of up to 8 words only while the room bit is set

  task automatic stream_edge();
    lane_input_t item;
    bit room_seen;
    if (in_valid && in_ready) begin
      count_in++;
      last_in_edge = cycle;
      last_progress = cycle;
      if (in_stray_next) begin
        if (flag_allowed[FLAG_STRAY] == 0) flag_from[FLAG_STRAY] = cycle + 2;
        flag_allowed[FLAG_STRAY] = 1;
        stim.flag_expected[FLAG_STRAY] = 1;
        if (flag_due[FLAG_STRAY] == 0 && !status[27]) flag_due[FLAG_STRAY] = cycle + 1;
        void'(stim.stray_queue.pop_front());
      end else begin
        item = stim.dma_queue.pop_front();
        dma_burst_left--;
        if (dma_allow > 0) dma_allow--;
        if (item.last) begin
          dma_burst_left = 0;
          dma_wait_room = 1'b1;
          dma_room_cleared = 1'b0;
          last_in_last_edge = cycle;
          if (dma_open > 0) dma_open--;
        end
      end
      in_valid_next = 1'b0;
    end
    if (dma_wait_room && !stream_room) dma_room_cleared = 1'b1;
    if (!in_valid_next) begin
      in_stray_next = 1'b0;
      in_data_next = {$urandom, $urandom};
      in_last_next = 1'($urandom);
      if (stim.stray_queue.size() > 0 && dma_burst_left == 0) begin
        in_valid_next = 1'b1;
        in_stray_next = 1'b1;
        in_data_next = stim.stray_queue[0].data;
        in_last_next = stim.stray_queue[0].last;
      end else if (stim.dma_queue.size() > 0) begin
        room_seen = chance(50) ? stream_room : prev_room;
        if (dma_wait_room) room_seen = dma_room_cleared && stream_room;
        if (dma_burst_left == 0 && room_seen) begin
          dma_burst_left = 8;
          dma_wait_room = 1'b0;
        end
        if (dma_burst_left > 0 && dma_allow != 0 && chance(100 - dma_gap_pct)) begin
          in_valid_next = 1'b1;
          in_data_next = stim.dma_queue[0].data;
          in_last_next = stim.dma_queue[0].last;
        end
      end
    end
  endtask

  // initialization engine: a pass begins at least six cycles after the last, for a lane that requests it then

  task automatic init_edge();
    logic [7:0] request;
    if (init_phase == 2) begin
      if (init_address == 255) begin
        init_phase = 0;
        init_last_edge = cycle;
        init_ready_edge = cycle + 6;
        init_valid_next = 1'b0;
      end else begin
        init_address++;
        init_addr_next = 8'(init_address);
        init_data_next = store_word(init_set, init_address);
      end
      last_progress = cycle;
      return;
    end
    init_addr_next = 8'($urandom);
    init_data_next = {$urandom, $urandom};
    if (init_phase == 1) begin
      if (!init_req) fail("init_req fell before its pass");
      if ({init_type, init_qp} != init_request) fail("init_type or init_qp changed while waiting for a pass");
      if (cycle >= init_wait_until && cycle >= init_ready_edge) begin
        init_starts_taken--;
        init_set = table_set(stim.table_words, int'(init_type), int'(init_qp));
        init_phase = 2;
        count_passes++;
        init_address = 0;
        init_valid_next = 1'b1;
        init_addr_next = 8'd0;
        init_data_next = store_word(init_set, 0);
      end
      return;
    end
    if (init_req && cycle >= init_ready_edge) begin
      init_request = {init_type, init_qp};
      if (stim.init_expect.size() == 0) begin
        fail($sformatf("init_req with initType %0d and QP %0d, no START from the table", init_type, init_qp));
      end else begin
        request = stim.init_expect.pop_front();
        if (request != {init_type, init_qp})
          fail($sformatf("init_req with initType %0d and QP %0d, expected %0d and %0d", init_type, init_qp, request[7:6], request[5:0]));
      end
      init_phase = 1;
      init_wait_until = cycle + $urandom_range(0, init_delay_max);
    end
  endtask

  // ring: the next lane takes the sets that this lane sends, and the previous lane sends sets to it

  task automatic ring_edge();
    logic [63:0] expected;
    if (ring_out_valid) begin
      if (rx_count < 0) begin
        if (!ring_out_head) fail("ring word with no head word before it");
        if (busy_history == 3'b111) fail("a set was begun while ring_out_busy was high");
        if (ring_out_data[63:8] != 56'd0) fail($sformatf("ring head word %h has bits set above the tag", ring_out_data));
        if (stim.ring_expect_tags.size() == 0) begin
          fail("a set was sent with no SAVE");
        end else begin
          if (ring_out_data[7:0] != stim.ring_expect_tags[0]) fail($sformatf("ring head tag %h, expected %h", ring_out_data[7:0], stim.ring_expect_tags[0]));
          void'(stim.ring_expect_tags.pop_front());
          rx_set = stim.ring_expect_sets.pop_front();
        end
        rx_count = 0;
        count_sets_out++;
        if (!stim.loopback) rx_busy_at = cycle + $urandom_range(1, 4);
      end else begin
        if (ring_out_head) fail("a head word inside a set");
        expected = store_word(rx_set, rx_count);
        if (ring_out_data !== expected) fail($sformatf("ring word %0d is %h, expected %h", rx_count, ring_out_data, expected));
        rx_count++;
        if (rx_count == 256) begin
          rx_count = -1;
          rx_release_at = cycle + $urandom_range(1, ring_hold_max);
        end
      end
      last_progress = cycle;
    end else if (rx_count >= 0) begin
      fail($sformatf("ring set broken off after %0d words", rx_count));
      rx_count = -1;
    end
    if (rx_busy_at != 0 && cycle >= rx_busy_at) begin
      rx_busy = 1'b1;
      rx_busy_at = 0;
    end
    if (rx_busy && rx_count < 0 && rx_release_at != 0 && cycle >= rx_release_at && !ring_hold) begin
      rx_busy = 1'b0;
      rx_release_at = 0;
    end
    busy_history = {busy_history[1:0], ring_out_busy};

    // loopback through two register stages each way
    if (stim.loopback) begin
      ring_in_valid_next = loop_stage[1][65];
      ring_in_head_next = loop_stage[1][64];
      ring_in_data_next = loop_stage[1][63:0];
      if (loop_stage[1][65] && loop_stage[1][64]) begin
        busy_due = cycle + 4;
        loop_count = 0;
        slot_due_tag = loop_stage[1][7:0];
      end else if (loop_stage[1][65] && loop_count >= 0) begin
        loop_count++;
        if (loop_count == 256) begin
          slot_due = cycle + 5;
          loop_count = -1;
        end
      end
      loop_stage[1] = loop_stage[0];
      loop_stage[0] = {ring_out_valid, ring_out_head, ring_out_data};
      ring_out_busy_next = loop_busy[1];
      loop_busy = {loop_busy[0], ring_in_busy};
      return;
    end
    ring_out_busy_next = rx_busy;

    // previous lane, which sees ring_in_busy through its own port register
    tx_view = {tx_view[0], ring_in_busy};
    if (tx_count >= 0) begin
      if (tx_count == 256) begin
        tx_count = -1;
        ring_in_valid_next = 1'b0;
        ring_in_head_next = 1'b0;
        slot_due = cycle + 5;
        slot_due_tag = tx_tag;
      end else begin
        ring_in_valid_next = 1'b1;
        ring_in_head_next = 1'b0;
        ring_in_data_next = store_word(tx_set, tx_count);
        tx_count++;
      end
      last_progress = cycle;
    end else if (stim.ring_send_tags.size() > 0 && tx_view == 2'b00 && !sender_hold) begin
      tx_tag = stim.ring_send_tags.pop_front();
      tx_set = stim.ring_send_sets.pop_front();
      ring_in_valid_next = 1'b1;
      ring_in_head_next = 1'b1;
      ring_in_data_next = {56'd0, tx_tag};
      tx_count = 0;
      count_sets_in++;
      busy_due = cycle + 4;
    end else begin
      ring_in_valid_next = 1'b0;
      ring_in_head_next = 1'($urandom);
      ring_in_data_next = {$urandom, $urandom};
    end
  endtask

  // sequencer helpers, run at falling edges

  task automatic cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_quiet(int limit = 400000);
    int n;
    n = 0;
    while (stim.bin_queue.size() > 0 || stim.ret_expect.size() > 0 || stim.out_expect.size() > 0 || stim.dma_queue.size() > 0
           || dma_burst_left > 0 || stim.stray_queue.size() > 0 || stim.ring_expect_tags.size() > 0 || rx_count >= 0
           || tx_count >= 0 || init_phase != 0 || status[2:0] != 3'd0 || bin_valid || in_valid) begin
      @(negedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("watchdog: the lane did not go quiet (%0d words, %0d returns, %0d out words, %0d input words left, state %0d)",
                       stim.bin_queue.size(), stim.ret_expect.size(), stim.out_expect.size(), stim.dma_queue.size(), status[2:0]));
        return;
      end
    end
    cycles(12);
    if (sbuf_level != 9'd0) fail($sformatf("sbuf_level is %0d with the lane idle and drained", sbuf_level));
    if (stream_room) fail("stream_room is high with the lane idle");
    for (int k = 0; k < 4; k++) begin
      if (!(sweep && k == FLAG_BAD) && status[24+k] != (stim.flag_expected[k] != 0))
        fail($sformatf("error flag %0d is %0d at rest, expected %0d", k, status[24+k], stim.flag_expected[k] != 0));
    end
  endtask

  task automatic clear_flags(logic [3:0] mask);
    clear_request = mask;
    for (int k = 0; k < 4; k++) if (mask[k]) stim.flag_expected[k] = 0;
    cycles(4);
    for (int k = 0; k < 4; k++) if (mask[k] && status[24+k]) fail($sformatf("error flag %0d still set after its clear", k));
  endtask

  task automatic reset_lane(int edges);
    @(negedge clk_core);
    rst_n = 1'b0;
    count_resets++;
    cycles(edges);
    rst_n = 1'b1;
    for (int k = 0; k < 4; k++) stim.flag_expected[k] = 0;
  endtask

  task automatic default_knobs();
    bin_gap_pct = 20;
    ret_ready_pct = 80;
    out_ready_pct = 80;
    dma_gap_pct = 20;
    out_hold = 1'b0;
    ret_hold = 1'b0;
    init_delay_max = 40;
    ring_hold_max = 60;
    ring_hold = 1'b0;
    sender_hold = 1'b0;
    stim.fill_pct = 50;
    stim.mix_bad = 0;
    stim.model_rule_phase = 1'b0;
    stim.model_timed_phase = 1'b0;
    clear_offset = 0;
    dma_allow = -1;
    out_pulse = 0;
  endtask

  // runs

  task automatic run_encode();
    int first;
    int delay;
    bit outcome [16];

    for (int s = 0; s < 8; s++) begin
      stim.random_mix();
      stim.mix_bad = s >= 4 ? 3 : 0;
      stim.encode_substream(1'b0, $urandom_range(0, 2), stim.random_qp(), 0, $urandom_range(50, 500));
      if (s == 5) begin
        stim.send(stim.bad_word());
        stim.send(stim.bad_word());
      end
    end
    wait_quiet();
    clear_flags(4'b0001);

    // bin_ready stays high between commands, however the words are spaced, and dropped words take no time
    out_ready_pct = 100;
    stim.model_rule_phase = 1'b1;
    for (int s = 0; s < 3; s++) begin
      stim.random_mix();
      stim.mix_bad = 2;
      bin_gap_pct = s * 30;
      stim.encode_substream(1'b0, s, stim.random_qp(), 0, 400);
    end
    wait_quiet();
    clear_flags(4'b0001);
    default_knobs();

    // a clear that meets a new bad command: the delay to the flag first, then clears around it
    sweep = 1'b1;
    delay = 0;
    for (int offset = 0; offset == 0 || (offset <= delay + 2 && offset < 16); offset++) begin
      stim.random_mix();
      clear_offset = offset;
      first = stim.bin_queue.size();
      stim.send(word_start(1'b0, 1'b0, 1, 30, 0));
      stim.encode_words(20);
      stim.send(word_dctx(5));
      stim.bin_queue[$].armed = 1'b1;
      stim.encode_words(20);
      stim.encode_close(first);
      wait_quiet();
      outcome[offset] = status[24];
      if (offset == 0) begin
        if (!status[24] || flag_rise_edge == 0) fail("a bad command did not set its flag");
        delay = int'(flag_rise_edge - bad_edge);
        if (bad_ready_edge == 0 || flag_rise_edge != bad_ready_edge + 1)
          fail($sformatf("the bad-command flag showed %0d edges after the word and %0d after bin_ready rose", delay, flag_rise_edge - bad_ready_edge));
      end
      clear_flags(4'b0001);
    end
    sweep = 1'b0;
    clear_offset = 0;
    $display("bad-command flag %0d edges after the word; flag kept by clears at edges 1 to %0d: %p", delay, delay + 2, outcome);
    for (int offset = 1; offset <= delay + 2 && offset < 16; offset++) begin
      if (offset < delay && !outcome[offset]) fail($sformatf("a clear %0d edges after a bad command, no later than the set, removed the flag", offset));
      if (offset >= delay && outcome[offset]) fail($sformatf("a clear %0d edges after a bad command, after the set, left the flag set", offset));
    end
  endtask

  task automatic run_decode();
    for (int s = 0; s < 8; s++) begin
      stim.random_mix();
      stim.mix_bad = s >= 5 ? 3 : 0;
      stim.decode_substream(1'b0, $urandom_range(0, 2), stim.random_qp(), 0, $urandom_range(50, 400), -1, 0, s == 3 ? 30 : -1);
    end
    wait_quiet();
    clear_flags(4'b0001);

    // a stray word while idle
    stim.stray_queue.push_back({64'h0123_4567_89AB_CDEF, 1'b1, 1'b1});
    wait_quiet();
    clear_flags(4'b1000);

    // input that arrives only after the initialization pass
    dma_allow = 0;
    stim.random_mix();
    stim.decode_substream(1'b0, 1, 35, 0, 200);
    while (init_phase != 2) @(negedge clk_core);
    while (init_phase == 2) @(negedge clk_core);
    cycles($urandom_range(5, 60));
    dma_allow = -1;
    wait_quiet();

    // returns held back
    ret_hold = 1'b1;
    stim.random_mix();
    stim.decode_substream(1'b0, 2, 22, 0, 60);
    cycles(400);
    ret_hold = 1'b0;
    wait_quiet();

    // return latency with the input buffered and ret_ready high
    ret_ready_pct = 100;
    stim.model_timed_phase = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stim.random_mix();
      bin_gap_pct = s == 0 ? 0 : 30;
      stim.mix_repeat = s * 20;
      stim.decode_substream(1'b0, s % 3, stim.random_qp(), 0, 150);
      wait_quiet();
    end
    default_knobs();
  endtask


  task automatic run_hazards();
    int sequence_in [$];
    int first;
    for (int pass = 0; pass < 2; pass++) begin
      stim.random_mix();
      stim.hazard_contexts(sequence_in);
      first = stim.bin_queue.size();
      stim.send(word_start(1'b0, 1'b0, pass, 25 + pass, 0));
      foreach (sequence_in[i]) begin
        if (sequence_in[i] < 0) stim.send(word_bin(1'b0, 0, 1'b0, 2, 4'($urandom)));
        else stim.send(word_bin(1'b1, sequence_in[i], 1'($urandom), chance(30) ? $urandom_range(1, 4) : 0, 4'($urandom)));
      end
      stim.encode_close(first);
      wait_quiet();
      ret_ready_pct = 100;
      bin_gap_pct = pass == 0 ? 0 : 25;
      stim.model_timed_phase = 1'b1;
      stim.decode_list(pass + 1, 40 - pass, sequence_in);
      wait_quiet();
      default_knobs();
    end
  endtask


  task automatic run_dropped();
    int first;
    int a;
    int b;
    int sequence_in [$];

    // dropped DCTX words between BIN words while encoding: two on one context word cost bin_ready one cycle
    // and three cost two, a pair on two words or split by a BIN (-1) costs nothing, and an unknown opcode
    // between them (-2) is passed over
    out_ready_pct = 100;
    stim.model_rule_phase = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stim.random_mix();
      bin_gap_pct = s < 2 ? 0 : 30;
      first = stim.bin_queue.size();
      stim.send(word_start(1'b0, 1'b0, s % 3, stim.random_qp(), 0));
      for (int k = 0; k < 30; k++) begin
        stim.encode_words($urandom_range(1, 5));
        a = $urandom_range(0, 511);
        case (k % 6)
          0: sequence_in = {a, a};
          1: sequence_in = {a, a ^ 1};
          2: sequence_in = {a, a, a};
          3: sequence_in = {a, (a + 2) % 512};
          4: sequence_in = {a, -1, a};
          default: sequence_in = {a, -2, a};
        endcase
        foreach (sequence_in[i]) begin
          case (sequence_in[i])
            -1: stim.send(word_bin(1'b0, 0, 1'b0, 1, 4'($urandom)));
            -2: stim.send({4'h0, 60'({$urandom, $urandom})});
            default: stim.send(word_dctx(sequence_in[i]));
          endcase
        end
      end
      stim.encode_close(first);
      wait_quiet();
      clear_flags(4'b0001);
    end
    default_knobs();

    // words dropped inside runs of DCTX on one context word while decoding, with the returns timed.
    // -1 is a bypass pair, -2 and -3 are dropped requests, -4 and -5 dropped words that are not requests
    ret_ready_pct = 100;
    stim.model_timed_phase = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stim.random_mix();
      bin_gap_pct = s < 3 ? 0 : 30;
      sequence_in.delete();
      for (int k = 0; k < 24; k++) begin
        a = 2 * $urandom_range(0, 255);
        b = (a + 2 * $urandom_range(1, 255)) % 512;
        case (k % 8)
          0: sequence_in = {sequence_in, a, a, a, -2, a, a, a, a};
          1: sequence_in = {sequence_in, a, a, -3, a + 1, a, a, a};
          2: sequence_in = {sequence_in, a, -2, a, a, a, -1};
          3: sequence_in = {sequence_in, a, a, a, -4, a, a, a, a};
          4: sequence_in = {sequence_in, a, a, -5, a, a, b};
          5: sequence_in = {sequence_in, a, -2, -3, a, -1, a};
          6: sequence_in = {sequence_in, a, a, a, a, a, -1, b, b};
          default: sequence_in = {sequence_in, b, a, -4, a + 1, -2, a, a, a};
        endcase
      end
      stim.decode_list(s % 3, stim.random_qp(), sequence_in);
      wait_quiet();
      clear_flags(4'b0001);
    end
    default_knobs();
  endtask

  task automatic run_ring();
    int first;

    // SAVE held by a full slot at the next lane
    ring_hold = 1'b1;
    rx_busy = 1'b1;
    stim.random_mix();
    stim.encode_substream(1'b0, 1, 33, 0, 200, 40, 8'h09);
    cycles(1500);
    if (stim.ring_expect_tags.size() != 1) fail("the SAVE did not wait for the next lane's slot");
    if (bin_ready) fail("bin_ready is high while a SAVE waits");
    if (status[2:0] != 3'(STATE_SAVING)) fail($sformatf("state %0d while a SAVE waits", status[2:0]));
    ring_hold = 1'b0;
    rx_busy = 1'b0;
    wait_quiet();

    // a wrong set, then the right one, restored while decoding and sent on at once
    stim.queue_set(8'h05, random_set());
    stim.queue_set(8'h07, random_set());
    sender_hold = 1'b1;
    dma_allow = 0;
    stim.random_mix();
    stim.decode_substream(1'b1, 0, 0, 8'h07, 150, 0, 8'h11);
    cycles(300);
    if (status[2:0] != 3'(STATE_LOADING)) fail($sformatf("a START from an empty slot shows state %0d", status[2:0]));
    sender_hold = 1'b0;
    while (status[2:0] != 3'(STATE_SAVING)) @(negedge clk_core);
    cycles($urandom_range(0, 40));
    dma_allow = -1;
    wait_quiet();
    clear_flags(4'b0010);

    // a START from the table leaves a full slot alone
    stim.queue_set(8'h33, random_set());
    cycles(300);
    if (!(status[3] && status[23:16] == 8'h33)) fail("the slot does not show the set with tag 33");
    stim.random_mix();
    stim.encode_substream(1'b0, 2, 51, 0, 120, 60, 8'h34);
    wait_quiet();
    if (!(status[3] && status[23:16] == 8'h33)) fail("a START from the table changed the slot");
    stim.random_mix();
    first = stim.bin_queue.size();
    stim.send(word_start(1'b0, 1'b1, 0, 0, 8'h33));
    stim.send(word_save(8'h35));
    stim.encode_words(200);
    stim.encode_close(first);
    wait_quiet();

    // the next lane takes each set soon after it arrives
    ring_hold_max = 3;
    for (int s = 0; s < 2; s++) begin
      stim.random_mix();
      stim.encode_substream(1'b0, s, 20 + s, 0, 80, 10, 8'h40 + s);
    end
    wait_quiet();
    ring_hold_max = 60;

    // loopback: each substream restores the set that the one before it saved
    stim.loopback = 1'b1;
    stim.random_mix();
    stim.encode_substream(1'b0, 0, 45, 0, 150, 30, 8'h51);
    stim.random_mix();
    stim.decode_substream(1'b1, 0, 0, 8'h51, 150, 25, 8'h52);
    stim.random_mix();
    stim.encode_substream(1'b1, 0, 0, 8'h52, 150, 20, 8'h53);
    stim.random_mix();
    stim.decode_substream(1'b1, 0, 0, 8'h53, 100);
    wait_quiet();
    stim.loopback = 1'b0;
  endtask

  task automatic run_full();
    int first;
    int level_peak;
    int held;
    int index;

    // encoding into a held output until the buffer is full, then one word out every 24 cycles, so that
    // the last word of the substream waits for a staging slot at some lengths
    for (int round = 0; round < 4; round++) begin
      out_hold = 1'b1;
      stim.random_mix();
      stim.mix_mps = 20;
      first = stim.bin_queue.size();
      stim.send(word_start(1'b0, 1'b0, round % 3, 20 + round, 0));
      for (int k = 0; k < 3800 + 23 * round; k++) begin
        index = stim.pick_context();
        stim.send(word_bin(1'b1, index, stim.pick_value(stim.model_coder.contexts[index]), 4, 4'($urandom)));
      end
      stim.encode_close(first);
      while (!sbuf_full && !stim.failed) begin
        @(negedge clk_core);
        if (stim.bin_queue.size() == 0) fail("the buffer did not fill");
      end

      // the staging register and the packer take what the pipeline still holds, then the channel stops
      held = 0;
      for (int n = 0; n < 2000 && held < 200; n++) begin
        @(negedge clk_core);
        if (!sbuf_full) fail("sbuf_full fell with the output held");
        if (bin_ready) held = 0;
        else held++;
        if (held > 10 && !stall_full) fail("stall_full is low with the buffer full and the bin channel held");
      end
      if (held < 200) fail("bin_ready stayed high with the buffer full");
      out_hold = 1'b0;
      out_pulse = 24;
      wait_quiet();
      out_pulse = 0;
    end

    // END with the output held, then a START that waits for the drain
    out_hold = 1'b1;
    stim.random_mix();
    stim.encode_substream(1'b0, 1, 30, 0, 300);
    stim.random_mix();
    stim.encode_substream(1'b0, 2, 31, 0, 100);
    cycles(2000);
    if (status[2:0] != 3'(STATE_DRAINING)) fail($sformatf("state %0d with an ended substream held in the buffer", status[2:0]));
    out_hold = 1'b0;
    cycles(200);
    out_hold = 1'b1;
    stim.random_mix();
    stim.encode_substream(1'b0, 0, 29, 0, 200);
    stim.random_mix();
    stim.decode_substream(1'b0, 1, 28, 0, 100);
    cycles(1500);
    out_hold = 1'b0;
    wait_quiet();

    // a decoding lane whose requests wait until its buffer has filled to the room limit
    stim.random_mix();
    stim.mix_dctx = 0;
    stim.mix_pair = 100;
    stim.mix_term = 0;
    stim.decode_substream(1'b0, 0, 10, 0, 8000, -1, 0, -1, WAIT_RELEASE, 1);
    level_peak = 0;
    for (int n = 0; n < 6000 && level_peak < 226; n++) begin
      @(negedge clk_core);
      if (int'(sbuf_level) > level_peak) level_peak = int'(sbuf_level);
    end
    if (level_peak < 226) fail($sformatf("the decoding buffer reached %0d words only", level_peak));
    cycles(50);
    if (stream_room) fail("stream_room is high with the buffer at the room limit");
    release_count = 1;
    wait_quiet();
    release_count = 0;

    // END while the input is still arriving: the rest is discarded through in_last
    stim.random_mix();
    stim.mix_mps = 10;
    stim.mix_dctx = 90;
    dma_allow = 2;
    stim.decode_substream(1'b0, 2, 44, 0, 1500, -1, 0, 3);
    while (stim.bin_queue.size() > 0) @(negedge clk_core);
    cycles(40);
    if (!status[13]) fail("status bit 13 is low while the lane discards its input");
    if (!stream_room) fail("stream_room is low while the lane discards its input");
    dma_allow = -1;
    stim.random_mix();
    stim.encode_substream(1'b0, 1, 45, 0, 60);
    wait_quiet();

    // the same with a decoding START behind the END, which waits for in_last
    stim.random_mix();
    stim.mix_mps = 10;
    stim.mix_dctx = 90;
    dma_allow = 1;
    stim.decode_substream(1'b0, 2, 46, 0, 1500, -1, 0, 2);
    first = stim.bin_queue.size();
    stim.random_mix();
    stim.decode_substream(1'b0, 0, 47, 0, 100);
    first = stim.bin_queue.size() - first - 1;
    while (stim.bin_queue.size() > first) @(negedge clk_core);
    cycles(100);
    if (status[2:0] == 3'(STATE_LOADING) || init_req) fail("a START began before the discarded input had ended");
    dma_allow = -1;
    wait_quiet();
  endtask

  task automatic run_reset();
    int first;
    // 0 idle, 1 encoding with the output held, 2 decoding with returns held, 3 loading, 4 saving,
    // 5 slot filling, 6 draining, 7 restoring
    for (int where = 0; where < 8; where++) begin
      stim.random_mix();
      case (where)
        1: begin
          out_hold = 1'b1;
          stim.encode_substream(1'b0, 0, 30, 0, 800);
          while (!(out_valid && sbuf_level > 9'd4)) @(negedge clk_core);
        end
        2: begin
          ret_hold = 1'b1;
          stim.decode_substream(1'b0, 1, 30, 0, 300);
          while (!ret_valid) @(negedge clk_core);
          cycles($urandom_range(0, 20));
        end
        3: begin
          init_delay_max = 0;
          stim.encode_substream(1'b0, 2, 30, 0, 100);
          while (!(init_valid && init_addr > 8'd100)) @(negedge clk_core);
        end
        4: begin
          stim.encode_substream(1'b0, 0, 30, 0, 100, 10, 8'h61);
          while (!(ring_out_valid && rx_count > 80)) @(negedge clk_core);
        end
        5: begin
          stim.queue_set(8'h62, random_set(), 1'b0);
          while (!(tx_count > 120)) @(negedge clk_core);
        end
        6: begin
          out_hold = 1'b1;
          stim.encode_substream(1'b0, 0, 30, 0, 300);
          while (status[2:0] != 3'(STATE_DRAINING)) @(negedge clk_core);
          cycles($urandom_range(0, 5));
        end
        7: begin
          stim.queue_set(8'h63, random_set());
          first = stim.bin_queue.size();
          stim.send(word_start(1'b0, 1'b1, 0, 0, 8'h63));
          stim.encode_words(50);
          stim.encode_close(first);
          while (!(stim.ring_send_tags.size() == 0 && tx_count < 0 && !bin_valid)) @(negedge clk_core);
          cycles($urandom_range(20, 200));
        end
        default: cycles(20);
      endcase
      reset_lane(1 + where % 3);
      default_knobs();

      // first accesses right after the reset
      bin_gap_pct = 0;
      stim.stray_queue.push_back({{$urandom, $urandom}, 1'b0, 1'b1});
      stim.random_mix();
      if (where % 2 == 0) stim.encode_substream(1'b0, where % 3, 20 + where, 0, 60);
      else stim.decode_substream(1'b0, where % 3, 20 + where, 0, 60);
      wait_quiet();
      clear_flags(4'b1000);
      default_knobs();
    end
  endtask

  task automatic run_outstanding();
    int first;
    out_ready_pct = 100;

    // runs longer than one piece, which hold the pipeline while they drain
    for (int resolve = 4; resolve <= 64; resolve *= 4) begin
      first = stim.bin_queue.size();
      stim.send(word_start(1'b0, 1'b0, 0, 30, 0));
      stim.outstanding_words(400, resolve);
      stim.encode_close(first);
    end
    wait_quiet();

    // a run of 65,534 bits, which the count holds, ended by the first bin of a word
    first = stim.bin_queue.size();
    stim.send(word_start(1'b0, 1'b0, 0, 30, 0));
    stim.defer_bits(65534);
    stim.run_end(0);
    stim.encode_close(first);
    wait_quiet();

    // 65,538 bits, so that three are lost, ended by the fourth bin of a word
    first = stim.bin_queue.size();
    stim.send(word_start(1'b0, 1'b0, 1, 30, 0));
    stim.defer_bits(65535);
    stim.run_end(3);
    stim.encode_close(first);
    wait_quiet();
    clear_flags(4'b0100);

    // a run that overflows the count in earlier words, ended by the second bin of a word
    first = stim.bin_queue.size();
    stim.send(word_start(1'b0, 1'b0, 2, 30, 0));
    stim.defer_bits(65600);
    stim.run_end(1);
    stim.encode_close(first);
    wait_quiet();
    clear_flags(4'b0100);
    stim.random_mix();
    stim.encode_substream(1'b0, 2, 30, 0, 100);
    wait_quiet();
  endtask

  task automatic run_init();
    int first;
    int indexes [$];
    int qps [8] = '{-128, -10, 0, 16, 37, 63, 64, 127};

    // a disabled lane holds its START
    lane_enable = 1'b0;
    stim.random_mix();
    stim.encode_substream(1'b0, 1, 22, 0, 50);
    cycles(300);
    if (init_req || status[2:0] != 3'(STATE_IDLE)) fail("a disabled lane began a substream");
    if (bin_ready) fail("bin_ready is high while a START waits for the lane enable");
    lane_enable = 1'b1;
    cycles(50);
    lane_enable = 1'b0;
    wait_quiet();
    lane_enable = 1'b1;

    // every context of three initializations, in both directions
    init_delay_max = 600;
    for (int r = 0; r < 3; r++) begin
      stim.random_mix();
      if (r == 1) begin
        indexes.delete();
        for (int i = 0; i < CONTEXTS; i++) indexes.push_back(i);
        stim.decode_list(r, qps[$urandom_range(0, 7)], indexes);
      end else begin
        first = stim.bin_queue.size();
        stim.send(word_start(1'b0, 1'b0, r, qps[$urandom_range(0, 7)], 0));
        stim.all_contexts(2, 1'b0);
        stim.encode_close(first);
      end
    end
    wait_quiet();

    // a START with initType 3 is dropped
    stim.send(word_start(1'b0, 1'b0, 3, 20, 0));
    wait_quiet();
    clear_flags(4'b0001);
    init_delay_max = 40;
    for (int r = 0; r < 8; r++) begin
      stim.random_mix();
      stim.encode_substream(1'b0, r % 3, qps[r], 0, 40);
    end
    wait_quiet();
  endtask

  task automatic run_workload();
    longint start;
    longint bin_total;
    out_ready_pct = 100;
    bin_gap_pct = 0;
    stim.fill_pct = 0;
    stim.loopback = 1'b1;
    start = cycle;
    bin_total = 0;
    for (int s = 0; s < 4; s++) begin
      stim.random_mix();
      stim.mix_term = 0;
      stim.encode_substream(s > 0, 0, 32, 8'h70 + s - 1, 1200, s < 3 ? 200 : -1, 8'h70 + s);
    end
    foreach (stim.bin_queue[i]) bin_total += longint'(word_bins(stim.bin_queue[i].word));
    wait_quiet();
    $display("workload: %0d bins in %0d cycles, %.3f bins a cycle", bin_total, cycle - start, real'(bin_total) / real'(cycle - start));
    stim.loopback = 1'b0;
  endtask

  // main

  initial begin
    stim = new();
    cycle = 0;
    count_words = 0;
    count_returns = 0;
    count_out = 0;
    count_in = 0;
    count_sets_out = 0;
    count_sets_in = 0;
    count_passes = 0;
    count_resets = 0;
    in_ready_low = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'($urandom);
    lane_id = 3'($urandom_range(0, 4));
    lane_enable = 1'b1;
    bin_valid = 1'b0;
    bin_data = '0;
    ret_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
    ring_in_data = '0;
    ring_out_busy = 1'b0;
    init_valid = 1'b0;
    init_addr = '0;
    init_data = '0;
    out_ready = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    error_clear = '0;
    clear_request = '0;
    sweep = 1'b0;
    clear_plan_edge = 0;
    bad_edge = 0;
    bad_ready_edge = 0;
    flag_rise_edge = 0;
    release_count = 0;
    enable_checks = 1'b0;
    reset_prev = 1'b0;
    since_release = 0;
    prev_level = 0;
    prev_status = '0;
    prev_busy = 1'b0;
    prev_room = 1'b0;
    full_history = '0;
    last_in_edge = 0;
    last_progress = 0;
    last_in_last_edge = -10;
    init_ready_edge = 0;
    init_last_edge = 0;
    busy_history = '0;
    tx_view = '0;
    prev_init_req = 1'b0;
    stim.loopback = 1'b0;
    init_addr_next = '0;
    init_data_next = '0;
    ring_in_data_next = '0;
    bin_data_next = '0;
    bin_valid_next = 1'b0;
    in_data_next = '0;
    in_valid_next = 1'b0;
    in_last_next = 1'b0;
    in_stray_next = 1'b0;
    partners_reset();
    default_knobs();
    for (int i = 0; i < CONTEXTS; i++) stim.table_words[i] = 30'($urandom);

    if (!$value$plusargs("test=%s", test_name)) test_name = "encode";
    cycles(3);
    reset_lane(4);

    case (test_name)
      "encode": run_encode();
      "decode": run_decode();
      "hazards": run_hazards();
      "dropped": run_dropped();
      "ring": run_ring();
      "full": run_full();
      "reset": run_reset();
      "outstanding": run_outstanding();
      "init": run_init();
      "workload": run_workload();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("%s: %0d cycles, %0d bin words, %0d returns, %0d words out, %0d words in, %0d sets out, %0d sets in, %0d passes, %0d resets",
             test_name, cycle, count_words, count_returns, count_out, count_in, count_sets_out, count_sets_in, count_passes, count_resets);
    if (!stim.failed) $display("BENCH PASS");
    $finish;
  end

  // the watchdog bounds every run in simulated time
  initial begin
    #(3_000_000);
    fail("watchdog: the run did not finish in 3 ms of simulated time");
  end

endmodule
