`timescale 1ns / 1ps

module livenza_cabac_tb;
  import cabac_ref_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h010;
  localparam logic [11:0] REG_TABLE_DATA = 12'h014;
  localparam logic [11:0] REG_STALL_COUNT = 12'h020;
  localparam logic [11:0] REG_LANE_STATUS = 12'h040;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // clocks

  real period_ns;
  logic clk_core;
  logic clk_fabric;
  longint cycle;
  longint fabric_cycle;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // the fabric clock starts at an offset with no common factor with the core period
  initial begin
    clk_fabric = 1'b0;
    #0.3183;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;
  initial fabric_cycle = 0;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // ports

  logic rst_core_n;
  logic [63:0] bin_data [LANES];
  logic bin_valid [LANES];
  wire bin_ready [LANES];
  wire [15:0] ret_data [LANES];
  wire ret_valid [LANES];
  logic ret_ready [LANES];
  logic [63:0] s_axis_tdata;
  logic [2:0] s_axis_tdest;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire [LANES-1:0] s_axis_room;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire [2:0] m_axis_tid;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic test_mode;
  logic scan_en;
  logic [4*LANES+1:0] scan_in;
  wire [4*LANES+1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  livenza_cabac dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .bin0_data(bin_data[0]),
    .bin0_valid(bin_valid[0]),
    .bin0_ready(bin_ready[0]),
    .bin1_data(bin_data[1]),
    .bin1_valid(bin_valid[1]),
    .bin1_ready(bin_ready[1]),
    .bin2_data(bin_data[2]),
    .bin2_valid(bin_valid[2]),
    .bin2_ready(bin_ready[2]),
    .bin3_data(bin_data[3]),
    .bin3_valid(bin_valid[3]),
    .bin3_ready(bin_ready[3]),
    .ret0_data(ret_data[0]),
    .ret0_valid(ret_valid[0]),
    .ret0_ready(ret_ready[0]),
    .ret1_data(ret_data[1]),
    .ret1_valid(ret_valid[1]),
    .ret1_ready(ret_ready[1]),
    .ret2_data(ret_data[2]),
    .ret2_valid(ret_valid[2]),
    .ret2_ready(ret_ready[2]),
    .ret3_data(ret_data[3]),
    .ret3_valid(ret_valid[3]),
    .ret3_ready(ret_ready[3]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_room(s_axis_room),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure

  bit failed = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    if (failed || (bench != null && bench.failed)) return;
    $display("BENCH FAIL: %s (time %0t, core cycle %0d)", message, $time, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  final if (failed || bench.failed) dump_state();

  // bench state

  cabac_stimulus bench;

  typedef struct packed {
    logic [15:0] ret;
    logic [63:0] word;
    logic [63:0] accept_cycle;
    logic timed;
    logic first_request;
  } ret_item_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0] dest;
  } stray_item_t;


  ret_item_t ret_queue [LANES][$];
  stray_item_t stray_queue [$];

  // knobs set by the runs
  int bin_gap_pct [LANES];
  bit bin_pause [LANES];
  int ret_ready_pct [LANES];
  int m_ready_pct;
  bit m_hold;
  int s_gap_pct;
  int burst_words;
  bit burst_random;
  int gate_release [LANES];
  int dma_gate_release [LANES];
  bit timing_mode [LANES];
  bit steady_check [LANES];
  bit require_tready;
  bit dropped_hold_check;

  // bookkeeping
  longint progress;
  bit core_in_reset;
  int accepted_items [LANES];
  longint accepted_bins [LANES];
  longint first_start_cycle [LANES];
  longint last_start_cycle [LANES];
  longint last_end_cycle [LANES];
  int substreams_received [LANES];
  int tlasts_delivered [LANES];
  longint tlast_cycle [LANES];
  int open_decodes [LANES];
  int room_block_words [LANES];
  longint words_sent [LANES];
  bit drain_pending [LANES];
  int drain_limit [LANES];
  int delivered_words [LANES];
  int delivered_substream [LANES];
  bit delivered_last [LANES];
  int history_words [LANES][32];
  int history_substream [LANES][32];
  bit history_last [LANES][32];
  longint held_cycles [LANES];
  longint steady_cycles [LANES];
  longint steady_gaps [LANES];
  int saves_behind_full [LANES];
  longint latency_checked [LANES];
  longint latency_waits [LANES];
  longint returns_received [LANES];
  longint window_start_cycle [LANES];
  longint window_bins [LANES];
  bit checks_on;
  int reset_edges;
  int release_edges;
  bit room_low_run [LANES];
  int room_low_count [LANES];
  int dma_lane;
  int dma_left;
  bit dma_burst;
  bit dma_sending_stray;
  int dma_next_lane;
  bit after_last [LANES];
  bit room_was_clear [LANES];

  // DMA holds before a tlast word inside a burst, one entry for each tlast of the lane
  typedef struct packed {
    int edges;
    bit interleave;
  } last_hold_t;

  last_hold_t last_hold_plan [LANES][$];
  bit dma_interleave_only [LANES];
  bit dma_holding;
  int dma_hold_lane;
  int dma_hold_left;
  longint dma_hold_until;
  bit dma_hold_interleave;
  int last_hold_edges [LANES];
  int holds_done;
  longint hold_other_words;

  // s_axis_room after s_axis_tlast
  longint room_start_edges [LANES][$];
  bit room_watch [LANES];
  bit room_cleared [LANES];
  longint room_last_edge [LANES];
  int room_ends [LANES];
  longint room_end_edge [LANES];
  int room_tlasts [LANES];
  int early_tlasts;
  int room_rises_checked;



  // bin channel drivers

  function automatic bit gate_open(int l, bin_item_t item);
    case (item.gate)
      GATE_INPUT: return tlasts_delivered[l] >= int'(item.substream) && cycle - tlast_cycle[l] >= 32;
      GATE_MANUAL: return int'(item.gate_id) <= gate_release[l];
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit input_covered(int l, bin_item_t item);
    int slot;
    if (cycle < 40) return 1'b0;
    slot = int'((cycle - 20) % 32);
    if (history_substream[l][slot] != int'(item.substream)) return 1'b0;
    if (history_last[l][slot]) return 1'b1;
    return longint'(history_words[l][slot]) * 64 >= longint'(item.need_bits) + 320;
  endfunction

  function automatic void on_accept(int l, bin_item_t item);
    ret_item_t r;
    accepted_items[l]++;
    progress++;
    if (item.drain_check) begin
      drain_pending[l] = 1'b1;
      drain_limit[l] = int'(item.drain_words);
      if (tlasts_delivered[l] < int'(item.drain_decode))
        fail($sformatf("lane %0d took the second word after START before the previous substream's s_axis_tlast arrived", l));
    end
    if (item.dropped) return;
    accepted_bins[l] += longint'(item.bin_count);
    if (accepted_items[l] == 3) window_start_cycle[l] = cycle;
    if (accepted_items[l] >= 3) window_bins[l] += longint'(item.bin_count);
    if (item.word[63:60] == OP_START) begin
      if (first_start_cycle[l] < 0) first_start_cycle[l] = cycle;
      last_start_cycle[l] = cycle;
      if (item.opens_input) begin
        open_decodes[l]++;
        room_start_edges[l].push_back(cycle);
        room_block_words[l] = int'(item.drain_words);
      end
    end
    if (item.word[63:60] == OP_END) last_end_cycle[l] = cycle;
    if (verbose && (item.word[63:60] == OP_START || item.word[63:60] == OP_END || item.word[63:60] == OP_SAVE))
      $display("%0d: lane %0d took %h", cycle, l, item.word);
    if (item.has_ret) begin
      r.ret = item.ret;
      r.word = item.word;
      r.accept_cycle = cycle;
      r.first_request = item.first_request;
      r.timed = timing_mode[l] && ret_ready_pct[l] >= 100 && input_covered(l, item);
      ret_queue[l].push_back(r);
    end
  endfunction

  for (genvar gl = 0; gl < LANES; gl++) begin : lane_bench
    longint issue_cycle;
    bit previous_dctx;
    logic [8:0] previous_index;

    // the latency model run forward as requests are taken, trusted while every request
    // behind the current backlog was timed
    longint model_issue;
    bit model_trusted;
    bit model_dctx;
    logic [7:0] model_word;
    bit took_request;
    bit took_command;
    longint closed_until;
    logic [63:0] closing_word;
    logic [63:0] last_word;
    bit steady_body;
    bit word_waited;

    initial begin
      bin_valid[gl] = 1'b0;
      bin_data[gl] = '0;
      ret_ready[gl] = 1'b0;
      issue_cycle = 0;
      previous_dctx = 1'b0;
      previous_index = '0;
      model_issue = -100;
      model_trusted = 1'b0;
      model_dctx = 1'b0;
      model_word = '0;
      took_request = 1'b0;
      took_command = 1'b0;
      closed_until = 0;
      steady_body = 1'b0;
      word_waited = 1'b0;
    end

    function automatic bit same_word_wait(bin_item_t item);
      return item.word[63:60] == OP_DCTX && model_dctx && model_word == item.word[58:51];
    endfunction

    always @(posedge clk_core) begin
      bit sent;
      bit timed;
      longint earliest;
      bin_item_t item;
      sent = 1'b0;
      if (core_in_reset) begin
        bin_valid[gl] <= 1'b0;
        took_request = 1'b0;
        took_command = 1'b0;
        model_trusted = 1'b0;
        closed_until = 0;
        steady_body = 1'b0;
        word_waited = 1'b0;
      end else begin
        if (bin_ready[gl] && cycle < closed_until)
          fail($sformatf("lane %0d raised bin_ready while %h, which it took before, could not have been carried out yet", gl, closing_word));

        // encoding with room in the buffer and no long outstanding run
        if (steady_check[gl] && steady_body) begin
          steady_cycles[gl]++;
          if (!bin_valid[gl]) steady_gaps[gl]++;
          if (!bin_ready[gl])
            fail($sformatf("lane %0d dropped bin_ready while encoding with room in its buffer and no long outstanding run", gl));
        end

        if (bin_valid[gl] && !bin_ready[gl]) begin
          held_cycles[gl]++;
          word_waited = 1'b1;

          // a decoding lane whose pipeline is free must take the next request
          item = bench.bin_queue[gl][0];
          if (timing_mode[gl] && ret_ready_pct[gl] >= 100 && took_request && model_trusted && item.has_ret && !item.first_request && input_covered(gl, item)) begin
            earliest = model_issue + 1 + longint'(same_word_wait(item));
            if (earliest <= cycle)
              fail($sformatf("lane %0d held request %h with bin_ready low although its last request issued at cycle %0d and nothing else stated holds it", gl, item.word, model_issue));
          end
        end
        if (bin_valid[gl] && bin_ready[gl]) begin
          if (bench.bin_queue[gl].size() == 0) fail($sformatf("lane %0d bin driver lost its word", gl));
          item = bench.bin_queue[gl].pop_front();
          if (took_command)
            fail($sformatf("lane %0d took %h in the cycle after it took %h, which is a START, SAVE or END or a word with an unknown opcode", gl, item.word, last_word));
          if (cycle < closed_until)
            fail($sformatf("lane %0d took %h %0d cycles before the SAVE or the restoring START ahead of it could have been carried out", gl, item.word, closed_until - cycle));
          on_accept(gl, item);
          sent = 1'b1;

          if (item.has_ret) begin
            if (item.first_request) begin
              model_issue = -100;
              model_dctx = 1'b0;
            end
            timed = timing_mode[gl] && ret_ready_pct[gl] >= 100 && input_covered(gl, item);
            earliest = model_issue + 1 + longint'(same_word_wait(item));
            if (earliest <= cycle) begin
              model_issue = cycle;
              model_trusted = timed;
            end else begin
              model_issue = earliest;
              model_trusted = model_trusted && timed;
            end
            model_dctx = item.word[63:60] == OP_DCTX;
            model_word = item.word[58:51];
          end
          // a restore copies the set for 256 cycles, and SAVE sends one in about 260, of which
          // 200 are taken as certain
          if (!item.dropped && item.word[63:60] == OP_START && item.word[58]) closed_until = cycle + 256;
          if (!item.dropped && item.word[63:60] == OP_SAVE) closed_until = cycle + 200;
          if (closed_until > cycle) closing_word = item.word;
          if (!item.dropped && item.word[63:60] == OP_SAVE && word_waited) saves_behind_full[gl]++;
          steady_body = !item.dropped && (item.word[63:60] == OP_BIN || (item.word[63:60] == OP_TERM && !item.has_ret));
          word_waited = 1'b0;
          last_word = item.word;
          took_request = item.has_ret;
          took_command = item.word[63:60] == OP_START || item.word[63:60] == OP_SAVE || item.word[63:60] == OP_END || (item.dropped && dropped_hold_check && !known_request(item.word[63:60]));
        end else begin
          took_command = 1'b0;
        end
        if (!bin_valid[gl] || sent) begin
          if (bench.bin_queue[gl].size() > 0 && !bin_pause[gl] && gate_open(gl, bench.bin_queue[gl][0]) && !bench.chance(bin_gap_pct[gl])) begin
            bin_valid[gl] <= 1'b1;
            bin_data[gl] <= bench.bin_queue[gl][0].word;
          end else begin
            bin_valid[gl] <= 1'b0;
          end
        end
      end
    end

    // return monitor with the latency model: one request a cycle in order, a DCTX
    // on the word of the request just before it waits one cycle, return after issue + 4
    always @(posedge clk_core) begin
      ret_item_t r;
      longint expected;
      bit wait_one;
      if (core_in_reset) begin
        ret_ready[gl] <= 1'b0;
        previous_dctx = 1'b0;
      end else begin
        if (ret_valid[gl] && ret_ready[gl]) begin
          if (ret_queue[gl].size() == 0)
            fail($sformatf("lane %0d returned %h with no request outstanding", gl, ret_data[gl]));
          r = ret_queue[gl].pop_front();
          progress++;
          returns_received[gl]++;
          if (ret_data[gl] !== r.ret)
            fail($sformatf("lane %0d return for request %h: expected %h, seen %h", gl, r.word, r.ret, ret_data[gl]));
          if (r.first_request) begin
            previous_dctx = 1'b0;
            issue_cycle = -100;
          end
          wait_one = r.word[63:60] == OP_DCTX && previous_dctx && previous_index[8:1] == r.word[58:51];
          if (wait_one) latency_waits[gl]++;
          if (r.timed) begin
            expected = longint'(r.accept_cycle);
            if (issue_cycle + 1 + longint'(wait_one) > expected) expected = issue_cycle + 1 + longint'(wait_one);
            expected += 5;
            latency_checked[gl]++;
            if (cycle - longint'(r.accept_cycle) > 7)
              fail($sformatf("lane %0d return of %h taken %0d edges after its request, more than the six-cycle limit allows", gl, r.word, cycle - longint'(r.accept_cycle)));
            if (cycle != expected)
              fail($sformatf("lane %0d return of %h (seq %0d) at edge +%0d after acceptance, expected +%0d%s", gl, r.word, r.ret[15:8], cycle - longint'(r.accept_cycle), expected - longint'(r.accept_cycle), wait_one ? " (same-word wait)" : ""));
          end
          issue_cycle = cycle - 5;
          previous_dctx = r.word[63:60] == OP_DCTX;
          previous_index = r.word[58:50];
        end
        ret_ready[gl] <= bench.chance(ret_ready_pct[gl]);
      end
    end

    handshake_check #(.WIDTH(64), .NAME("bin"), .INDEX(gl)) bin_check (
      .clk(clk_core), .enable(checks_on), .valid(bin_valid[gl]), .ready(bin_ready[gl]), .data(bin_data[gl]));
    handshake_check #(.WIDTH(16), .NAME("ret"), .INDEX(gl)) ret_check (
      .clk(clk_core), .enable(checks_on), .valid(ret_valid[gl]), .ready(ret_ready[gl]), .data(ret_data[gl]));
  end

  // m_axis monitor


  initial m_axis_tready = 1'b0;

  always @(posedge clk_core) begin
    int l;
    int keep_count;
    int expected_count;
    int remaining;
    if (core_in_reset) begin
      m_axis_tready <= 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        progress++;
        l = int'(m_axis_tid);
        if (l >= LANES) fail($sformatf("m_axis_tid %0d is not a lane", l));
        if (bench.expect_length[l].size() == 0)
          fail($sformatf("m_axis word %h from lane %0d with no substream expected", m_axis_tdata, l));
        remaining = bench.expect_length[l][0];
        if (verbose) $display("%0d: m_axis lane %0d word %h keep %b last %0d, %0d bytes left", cycle, l, m_axis_tdata, m_axis_tkeep, m_axis_tlast, remaining);
        keep_count = 0;
        while (keep_count < 8 && m_axis_tkeep[keep_count]) keep_count++;
        if (keep_count == 0 || (m_axis_tkeep >> keep_count) != 0)
          fail($sformatf("lane %0d m_axis_tkeep %b is not contiguous from byte 0", l, m_axis_tkeep));

        // a substream whose outstanding count saturated is not valid, so only its framing is checked
        if (remaining < 0) begin
          if (!m_axis_tlast && keep_count != 8)
            fail($sformatf("lane %0d m_axis word with tkeep %b and no tlast", l, m_axis_tkeep));
          if (m_axis_tlast) begin
            void'(bench.expect_length[l].pop_front());
            substreams_received[l]++;
          end
        end else begin
          words_sent[l]++;
          expected_count = remaining < 8 ? remaining : 8;
          if (keep_count != expected_count || m_axis_tlast != (remaining <= 8))
            fail($sformatf("lane %0d m_axis word with tkeep %b tlast %0d, expected %0d bytes%s (substream %0d, %0d bytes left)", l, m_axis_tkeep, m_axis_tlast, expected_count, remaining <= 8 ? " with tlast" : "", substreams_received[l], remaining));
          for (int b = 0; b < keep_count; b++) begin
            if (m_axis_tdata[8*b +: 8] != bench.expect_bytes[l][b])
              fail($sformatf("lane %0d m_axis byte %0d of substream %0d: expected %h, seen %h (word %h)", l, bench.expect_bytes[l].size() - remaining + b, substreams_received[l], bench.expect_bytes[l][b], m_axis_tdata[8*b +: 8], m_axis_tdata));
          end
          for (int b = 0; b < keep_count; b++) void'(bench.expect_bytes[l].pop_front());
          bench.expect_length[l][0] = remaining - keep_count;
          if (remaining - keep_count == 0) begin
            void'(bench.expect_length[l].pop_front());
            substreams_received[l]++;
            if (verbose) $display("%0d: lane %0d substream %0d left m_axis", cycle, l, substreams_received[l]);
          end
        end
      end
      m_axis_tready <= !m_hold && bench.chance(m_ready_pct);
    end
  end

  // stream DMA model


  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
    dma_burst = 1'b0;
    dma_left = 0;
    dma_lane = 0;
    dma_next_lane = 0;
    dma_sending_stray = 1'b0;
  end

  function automatic bit dma_word_ready(int l);
    if (bench.dma_queue[l].size() == 0) return 1'b0;
    return int'(bench.dma_queue[l][0].gate_id) <= dma_gate_release[l];
  endfunction

  // while a tlast word is held for bursts of other lanes, only bursts that end in time are begun, and
  // none to a lane with a hold of its own to come, which would find the DMA already holding
  function automatic bit dma_may_begin(int l);
    if (!dma_holding) return !dma_interleave_only[l];
    return dma_hold_interleave && l != dma_hold_lane && last_hold_plan[l].size() == 0 && cycle + longint'(burst_words) <= dma_hold_until;
  endfunction

  always @(posedge clk_core) begin
    bit busy;
    bit held;
    stream_item_t item;
    last_hold_t hold;
    int slot;
    busy = s_axis_tvalid;
    for (int l = 0; l < LANES; l++) begin
      if (after_last[l]) begin
        if (!s_axis_room[l]) room_was_clear[l] = 1'b1;
        else if (room_was_clear[l]) after_last[l] = 1'b0;
      end
    end
    if (s_axis_tvalid && s_axis_tready && !core_in_reset) begin
      progress++;
      if (dma_sending_stray) begin
        void'(stray_queue.pop_front());
      end else begin
        item = bench.dma_queue[dma_lane].pop_front();
        if (dma_holding) hold_other_words++;
        if (int'(item.substream) != delivered_substream[dma_lane]) begin
          delivered_substream[dma_lane] = int'(item.substream);
          delivered_words[dma_lane] = 0;
          delivered_last[dma_lane] = 1'b0;
        end
        delivered_words[dma_lane]++;
        dma_left--;
        if (item.last) begin
          delivered_last[dma_lane] = 1'b1;
          after_last[dma_lane] = 1'b1;
          room_was_clear[dma_lane] = 1'b0;
          tlasts_delivered[dma_lane]++;
          tlast_cycle[dma_lane] = cycle;
          room_low_run[dma_lane] = 1'b1;
          room_low_count[dma_lane] = 0;
          if (open_decodes[dma_lane] > 0) open_decodes[dma_lane]--;
          if (verbose) $display("%0d: lane %0d s_axis_tlast of input %0d taken", cycle, dma_lane, item.substream);
          dma_left = 0;
        end
        if (dma_left <= 0) dma_burst = 1'b0;
      end
      busy = 1'b0;
      s_axis_tvalid <= 1'b0;
    end
    if (!busy) begin
      dma_sending_stray = 1'b0;

      // hold before a tlast word inside a burst
      if (dma_burst && !dma_holding && last_hold_plan[dma_lane].size() > 0 && dma_word_ready(dma_lane) && bench.dma_queue[dma_lane][0].last) begin
        hold = last_hold_plan[dma_lane].pop_front();
        last_hold_edges[dma_lane] = hold.edges;
        holds_done++;
        if (hold.edges > 0) begin
          dma_holding = 1'b1;
          dma_hold_lane = dma_lane;
          dma_hold_left = dma_left;
          dma_hold_until = cycle + longint'(hold.edges);
          dma_hold_interleave = hold.interleave;
          if (hold.interleave) dma_burst = 1'b0;
        end
      end
      if (dma_holding && cycle >= dma_hold_until && (!dma_burst || dma_lane == dma_hold_lane)) begin
        dma_holding = 1'b0;
        dma_burst = 1'b1;
        dma_lane = dma_hold_lane;
        dma_left = dma_hold_left;
      end
      held = dma_holding && dma_burst && dma_lane == dma_hold_lane;

      if (dma_burst) begin
        if (!held && dma_word_ready(dma_lane) && !bench.chance(s_gap_pct)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= bench.dma_queue[dma_lane][0].data;
          s_axis_tlast <= bench.dma_queue[dma_lane][0].last;
          s_axis_tdest <= 3'(dma_lane);
        end else if (bench.dma_queue[dma_lane].size() == 0) begin
          dma_burst = 1'b0;
        end
      end else if (!core_in_reset && stray_queue.size() > 0) begin
        dma_sending_stray = 1'b1;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stray_queue[0].data;
        s_axis_tlast <= 1'b1;
        s_axis_tdest <= stray_queue[0].dest;
      end else if (!core_in_reset && !bench.chance(s_gap_pct)) begin
        for (int k = 0; k < LANES; k++) begin
          int l;
          l = (dma_next_lane + k) % LANES;
          if (!dma_burst && !after_last[l] && s_axis_room[l] && dma_word_ready(l) && dma_may_begin(l)) begin
            dma_burst = 1'b1;
            dma_lane = l;
            dma_left = burst_random ? $urandom_range(1, burst_words) : burst_words;
            dma_next_lane = (l + 1) % LANES;
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= bench.dma_queue[l][0].data;
            s_axis_tlast <= bench.dma_queue[l][0].last;
            s_axis_tdest <= 3'(l);
          end
        end
      end
    end
    slot = int'(cycle % 32);
    for (int l = 0; l < LANES; l++) begin
      history_words[l][slot] = delivered_words[l];
      history_substream[l][slot] = delivered_substream[l];
      history_last[l][slot] = delivered_last[l];
    end
  end

  // port rules seen at the block's outputs


  // the power-up reset has no falling edge, so the synchronizer clears only at the first clock edge
  bit powered_up;

  initial begin
    checks_on = 1'b0;
    powered_up = 1'b0;
    reset_edges = 0;
    release_edges = 0;
  end

  always @(posedge clk_core) begin
    bit any_out;
    any_out = s_axis_tready || m_axis_tvalid || (|s_axis_room);
    for (int l = 0; l < LANES; l++) any_out = any_out || bin_ready[l] || ret_valid[l];
    if (!rst_core_n) begin
      if (reset_edges >= (powered_up ? 1 : 3) && any_out)
        fail("a core-domain output is high during rst_core_n (bin_ready, ret_valid, s_axis_tready, s_axis_room or m_axis_tvalid)");
      reset_edges++;
      release_edges = 0;
      checks_on <= 1'b0;
    end else begin
      if (release_edges < 3 && any_out)
        fail($sformatf("a core-domain output is high %0d edges after rst_core_n was released, before the third edge", release_edges + 1));
      for (int l = 0; l < LANES; l++) begin
        if (release_edges < 6 && bin_ready[l])
          fail($sformatf("bin%0d_ready rose at edge %0d after the release of rst_core_n, before the sixth", l, release_edges));
        if (release_edges == 6 && !bin_ready[l])
          fail($sformatf("bin%0d_ready did not rise at the sixth edge after the release of rst_core_n", l));
      end
      if (release_edges == 3 && !s_axis_tready)
        fail("s_axis_tready did not rise at the third edge after the release of rst_core_n");
      reset_edges = 0;
      powered_up = 1'b1;
      if (release_edges < 1000) release_edges++;
      checks_on <= release_edges >= 4 && !core_in_reset;
    end
    if (checks_on && !core_in_reset) begin
      if ($isunknown({s_axis_tready, s_axis_room, m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast}))
        fail("an AXI4-Stream output is unknown after reset");
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown({bin_ready[l], ret_valid[l], ret_data[l]}))
          fail($sformatf("lane %0d bin or return output is unknown after reset", l));

        // after s_axis_tlast the room bit may be set again only by the next decoding START, which is
        // carried out one edge after its transfer at the earliest, and four edges after the lane takes
        // the tlast word, itself one edge after its s_axis transfer at the earliest, and the top
        // registers the lane's bit once more
        if (bin_valid[l] && bin_ready[l] && bin_data[l][63:60] == OP_END) begin
          room_ends[l]++;
          room_end_edge[l] = cycle;
        end
        if (room_watch[l] && cycle > room_last_edge[l]) begin
          if (!s_axis_room[l]) begin
            room_cleared[l] = 1'b1;
          end else if (room_cleared[l]) begin
            if (room_start_edges[l].size() == 0)
              fail($sformatf("s_axis_room[%0d] was clear after the s_axis_tlast at cycle %0d (hold of %0d edges before it) and is set again %0d cycles later, with no decoding START taken on bin%0d since",
                             l, room_last_edge[l], last_hold_edges[l], cycle - room_last_edge[l], l));
            else if (cycle < room_last_edge[l] + 7 || cycle < room_start_edges[l][0] + 3)
              fail($sformatf("s_axis_room[%0d] was clear after the s_axis_tlast at cycle %0d (hold of %0d edges before it) and is set again %0d cycles later, before lane %0d can have carried out the decoding START taken at cycle %0d",
                             l, room_last_edge[l], last_hold_edges[l], cycle - room_last_edge[l], l, room_start_edges[l][0]));
            room_rises_checked++;
            room_watch[l] = 1'b0;
          end
        end
        if (s_axis_tvalid && s_axis_tready && s_axis_tlast && int'(s_axis_tdest) == l) begin
          room_tlasts[l]++;
          if (room_ends[l] >= room_tlasts[l] && cycle >= room_end_edge[l] + 16) early_tlasts++;
          if (room_start_edges[l].size() > 0) void'(room_start_edges[l].pop_front());
          room_watch[l] = 1'b1;
          room_cleared[l] = 1'b0;
          room_last_edge[l] = cycle;
        end

        if (s_axis_room[l] && open_decodes[l] == 0 && cycle - tlast_cycle[l] > 32)
          fail($sformatf("s_axis_room[%0d] is set while lane %0d has no open decoding substream", l, l));
        if (room_low_run[l] && cycle > tlast_cycle[l]) begin
          if (!s_axis_room[l]) begin
            room_low_count[l]++;
            if (room_low_count[l] >= 2) room_low_run[l] = 1'b0;
          end else if (room_low_count[l] == 1) begin
            fail($sformatf("s_axis_room[%0d] was clear for one cycle only after s_axis_tlast", l));
          end
        end
      end
      if (require_tready && s_axis_tvalid && !s_axis_tready)
        fail("s_axis_tready fell during back-to-back bursts into one decoding lane");
    end
  end

  // once the arbiter has taken the last word of an ended substream, the lane may go on while up to
  // three of its words wait in the output stage; checked at the falling edge, after the monitors
  always @(negedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (!core_in_reset && drain_pending[l] && words_sent[l] + 3 < longint'(drain_limit[l]))
        fail($sformatf("lane %0d took the second word after START before m_axis had sent all but three words of its ended substreams (%0d unsent)", l, longint'(drain_limit[l]) - words_sent[l]));
      drain_pending[l] = 1'b0;
      if (checks_on && !core_in_reset && s_axis_room[l] && words_sent[l] + 3 < longint'(room_block_words[l]))
        fail($sformatf("s_axis_room[%0d] is set before m_axis has sent all but three words of the lane's ended substreams (%0d unsent)", l, longint'(room_block_words[l]) - words_sent[l]));
    end
  end

  handshake_check #(.WIDTH(68), .NAME("s_axis")) s_axis_check (
    .clk(clk_core), .enable(checks_on), .valid(s_axis_tvalid), .ready(s_axis_tready),
    .data({s_axis_tdata, s_axis_tdest, s_axis_tlast}));
  handshake_check #(.WIDTH(76), .NAME("m_axis")) m_axis_check (
    .clk(clk_core), .enable(checks_on), .valid(m_axis_tvalid), .ready(m_axis_tready),
    .data({m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast}));

  // AHB-Lite master

  typedef struct packed {
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] id;
  } ahb_item_t;

  ahb_item_t ahb_queue [$];
  int ahb_issued;
  bit ahb_done [256];
  int ahb_error_count;
  logic [31:0] ahb_result_data [256];
  int ahb_result_resp [256];
  int ahb_result_waits [256];
  bit fabric_reset_request;
  bit fabric_reset_drive;
  bit address_valid;
  ahb_item_t address_item;
  bit data_valid;
  ahb_item_t data_item;
  int data_waits;
  bit error_first_seen;
  int fabric_reset_edges;
  bit fabric_checks_on;
  int data_phase_id;
  realtime data_start;
  string late_miss = "";
  realtime core_reset_time;

  initial begin
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    ahb_issued = 0;
    ahb_error_count = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    data_waits = 0;
    error_first_seen = 1'b0;
    fabric_reset_request = 1'b1;
    fabric_reset_drive = 1'b0;
    fabric_reset_edges = 0;
    fabric_checks_on = 1'b0;
    data_phase_id = -1;
  end

  function automatic void ahb_complete(ahb_item_t item, logic [31:0] data, int resp, int waits);
    int slot;
    slot = int'(item.id % 256);
    ahb_result_data[slot] = data;
    ahb_result_resp[slot] = resp;
    ahb_result_waits[slot] = waits;
    ahb_done[slot] = 1'b1;
    if (resp == RESP_ERROR) ahb_error_count++;
  endfunction

  always @(posedge clk_fabric) begin
    if (fabric_reset_request) begin
      if (fabric_reset_edges >= 2 && !ahb_hreadyout) fail("ahb_hreadyout is low during ahb_hresetn");
      fabric_reset_edges++;
      fabric_checks_on = 1'b0;
      ahb_hresetn <= 1'b0;
      if (data_valid) ahb_complete(data_item, '0, RESP_ABORTED, data_waits);
      if (address_valid) ahb_complete(address_item, '0, RESP_ABORTED, 0);
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_first_seen = 1'b0;
      data_phase_id = -1;
      if (fabric_reset_drive) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        ahb_haddr <= REG_TABLE_INDEX;
        ahb_hsize <= SIZE_WORD;
        ahb_hwdata <= 32'h0000_0155;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else begin
      ahb_hresetn <= 1'b1;
      if (!ahb_hresetn) begin
        data_valid = 1'b0;
        address_valid = 1'b0;
        fabric_checks_on = 1'b0;
      end else begin
        fabric_checks_on = 1'b1;
      end
      fabric_reset_edges = 0;
      if (fabric_checks_on && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB slave outputs are unknown after ahb_hresetn");
      if (ahb_hreadyout) begin
        if (data_valid) begin
          if (ahb_hresp && !error_first_seen)
            fail($sformatf("AHB ERROR response to %h without its first cycle", data_item.addr));
          if (data_waits == 0)
            fail($sformatf("AHB transfer to %h completed without a wait state", data_item.addr));
          if (!ahb_hresp && !data_item.write && $isunknown(ahb_hrdata))
            fail($sformatf("AHB read of %h returned unknown bits", data_item.addr));
          ahb_complete(data_item, ahb_hrdata, ahb_hresp ? RESP_ERROR : RESP_OKAY, data_waits);
        end
        data_valid = address_valid;
        data_item = address_item;
        data_waits = 0;
        error_first_seen = 1'b0;
        if (address_valid && address_item.write) ahb_hwdata <= address_item.wdata;
        data_phase_id = data_valid ? int'(data_item.id) : -1;
        data_start = $realtime;
        if (ahb_queue.size() > 0) begin
          address_item = ahb_queue.pop_front();
          address_valid = 1'b1;
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= address_item.addr;
          ahb_hwrite <= address_item.write;
          ahb_hsize <= address_item.size;
        end else begin
          address_valid = 1'b0;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end else begin
        if (data_valid) begin
          // a table access already waiting when the core reset came ends with ERROR whenever that is seen;
          // a miss is reported at the end of the run, after its other checks
          if (ahb_hresp && !error_first_seen && !error_waits_allowed(data_item.addr, data_start, data_waits) && late_miss == "")
            late_miss = $sformatf("AHB ERROR response to %h began after %0d wait cycles (time %0t)", data_item.addr, data_waits, $time);
          data_waits++;
          if (ahb_hresp) error_first_seen = 1'b1;
        end else if (fabric_checks_on) begin
          fail("ahb_hreadyout is low with no transfer in its data phase");
        end
      end
    end
  end

  function automatic bit known_request(input logic [3:0] opcode);
    return opcode == OP_BIN || opcode == OP_TERM || opcode == OP_DCTX || opcode == OP_DBYP;
  endfunction

  // a table access refused during a core reset may take a second wait cycle to see the reset
  function automatic bit error_waits_allowed(input logic [11:0] addr, input realtime start, input int waits);
    if (addr == REG_TABLE_DATA && start < core_reset_time) return 1'b1;
    if (addr == REG_TABLE_DATA) return waits == 1 || waits == 2;
    return waits == 1;
  endfunction

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output int resp);
    ahb_item_t item;
    int id;
    id = ahb_issued++;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.id = 32'(id);
    ahb_done[id % 256] = 1'b0;
    ahb_queue.push_back(item);
    while (!ahb_done[id % 256]) @(posedge clk_fabric);
    rdata = ahb_result_data[id % 256];
    resp = ahb_result_resp[id % 256];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    ahb_access(addr, 1'b1, data, SIZE_WORD, unused, resp);
    if (resp != RESP_OKAY) fail($sformatf("AHB write of %h to %h ended with response %0d", data, addr, resp));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    ahb_access(addr, 1'b0, '0, SIZE_WORD, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("AHB read of %h ended with response %0d", addr, resp));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // a status read returns a snapshot at most 32 fabric cycles old
  task automatic snapshot_wait();
    fabric_wait(32);
  endtask

  // generators







  // waiting and reporting

  function automatic bit all_done();
    if (stray_queue.size() != 0) return 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (bench.bin_queue[l].size() != 0 || ret_queue[l].size() != 0 || bench.expect_length[l].size() != 0 || bench.dma_queue[l].size() != 0)
        return 1'b0;
    end
    return !s_axis_tvalid;
  endfunction

  task automatic wait_done(string what, int stall_limit = 20000);
    longint seen;
    int idle;
    seen = progress;
    idle = 0;
    while (!all_done()) begin
      @(posedge clk_core);
      if (progress != seen) begin
        seen = progress;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > stall_limit) fail($sformatf("%s: no transfer on any port for %0d core cycles", what, idle));
    end
  endtask

  task automatic wait_lane_accepted(int l, int count, string what, int limit = 50000);
    int waited;
    waited = 0;
    while (accepted_items[l] < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail($sformatf("%s: lane %0d took %0d of %0d words", what, l, accepted_items[l], count));
    end
  endtask

  function automatic void dump_state();
    for (int l = 0; l < LANES; l++) begin
      $display("  lane %0d: %0d words queued%s, %0d taken, %0d returns due, %0d output substreams due, %0d input words queued, bin_ready %0d ret_valid %0d room %0d",
               l, bench.bin_queue[l].size(), bench.bin_queue[l].size() > 0 ? $sformatf(" (next %h)", bench.bin_queue[l][0].word) : "",
               accepted_items[l], ret_queue[l].size(), bench.expect_length[l].size(), bench.dma_queue[l].size(),
               bin_ready[l], ret_valid[l], s_axis_room[l]);
    end
    $display("  m_axis_tvalid %0d tready %0d, s_axis_tvalid %0d tready %0d tdest %0d", m_axis_tvalid, m_axis_tready,
             s_axis_tvalid, s_axis_tready, s_axis_tdest);
  endfunction

  function automatic void clear_bench_core_side();
    int keep;
    for (int l = 0; l < LANES; l++) begin
      bench.bin_queue[l].delete();
      ret_queue[l].delete();
      bench.expect_bytes[l].delete();
      bench.expect_length[l].delete();
      if (!(dma_burst && l == dma_lane)) bench.dma_queue[l].delete();
      open_decodes[l] = 0;
      room_block_words[l] = 0;
      words_sent[l] = 0;
      drain_pending[l] = 1'b0;
      after_last[l] = 1'b0;
      substreams_received[l] = 0;
      bench.gen_encode_words[l] = 0;
      tlasts_delivered[l] = 0;
      bench.gen_decode_inputs[l] = 0;
      delivered_substream[l] = -1;
      tlast_cycle[l] = -1000;
      room_low_count[l] = 0;
      room_low_run[l] = 1'b0;
      room_start_edges[l].delete();
      room_watch[l] = 1'b0;
      last_hold_plan[l].delete();
    end
    dma_holding = 1'b0;
    // the DMA finishes a burst it had begun, and those words are discarded by the block
    if (dma_burst) begin
      keep = dma_left;
      while (bench.dma_queue[dma_lane].size() > keep) void'(bench.dma_queue[dma_lane].pop_back());
      for (int k = 0; k < bench.dma_queue[dma_lane].size(); k++) begin
        bench.dma_queue[dma_lane][k].substream = 16'hffff;
        bench.dma_queue[dma_lane][k].gate_id = 16'd0;
        bench.dma_queue[dma_lane][k].last = 1'b0;
      end
    end
    bench.model.reset_core();
  endfunction

  // setup



  task automatic write_table();
    ahb_item_t item;
    int first;
    int bad;
    ahb_write(REG_TABLE_INDEX, 32'd0);
    first = ahb_error_count;
    for (int i = 0; i < CONTEXTS; i++) begin
      item.addr = REG_TABLE_DATA;
      item.write = 1'b1;
      item.size = SIZE_WORD;
      item.wdata = {2'b00, bench.model.table_words[i]};
      item.id = 32'(ahb_issued);
      ahb_done[ahb_issued % 256] = 1'b0;
      ahb_issued++;
      ahb_queue.push_back(item);
      if (ahb_queue.size() > 64) begin
        while (ahb_queue.size() > 16) @(posedge clk_fabric);
      end
    end
    while (!ahb_done[(ahb_issued - 1) % 256]) @(posedge clk_fabric);
    bad = ahb_error_count - first;
    if (bad != 0) fail($sformatf("%0d table writes ended with an ERROR response", bad));
  endtask

  task automatic check_table_word(int index);
    logic [31:0] data;
    ahb_write(REG_TABLE_INDEX, 32'(index));
    ahb_read(REG_TABLE_DATA, data);
    if (data[29:0] !== bench.model.table_words[index])
      fail($sformatf("TABLE_DATA %0d reads %h, expected %h", index, data, bench.model.table_words[index]));
  endtask

  task automatic release_core_reset();
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      ahb_read(REG_STATUS, data);
      reads++;
      if (reads > 200) fail("STATUS bit 0 (core side ready) never set");
    end while (!data[0]);
  endtask

  task automatic bench_start();
    logic [31:0] data;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    fabric_reset_request = 1'b1;
    fabric_wait(6);
    fabric_reset_request = 1'b0;
    core_wait(4);
    release_core_reset();
    ahb_read(REG_ID, data);
    if (data !== 32'h4C5A_0000 + (LANES << 8)) fail($sformatf("ID reads %h", data));
    wait_core_ready();
    bench.load_table_file();
    write_table();
    check_table_word(0);
    check_table_word(255);
    check_table_word(256);
    check_table_word(511);
    ahb_write(REG_CTRL, 32'h0000_000f);
  endtask

  function automatic void set_defaults();
    for (int l = 0; l < LANES; l++) begin
      bin_gap_pct[l] = 0;
      bin_pause[l] = 1'b0;
      ret_ready_pct[l] = 100;
      gate_release[l] = 0;
      dma_gate_release[l] = 0;
      timing_mode[l] = 1'b0;
      steady_check[l] = 1'b0;
      steady_cycles[l] = 0;
      steady_gaps[l] = 0;
      saves_behind_full[l] = 0;
      accepted_items[l] = 0;
      accepted_bins[l] = 0;
      first_start_cycle[l] = -1;
      last_start_cycle[l] = -1;
      last_end_cycle[l] = -1;
      substreams_received[l] = 0;
      tlasts_delivered[l] = 0;
      tlast_cycle[l] = -1000;
      open_decodes[l] = 0;
      room_block_words[l] = 0;
      words_sent[l] = 0;
      drain_pending[l] = 1'b0;
      delivered_words[l] = 0;
      delivered_substream[l] = -1;
      delivered_last[l] = 1'b0;
      held_cycles[l] = 0;
      latency_checked[l] = 0;
      latency_waits[l] = 0;
      returns_received[l] = 0;
      window_start_cycle[l] = -1;
      window_bins[l] = 0;
      bench.gen_encode_words[l] = 0;
      bench.gen_decode_inputs[l] = 0;
      bench.gen_first[l] = 1'b0;
      bench.gen_since_start[l] = 0;
      bench.gen_drain_words[l] = 0;
      bench.gen_drain_decode[l] = 0;
      after_last[l] = 1'b0;
      room_was_clear[l] = 1'b0;
      room_low_count[l] = 0;
      room_low_run[l] = 1'b0;
      last_hold_plan[l].delete();
      dma_interleave_only[l] = 1'b0;
      last_hold_edges[l] = 0;
      room_start_edges[l].delete();
      room_watch[l] = 1'b0;
      room_cleared[l] = 1'b0;
      room_last_edge[l] = 0;
      room_ends[l] = 0;
      room_end_edge[l] = -1000;
      room_tlasts[l] = 0;
      for (int s = 0; s < 32; s++) begin
        history_words[l][s] = 0;
        history_substream[l][s] = -1;
        history_last[l][s] = 1'b0;
      end
    end
    m_ready_pct = 100;
    m_hold = 1'b0;
    s_gap_pct = 0;
    burst_words = 8;
    burst_random = 1'b0;
    require_tready = 1'b0;
    dropped_hold_check = 1'b0;
    dma_holding = 1'b0;
    holds_done = 0;
    hold_other_words = 0;
    early_tlasts = 0;
    room_rises_checked = 0;
    progress = 0;
    bench.gen_words_per_ctu = 20;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    bench.gen_mps_pct = 80;
    bench.gen_pct_context_only = 60;
    bench.gen_pct_context_bypass = 30;
    bench.gen_pct_dctx = 60;
    bench.gen_pct_repeat = 20;
    bench.gen_pct_pair = 30;
    bench.gen_fill_pct = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void random_knobs(int bin_gap, int ret_ready, int m_ready, int s_gap);
    for (int l = 0; l < LANES; l++) begin
      bin_gap_pct[l] = bin_gap;
      ret_ready_pct[l] = ret_ready;
    end
    m_ready_pct = m_ready;
    s_gap_pct = s_gap;
  endfunction

  // directed vectors from the reference model





  // random substream shapes



  // toggles m_axis_tready off for long stretches so that substream buffers fill
  task automatic bursty_output(int rounds);
    for (int k = 0; k < rounds; k++) begin
      core_wait($urandom_range(100, 600));
      m_hold = 1'b1;
      core_wait($urandom_range(50, 1500));
      m_hold = 1'b0;
    end
  endtask

  // 1: encode

  task automatic run_encode();
    string names [$];
    bench_start();
    random_knobs(20, 100, 70, 0);
    bench.read_cases("encode", names);
    if (names.size() == 0) fail("cases.txt lists no encode vectors");
    foreach (names[i]) begin
      for (int l = 0; l < LANES; l++) bench.vector_encode(names[i], l);
    end
    $display("encode: %0d vectors on each of %0d lanes", names.size(), LANES);
    wait_done("encode vectors");
    bench.gen_fill_pct = 50;
    for (int n = 0; n < 6; n++) begin
      for (int l = 0; l < LANES; l++) begin
        bench.random_shape();
        bench.gen_encode(l, 1'b0, $urandom_range(0, 2), bench.random_qp(), 0, $urandom_range(1, 4));
      end
    end
    // shortest substream, and a long one past the buffer size
    bench.gen_words_per_ctu = 0;
    bench.gen_encode(0, 1'b0, 0, 26, 0, 1);
    bench.gen_words_per_ctu = 500;
    bench.gen_pct_context_only = 10;
    bench.gen_pct_context_bypass = 60;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    bench.gen_encode(1, 1'b0, 2, 40, 0, 2);
    fork
      bursty_output(4);
    join_none
    wait_done("encode random substreams");
    m_hold = 1'b0;

    // every lane held by a full buffer with gaps in its bin words, then m_axis ready about as
    // often as the lanes fill it, so that each lane stops and starts many times
    random_knobs(20, 100, 15, 0);
    bench.gen_words_per_ctu = 3500;
    bench.gen_pct_context_only = 0;
    bench.gen_pct_context_bypass = 50;
    bench.gen_mps_pct = 50;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    m_hold = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      bench.gen_encode(l, 1'b0, l % 3, 28 + l, 0, 2);
      held_cycles[l] = 0;
    end
    while (held_cycles[0] < 100 || held_cycles[1] < 100 || held_cycles[2] < 100 || held_cycles[3] < 100) @(posedge clk_core);
    m_hold = 1'b0;
    while (bench.bin_queue[0].size() > 0 || bench.bin_queue[1].size() > 0 || bench.bin_queue[2].size() > 0 || bench.bin_queue[3].size() > 0)
      @(posedge clk_core);
    m_ready_pct = 100;
    wait_done("encode with every lane held by a full buffer");

    // runs of about 160 outstanding bits resolved one after another, with gaps in the bin words
    random_knobs(20, 100, 100, 0);
    for (int l = 0; l < LANES; l++) bench.gen_outstanding(l, 1500, 40);
    wait_done("encode with repeated long outstanding runs");
    for (int l = 0; l < LANES; l++) bench.gen_outstanding_mixed(l, 1500, 100);
    for (int l = 0; l < LANES; l++) $display("encode: lane %0d longest outstanding run with context-coded bins in flight %0d bits", l, bench.model.coder[l].outstanding_peak);
    wait_done("encode with long outstanding runs among context-coded bins");
    for (int l = 0; l < LANES; l++)
      $display("encode: lane %0d coded %0d substreams, %0d bins", l, substreams_received[l], accepted_bins[l]);
  endtask

  // 2: decode

  task automatic run_decode();
    string names [$];
    int timed;
    bench_start();
    random_knobs(20, 60, 100, 30);
    burst_random = 1'b1;
    bench.read_cases("decode", names);
    if (names.size() == 0) fail("cases.txt lists no decode vectors");
    foreach (names[i]) begin
      for (int l = 0; l < LANES; l++) bench.vector_decode(names[i], l);
    end
    $display("decode: %0d vectors on each of %0d lanes", names.size(), LANES);
    wait_done("decode vectors");
    bench.gen_fill_pct = 50;
    for (int n = 0; n < 5; n++) begin
      for (int l = 0; l < LANES; l++) begin
        bench.random_shape();
        bench.gen_decode(l, 1'b0, $urandom_range(0, 2), bench.random_qp(), 0, $urandom_range(1, 4));
      end
    end
    wait_done("decode random substreams");

    // return latency with ret_ready high and the input buffered
    random_knobs(0, 100, 100, 0);
    burst_random = 1'b0;
    for (int l = 0; l < LANES; l++) timing_mode[l] = 1'b1;
    for (int n = 0; n < 3; n++) begin
      for (int l = 0; l < LANES; l++) begin
        bench.random_shape();
        bench.gen_words_per_ctu = $urandom_range(20, 80);
        bench.gen_pct_repeat = 40;
        bench.gen_decode(l, 1'b0, $urandom_range(0, 2), bench.random_qp(), 0, $urandom_range(1, 3), -1, -1, GATE_INPUT);
      end
    end
    wait_done("decode with latency checks");
    timed = 0;
    for (int l = 0; l < LANES; l++) begin
      timed += int'(latency_checked[l]);
      $display("decode: lane %0d %0d returns, %0d latency-checked, %0d same-word waits", l, returns_received[l], latency_checked[l], latency_waits[l]);
    end
    if (timed < 200) fail($sformatf("only %0d returns were latency-checked", timed));

    // input so slow that every lane runs out of bits again and again, with gaps between requests
    for (int l = 0; l < LANES; l++) timing_mode[l] = 1'b0;
    random_knobs(30, 100, 100, 96);
    burst_random = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      bench.random_shape();
      bench.gen_words_per_ctu = 400;
      bench.gen_decode(l, 1'b0, l % 3, 26 + l, 0, 2);
    end
    wait_done("decode with slow input");
  endtask

  // 3: wpp



  // sequence (a): lane 1 still codes the previous picture while lane 0 codes row 0, starts row 4
  // from the table and saves for row 5 into lane 1's slot
  task automatic wpp_sequence_a(bit decode, int picture);
    bit slices [16];
    int save_position;
    logic [31:0] data;
    slices = '{default: 1'b0};
    bench.wpp_picture(decode, picture, 2, slices, -1, 1, gate_release[1] + 1);
    slices[1] = 1'b1;
    slices[4] = 1'b1;
    bench.wpp_picture(decode, picture + 1, 6, slices);
    save_position = -1;
    for (int k = 0; k < bench.bin_queue[0].size(); k++) begin
      if (bench.bin_queue[0][k].word[63:60] == OP_SAVE) save_position = accepted_items[0] + k;
    end
    if (save_position < 0) fail("sequence (a): no SAVE queued on lane 0");
    wait_lane_accepted(0, save_position + 2, "sequence (a) lane 0 save for row 5");
    if (accepted_items[1] >= 0 && bench.bin_queue[1].size() > 0 && bench.bin_queue[1][0].gate != 2'(GATE_MANUAL))
      fail("sequence (a): lane 1 left the previous picture early");
    snapshot_wait();
    ahb_read(REG_LANE_STATUS + 4, data);
    if (!data[3] || data[23:16] != 8'(bench.row_tag(picture + 1, 5)))
      fail($sformatf("sequence (a): LANE_STATUS1 %h, expected slot full with tag %h", data, bench.row_tag(picture + 1, 5)));
    gate_release[1]++;
    wait_done($sformatf("sequence (a) %s", decode ? "decoding" : "encoding"));
  endtask

  task automatic pulse_return(int l);
    core_wait(6);
    @(negedge clk_core) ret_ready_pct[l] = 100;
    @(negedge clk_core) ret_ready_pct[l] = 0;
  endtask

  // a decoding picture with ret_ready raised for one cycle at a time until each row's SAVE is
  // taken, so that one request leaves, one word enters, and the SAVE lands behind a held request
  task automatic saves_behind_held_requests(int picture, int rows);
    int save_position [$];
    int start_position [$];
    int lane;
    int first;
    for (int l = 0; l < LANES; l++) saves_behind_full[l] = 0;
    for (int r = 0; r < rows; r++) begin
      lane = r % LANES;
      first = accepted_items[lane] + bench.bin_queue[lane].size();
      bench.gen_words_per_ctu = 7;
      bench.gen_decode(lane, r > 0, 1, 29, r > 0 ? bench.row_tag(picture, r) : 0, 2,
                       r + 1 < rows ? bench.row_tag(picture, r + 1) : -1);
      start_position.push_back(first);
      save_position.push_back(-1);
      for (int k = first - accepted_items[lane]; k < bench.bin_queue[lane].size(); k++)
        if (bench.bin_queue[lane][k].word[63:60] == OP_SAVE) save_position[r] = accepted_items[lane] + k;
    end

    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int pulsed = l;
        begin
          for (int r = pulsed; r < rows; r += LANES) begin
            while (accepted_items[pulsed] <= start_position[r] || ret_queue[pulsed].size() != 0) @(posedge clk_core);
            ret_ready_pct[pulsed] = 0;
            if (save_position[r] >= 0) begin
              while (accepted_items[pulsed] <= save_position[r]) pulse_return(pulsed);
              repeat (3) pulse_return(pulsed);
            end
            ret_ready_pct[pulsed] = 100;
          end
        end
      join_none
    end
    wait_done("wpp: SAVE behind requests held by a full return queue");

    for (int l = 0; l < LANES; l++) begin
      $display("wpp: lane %0d took %0d SAVE words that had waited with bin_ready low", l, saves_behind_full[l]);
      if (saves_behind_full[l] < 2) fail($sformatf("wpp: lane %0d took only %0d SAVE words after waiting with bin_ready low", l, saves_behind_full[l]));
    end
  endtask

  task automatic run_wpp();
    bit slices [16];
    logic [31:0] data;
    bench_start();
    random_knobs(10, 70, 80, 20);
    burst_random = 1'b1;
    bench.gen_fill_pct = 30;
    slices = '{default: 1'b0};
    bench.wpp_picture(1'b0, 1, 6, slices, 2);
    bench.wpp_picture(1'b0, 2, 3, slices);
    slices[2] = 1'b1;
    bench.wpp_picture(1'b0, 3, 5, slices);
    wait_done("wpp encoding pictures of 6, 3 and 5 rows");
    slices = '{default: 1'b0};
    slices[3] = 1'b1;
    bench.wpp_picture(1'b1, 4, 6, slices, 0);
    slices = '{default: 1'b0};
    bench.wpp_picture(1'b1, 5, 3, slices);
    bench.wpp_picture(1'b1, 6, 5, slices);
    wait_done("wpp decoding pictures of 6, 3 and 5 rows");
    wpp_sequence_a(1'b0, 7);
    wpp_sequence_a(1'b1, 9);

    // decoding rows with input so slow that requests, TERM and SAVE queue up behind a starved lane
    random_knobs(0, 100, 100, 96);
    slices = '{default: 1'b0};
    bench.wpp_picture(1'b1, 15, 5, slices, 3);
    wait_done("wpp decoding with slow input");
    random_knobs(10, 70, 80, 20);
    slices = '{default: 1'b0};
    bench.wpp_picture(1'b0, 11, 3, slices);
    bench.wpp_picture(1'b0, 12, 7, slices);
    bench.wpp_picture(1'b1, 13, 3, slices);
    bench.wpp_picture(1'b1, 14, 6, slices);
    wait_done("three-row pictures followed by another picture");
    snapshot_wait();
    ahb_read(REG_ERROR, data);
    if (data !== (32'h1 << (4 * 3 + 1) | 32'h1 << (4 * 1 + 1) | 32'h1 << (4 * 0 + 1)))
      fail($sformatf("ERROR reads %h, expected tag mismatch on lanes 3, 1 and 0 only (%h)", data, 32'h1 << 13 | 32'h1 << 5 | 32'h1 << 1));
    ahb_write(REG_ERROR, data);
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after W1C");
    ahb_expect(REG_STATUS, 32'h000f_0f00, 32'h0, "STATUS after the pictures (busy and slot full)");

    random_knobs(0, 100, 100, 0);
    bench.gen_fill_pct = 0;
    saves_behind_held_requests(16, 9);
  endtask

  // 4: hazards


  task automatic run_hazards();
    int contexts [$];
    cabac_coder c;
    cabac_coder e;
    context_set_t set;
    logic [63:0] requests [$];
    byte unsigned stream [$];
    int init_type;
    int qp;
    bench_start();
    random_knobs(0, 100, 100, 0);
    bench.gen_fill_pct = 50;

    // decoding first, so that the pacing of same-word chains starts from its reset state,
    // with the input buffered first and every return timed
    for (int l = 0; l < LANES; l++) timing_mode[l] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      bench.hazard_contexts(contexts);
      init_type = (l + 1) % 3;
      qp = 40 - 5 * l;
      set = table_set(bench.model.table_words, init_type, qp);
      e = new();
      e.encode_start(set);
      requests.delete();
      foreach (contexts[i]) begin
        e.encode_decision(contexts[i], bench.chance(50) ? most_probable(e.contexts[contexts[i]]) : $urandom_range(0, 1));
        requests.push_back(word_dctx(contexts[i]));
        if (i % 7 == 3) begin
          e.encode_bypass($urandom_range(0, 1));
          requests.push_back(word_dbyp(1));
        end
      end
      e.encode_terminate(1'b1);
      requests.push_back(word_term(1'b0));
      e.encode_flush();
      stream = e.bytes;
      bench.queue_input(l, stream);
      bench.send_word(l, word_start(1'b1, 1'b0, init_type, qp, 0));
      foreach (requests[i]) bench.send_word(l, requests[i], i == 0 ? GATE_INPUT : GATE_NONE);
      bench.send_word(l, word_end());
    end
    wait_done("hazards while decoding");
    for (int l = 0; l < LANES; l++) begin
      $display("hazards: lane %0d %0d returns latency-checked, %0d same-word waits", l, latency_checked[l], latency_waits[l]);
      if (latency_checked[l] < 300) fail($sformatf("lane %0d: only %0d hazard returns were latency-checked", l, latency_checked[l]));
    end

    // encoding, back to back
    for (int l = 0; l < LANES; l++) begin
      bench.hazard_contexts(contexts);
      init_type = l % 3;
      qp = 22 + 3 * l;
      bench.send_word(l, word_start(1'b0, 1'b0, init_type, qp, 0));
      c = bench.model.coder[l];
      foreach (contexts[i]) begin
        if (bench.chance(25)) bench.send_word(l, word_bin(1'b1, contexts[i], $urandom_range(0, 1), $urandom_range(1, 4), 4'($urandom)));
        else bench.send_word(l, word_bin(1'b1, contexts[i], bench.chance(50) ? most_probable(c.contexts[contexts[i]]) : $urandom_range(0, 1), 0, 4'h0));
      end
      bench.send_word(l, word_term(1'b1));
      bench.send_word(l, word_end());
    end
    wait_done("hazards while encoding");

    // again with gaps and back-pressure
    for (int l = 0; l < LANES; l++) timing_mode[l] = 1'b0;
    random_knobs(15, 60, 70, 20);
    for (int l = 0; l < LANES; l++) begin
      bench.gen_words_per_ctu = 40;
      bench.gen_context_base = 2 * $urandom_range(0, 255);
      bench.gen_context_pool = 4;
      bench.gen_pct_repeat = 60;
      if (l % 2 == 0) bench.gen_encode(l, 1'b0, 1, 35, 0, 3);
      else bench.gen_decode(l, 1'b0, 1, 35, 0, 3);
    end
    wait_done("hazards with gaps");

    // encoding with gaps in bin_valid and m_axis always ready
    random_knobs(30, 100, 100, 0);
    bench.gen_words_per_ctu = 50;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    bench.gen_pct_context_only = 60;
    bench.gen_pct_context_bypass = 30;
    bench.gen_mps_pct = 80;
    for (int l = 0; l < LANES; l++) begin
      steady_check[l] = 1'b1;
      bench.gen_encode(l, 1'b0, (l + 2) % 3, 24 + 4 * l, 0, 3);
      if (bench.model.coder[l].outstanding_peak > 54)
        fail($sformatf("hazards: lane %0d stimulus has a run of %0d outstanding bits, which may hold the lane", l, bench.model.coder[l].outstanding_peak));
    end
    wait_done("hazards: encoding with gaps in bin_valid");
    for (int l = 0; l < LANES; l++) begin
      steady_check[l] = 1'b0;
      $display("hazards: lane %0d kept bin_ready high for %0d encoding cycles, %0d of them without a word", l, steady_cycles[l], steady_gaps[l]);
      if (steady_gaps[l] < 20) fail($sformatf("hazards: lane %0d saw only %0d gaps in bin_valid while encoding", l, steady_gaps[l]));
    end
  endtask

  // 5: init



  task automatic wait_pass_running();
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      ahb_read(REG_STATUS, data);
      reads++;
      if (reads > 100) fail("STATUS bit 1 (initialization pass running) never read as set during a pass");
    end while (!data[1]);
  endtask

  task automatic run_init();
    int position [LANES];
    longint start_cycle;
    int qps [8];
    int n;
    int index;
    logic [29:0] old_word;
    logic [29:0] new_word;
    logic [31:0] data;
    int resp;
    int write_id;
    int read_id;
    int first_id;
    int overlaps;
    bench_start();
    random_knobs(5, 100, 90, 0);

    // leave every context of every lane in another state first
    for (int l = 0; l < LANES; l++) bench.init_substream(l, 2, 5 + l, 1);
    wait_done("init: conditioning substreams");

    // lanes 1, 2 and 3 ask 100, 255 and 50 cycles after lane 0, lane 3 with another QP
    for (int l = 0; l < LANES; l++) position[l] = accepted_items[l];
    bench.init_substream(0, 1, 32, 3);
    bench.init_substream(1, 1, 32, 3, GATE_MANUAL, 1);
    bench.init_substream(2, 1, 32, 3, GATE_MANUAL, 1);
    bench.init_substream(3, 1, 33, 3, GATE_MANUAL, 1);
    wait_lane_accepted(0, position[0] + 1, "init: lane 0 START");
    start_cycle = cycle;
    fork
      begin
        while (cycle < start_cycle + 49) @(posedge clk_core);
        gate_release[3] = 1;
      end
      begin
        while (cycle < start_cycle + 99) @(posedge clk_core);
        gate_release[1] = 1;
      end
      begin
        while (cycle < start_cycle + 254) @(posedge clk_core);
        gate_release[2] = 1;
      end
    join
    wait_done("init: STARTs 100 cycles apart");

    // initTypes 0, 1 and 2 with QP below 0, inside and above 63
    qps = '{-128, -10, 0, 16, 37, 63, 64, 127};
    n = 0;
    for (int t = 0; t < 3; t++) begin
      foreach (qps[q]) begin
        bench.init_substream(n % LANES, t, qps[q], 1);
        n++;
      end
    end
    wait_done("init: initTypes and QPs");

    // a table write and a table read against running passes
    index = 77;
    old_word = bench.model.table_words[index];
    new_word = ~old_word;
    ahb_write(REG_TABLE_INDEX, 32'(index));
    bench.init_substream(0, 0, 20, 1, GATE_MANUAL, 2);
    gate_release[0] = 2;
    wait_pass_running();
    ahb_access(REG_TABLE_DATA, 1'b1, {2'b00, new_word}, SIZE_WORD, data, resp);
    if (resp != RESP_OKAY) fail("table write against a running pass ended with an ERROR response");
    $display("init: table write against a running pass waited %0d fabric cycles", ahb_result_waits[(ahb_issued - 1) % 256]);
    bench.model.table_words[index] = new_word;
    ahb_write(REG_TABLE_INDEX, 32'(index));
    bench.init_substream(1, 0, 20, 1, GATE_MANUAL, 2);
    gate_release[1] = 2;
    wait_pass_running();
    ahb_access(REG_TABLE_DATA, 1'b0, '0, SIZE_WORD, data, resp);
    if (resp != RESP_OKAY) fail("table read against a running pass ended with an ERROR response");
    $display("init: table read against a running pass waited %0d fabric cycles", ahb_result_waits[(ahb_issued - 1) % 256]);
    if (data[29:0] !== new_word) fail($sformatf("table read against a running pass returned %h, expected %h", data, new_word));
    wait_done("init: table access against passes");
    bench.init_substream(2, 0, 20, 1);
    wait_done("init: pass after the table write");

    // a pass that falls due while a table write waits behind the running pass comes after the write
    index = 150;
    new_word = ~bench.model.table_words[index];
    ahb_write(REG_TABLE_INDEX, 32'(index));
    position[3] = accepted_items[3];
    bench.init_substream(2, 2, 45, 1, GATE_MANUAL, 3);
    bench.model.table_words[index] = new_word;
    bench.init_substream(3, 1, 12, 1, GATE_MANUAL, 3);
    gate_release[2] = 3;
    wait_pass_running();
    write_id = ahb_push(REG_TABLE_DATA, 1'b1, {2'b00, new_word});
    while (data_phase_id != write_id) @(posedge clk_fabric);
    gate_release[3] = 3;
    wait_lane_accepted(3, position[3] + 1, "init: lane 3 START while a table write waits");
    ahb_wait(write_id, data, resp);
    if (resp != RESP_OKAY) fail("table write behind a running pass ended with an ERROR response");
    wait_done("init: pass that fell due while a table write waited");

    // the same with a table read, whose word the following pass must not overwrite
    index = 151;
    ahb_write(REG_TABLE_INDEX, 32'(index));
    position[1] = accepted_items[1];
    bench.init_substream(0, 0, 50, 1, GATE_MANUAL, 3);
    bench.init_substream(1, 2, 8, 1, GATE_MANUAL, 3);
    gate_release[0] = 3;
    wait_pass_running();
    read_id = ahb_push(REG_TABLE_DATA, 1'b0, '0);
    while (data_phase_id != read_id) @(posedge clk_fabric);
    gate_release[1] = 3;
    wait_lane_accepted(1, position[1] + 1, "init: lane 1 START while a table read waits");
    ahb_wait(read_id, data, resp);
    if (resp != RESP_OKAY || data[29:0] !== bench.model.table_words[index])
      fail($sformatf("table read behind a running pass, with another pass due, gave %h with response %0d, expected %h", data, resp, bench.model.table_words[index]));
    wait_done("init: pass that fell due while a table read waited");

    // a pass falling due during a table read: the START is released 2 to 24 core cycles into the
    // read's data phase, so in some steps the pass becomes due while the read is being done
    overlaps = 0;
    for (int offset = 2; offset <= 24; offset += 2) begin
      int l;
      int gate;
      int start_at;
      l = (offset / 2) % LANES;
      index = 300 + offset / 2;
      gate = gate_release[l] + 1;
      ahb_write(REG_TABLE_INDEX, 32'(index));
      start_at = accepted_items[l] + bench.bin_queue[l].size();
      bench.send_word(l, word_start(1'b0, 1'b0, offset % 3, 20 + offset, 0), GATE_MANUAL, gate);
      bench.send_word(l, word_term(1'b1));
      bench.send_word(l, word_end());
      read_id = ahb_push(REG_TABLE_DATA, 1'b0, '0);
      while (data_phase_id != read_id) @(posedge clk_fabric);
      core_wait(offset);
      gate_release[l] = gate;
      ahb_wait(read_id, data, resp);
      if (resp != RESP_OKAY || data[29:0] !== bench.model.table_words[index])
        fail($sformatf("table read with lane %0d's START released %0d core cycles into it gave %h with response %0d, expected %h",
                       l, offset, data, resp, bench.model.table_words[index]));
      if (accepted_items[l] > start_at && cycle - last_start_cycle[l] >= 10 && ahb_result_waits[read_id % 256] < 30) overlaps++;
      wait_done("init: pass falling due during a table read");
    end
    $display("init: %0d table reads of 12 ended at least 10 core cycles after a START from the table, without waiting for its pass", overlaps);
    if (overlaps < 4) fail($sformatf("init: only %0d table reads had a pass fall due while they were done", overlaps));

    // every table word read back by TABLE_DATA reads back to back
    ahb_write(REG_TABLE_INDEX, 32'd0);
    for (int chunk = 0; chunk < CONTEXTS; chunk += 128) begin
      first_id = ahb_issued;
      for (int i = 0; i < 128; i++) void'(ahb_push(REG_TABLE_DATA, 1'b0, '0));
      ahb_wait(first_id + 127, data, resp);
      for (int i = 0; i < 128; i++) begin
        if (ahb_result_resp[(first_id + i) % 256] != RESP_OKAY || ahb_result_data[(first_id + i) % 256][29:0] !== bench.model.table_words[chunk + i])
          fail($sformatf("TABLE_DATA read back to back at index %0d gave %h with response %0d, expected %h", chunk + i,
                         ahb_result_data[(first_id + i) % 256], ahb_result_resp[(first_id + i) % 256], bench.model.table_words[chunk + i]));
      end
    end
  endtask

  // 6: drain

  task automatic run_drain();
    int finished_before;
    int end_positions [LANES];
    int gates [LANES];
    int gate;
    bench_start();
    random_knobs(0, 100, 100, 0);

    // END with m_axis_tready low, then START in each direction, after a long substream and
    // after one whose last words fit in the output stage
    for (int shape = 0; shape < 4; shape++) begin
      m_hold = 1'b1;
      finished_before = substreams_received[0];
      bench.gen_words_per_ctu = shape < 2 ? 150 : 2;
      bench.gen_encode(0, 1'b0, 1, 30, 0, 2);
      bench.gen_words_per_ctu = 30;
      if (shape % 2 == 0) bench.gen_encode(0, 1'b0, 2, 31, 0, 2);
      else bench.gen_decode(0, 1'b0, 2, 31, 0, 2);
      core_wait(1500);
      if (substreams_received[0] != finished_before) fail("drain: a substream left m_axis while m_axis_tready was low");
      m_hold = 1'b0;
      wait_done($sformatf("drain: START %s after END with m_axis_tready low", shape % 2 == 0 ? "encoding" : "decoding"));
    end

    // decoding boundary on every lane: all of A in the buffer, END, then B
    for (int l = 0; l < LANES; l++) begin
      bench.gen_words_per_ctu = 200;
      bench.gen_decode(l, 1'b0, 0, 25 + l, 0, 3, -1, -1, GATE_INPUT, 0, -1, 0, 30);
      bench.gen_words_per_ctu = 40;
      bench.gen_decode(l, 1'b0, 0, 25 + l, 0, 2);
    end
    wait_done("drain: END with the input buffered, then B");

    // decoding boundary on every lane: END before A's tlast, then B
    for (int l = 0; l < LANES; l++) begin
      bench.gen_words_per_ctu = 300;
      gates[l] = dma_gate_release[l] + 1;
      bench.gen_decode(l, 1'b0, 1, 28 + l, 0, 3, -1, -1, GATE_NONE, 0, 8, gates[l], 40);
      end_positions[l] = accepted_items[l] + bench.bin_queue[l].size();
      bench.gen_words_per_ctu = 40;
      bench.gen_decode(l, 1'b0, 1, 28 + l, 0, 2);
    end
    for (int l = 0; l < LANES; l++) wait_lane_accepted(l, end_positions[l], "drain: END before tlast");
    core_wait(100);
    for (int l = 0; l < LANES; l++) dma_gate_release[l] = gates[l];
    wait_done("drain: END before tlast, then B");

    // two 8-word bursts back to back into one decoding lane while it decodes
    timing_mode[3] = 1'b1;
    bench.gen_words_per_ctu = 500;
    bench.gen_pct_dctx = 40;
    bench.gen_pct_pair = 60;
    bench.gen_mps_pct = 50;
    gate = dma_gate_release[3] + 1;
    bench.gen_decode(3, 1'b0, 2, 33, 0, 4, -1, -1, GATE_MANUAL, 1, 24, gate);
    while (delivered_words[3] < 24 || !s_axis_room[3]) @(posedge clk_core);
    core_wait(40);
    gate_release[3] = 1;
    core_wait(60);
    require_tready = 1'b1;
    dma_gate_release[3] = gate;
    while (delivered_words[3] < 40 && bench.dma_queue[3].size() > 0) @(posedge clk_core);
    require_tready = 1'b0;
    wait_done("drain: back-to-back bursts");
    $display("drain: lane 3 %0d returns latency-checked during the bursts, %0d same-word waits", latency_checked[3], latency_waits[3]);
    if (latency_checked[3] < 100) fail("drain: too few latency-checked returns around the bursts");
  endtask

  // 7: reset_core

  function automatic int ahb_push(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = SIZE_WORD);
    ahb_item_t item;
    int id;
    id = ahb_issued++;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.id = 32'(id);
    ahb_done[id % 256] = 1'b0;
    ahb_queue.push_back(item);
    return id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] data, output int resp);
    while (!ahb_done[id % 256]) @(posedge clk_fabric);
    data = ahb_result_data[id % 256];
    resp = ahb_result_resp[id % 256];
  endtask

  task automatic run_reset_core();
    int gate;
    int position;
    int reads;
    longint start_cycle;
    int table_id;
    int ctrl_id;
    int after_id;
    logic [31:0] data;
    int resp;
    bench_start();
    random_knobs(10, 100, 80, 0);

    // mid-traffic: two encoding lanes, one of them leaving a set in lane 2's slot, a decoding
    // lane with a DMA burst half sent and its returns held
    bench.gen_words_per_ctu = 30;
    bench.gen_encode(0, 1'b0, 0, 30, 0, 40);
    bench.gen_encode(1, 1'b0, 1, 27, 0, 40, 8'h55);
    gate = dma_gate_release[2] + 1;
    bench.gen_words_per_ctu = 200;
    bench.gen_decode(2, 1'b0, 2, 33, 0, 4, -1, -1, GATE_NONE, 0, 12, gate);
    ret_ready_pct[2] = 0;
    while (delivered_words[2] < 12 || accepted_items[1] < 100 || accepted_items[0] < 200) @(posedge clk_core);

    // a table access waiting behind lane 3's initialization pass
    position = accepted_items[3];
    bench.send_word(3, word_start(1'b0, 1'b0, 0, 40, 0));
    wait_lane_accepted(3, position + 1, "reset_core: lane 3 START");
    ahb_write(REG_CTRL, 32'h0000_0007);
    wait_pass_running();
    ahb_write(REG_TABLE_INDEX, 32'd5);
    table_id = ahb_push(REG_TABLE_DATA, 1'b0, '0);
    while (data_phase_id != table_id) @(posedge clk_fabric);
    core_wait(12);
    if (ahb_done[table_id % 256]) fail("reset_core: the table read finished before the reset, so no pass held it");

    // core reset alone
    #(period_ns * 0.23);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_time = $realtime;
    clear_bench_core_side();
    dma_gate_release[2] = gate;
    ahb_wait(table_id, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("reset_core: table read waiting at the core reset ended with response %0d, not ERROR", resp));
    ahb_write(REG_TABLE_INDEX, 32'd6);
    ahb_access(REG_TABLE_DATA, 1'b1, ~{2'b00, bench.model.table_words[6]}, SIZE_WORD, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("reset_core: table write during the core reset ended with response %0d, not ERROR", resp));
    ahb_expect(REG_TABLE_INDEX, '1, 32'd6, "TABLE_INDEX after a TABLE_DATA write that ended with ERROR");
    ahb_write(REG_TABLE_INDEX, 32'd5);
    snapshot_wait();
    ahb_expect(REG_STATUS, 32'h1, 32'h0, "STATUS bit 0 (core side ready) during the core reset");
    core_wait(20);

    // bin words, an s_axis word and AHB accesses in the first cycle after the release, with
    // lane 3's enable clear since before the reset
    ret_ready_pct[2] = 100;
    bench.gen_words_per_ctu = 10;
    bench.gen_encode(0, 1'b0, 1, 30, 0, 2);
    bench.gen_encode(3, 1'b0, 2, 31, 0, 2);
    ctrl_id = ahb_push(REG_CTRL, 1'b0, '0);
    after_id = ahb_push(REG_TABLE_DATA, 1'b0, '0);
    release_core_reset();
    if (!s_axis_tvalid || s_axis_tdest != 3'd2) fail("reset_core: the DMA burst was not waiting at the release");
    ahb_wait(ctrl_id, data, resp);
    if (resp != RESP_OKAY || data[3:0] != 4'h7) fail($sformatf("reset_core: CTRL read after the release gave %h, response %0d", data, resp));
    ahb_wait(after_id, data, resp);
    if (resp == RESP_OKAY && data[29:0] !== bench.model.table_words[5])
      fail($sformatf("reset_core: TABLE_DATA read after the release gave %h, expected %h", data, bench.model.table_words[5]));
    $display("reset_core: TABLE_DATA read in the first cycle after the release ended with %0s", resp == RESP_OKAY ? "OKAY" : "ERROR");
    wait_core_ready();
    core_wait(400);
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS + 12'd12, 32'h7, 32'h0, "LANE_STATUS3 with its enable clear after the core reset");
    if (bench.expect_length[3].size() == 0) fail("reset_core: lane 3 coded a substream with its enable clear");
    ahb_write(REG_CTRL, 32'h0000_000f);
    wait_done("reset_core: first substreams after the reset");

    // what the reset cleared and what it kept
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h1 << (4 * 2 + 3), "ERROR after the core reset (stray words of the finished burst only)");
    for (int l = 0; l < LANES; l++) begin
      ahb_expect(REG_STALL_COUNT + 12'(4 * l), '1, 32'h0, "STALL_COUNT after the core reset");
      ahb_expect(REG_LANE_STATUS + 12'(4 * l), 32'h0000_3fff, 32'h0, "LANE_STATUS after the core reset");
    end
    ahb_expect(REG_STATUS, 32'h000f_ff03, 32'h0000_0001, "STATUS after the core reset");
    ahb_expect(REG_CTRL, '1, 32'h0000_000f, "CTRL kept through the core reset");
    check_table_word(5);
    check_table_word(6);
    check_table_word(300);
    ahb_write(REG_ERROR, 32'hffff_ffff);

    // slots start empty: lane 2 must restore the new set, not the one saved before the reset
    bench.gen_words_per_ctu = 12;
    bench.gen_encode(1, 1'b0, 2, 45, 0, 2, 8'h66);
    bench.gen_encode(2, 1'b1, 0, 0, 8'h66, 2);
    bench.gen_decode(3, 1'b0, 1, 50, 0, 3);
    wait_done("reset_core: lanes after the reset");
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after the post-reset substreams");

    // a core reset while lane 2 copies a set from its slot into its context store (256 cycles):
    // the reset ends the copy, and lane 2 then restores the next set that it is sent
    bench.gen_encode(1, 1'b0, 1, 38, 0, 2, 8'h77);
    wait_done("reset_core: lane 1 saving the set that lane 2 copies at the reset");
    reads = 0;
    do begin
      snapshot_wait();
      ahb_read(REG_LANE_STATUS + 12'd8, data);
      reads++;
      if (reads > 20) fail("reset_core: lane 2's slot never filled with lane 1's set");
    end while (!data[3]);
    position = accepted_items[2];
    bench.gen_encode(2, 1'b1, 0, 0, 8'h77, 2);
    wait_lane_accepted(2, position + 1, "reset_core: lane 2 START from the snapshot");
    start_cycle = cycle;
    core_wait(80);
    ahb_expect(REG_LANE_STATUS + 12'd8, 32'h00ff_000f, 32'h0077_0009,
               "LANE_STATUS2 (loading, slot full with tag 77) while lane 2 copies its slot");
    if (cycle - start_cycle > 230)
      fail($sformatf("reset_core: the reset would come %0d cycles after lane 2's START, past the end of its copy", cycle - start_cycle));
    #(period_ns * 0.23);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_time = $realtime;
    clear_bench_core_side();
    $display("reset_core: second core reset %0d cycles after lane 2's START from the snapshot", cycle - start_cycle);
    core_wait(20);
    release_core_reset();
    wait_core_ready();
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS + 12'd8, 32'h0000_000f, 32'h0, "LANE_STATUS2 after a core reset during its copy");
    bench.gen_encode(1, 1'b0, 2, 41, 0, 2, 8'h88);
    bench.gen_encode(2, 1'b1, 0, 0, 8'h88, 2);
    wait_done("reset_core: lane 2 restoring the first set after a core reset during its copy");
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after lane 2's restore that followed the second core reset");
  endtask

  // 8: reset_fabric

  task automatic fabric_reset_in_write(int index, int phase, bit drive_during, bit late_enable);
    logic [29:0] old_word;
    logic [29:0] new_word;
    logic [31:0] data;
    int resp;
    int id;
    int ctrl_write;
    int ctrl_read;
    old_word = bench.model.table_words[index];
    new_word = ~old_word;
    ahb_write(REG_TABLE_INDEX, 32'(index));
    id = ahb_push(REG_TABLE_DATA, 1'b1, {2'b00, new_word});
    while (data_phase_id != id) @(posedge clk_fabric);
    repeat (phase) @(posedge clk_fabric);
    fabric_reset_drive = drive_during;
    fabric_reset_request = 1'b1;
    fabric_wait(4);
    if (!late_enable) begin
      ctrl_write = ahb_push(REG_CTRL, 1'b1, 32'h0000_000f);
      ctrl_read = ahb_push(REG_CTRL, 1'b0, '0);
    end
    fabric_reset_request = 1'b0;
    fabric_reset_drive = 1'b0;
    ahb_wait(id, data, resp);
    if (resp == RESP_ERROR) fail("reset_fabric: table write cut by the reset ended with an ERROR response");
    if (!late_enable) begin
      ahb_wait(ctrl_write, data, resp);
      if (resp != RESP_OKAY) fail("reset_fabric: CTRL write in the first cycle after the reset was not accepted");
      ahb_wait(ctrl_read, data, resp);
      if (resp != RESP_OKAY || data !== 32'h0000_000f) fail($sformatf("reset_fabric: CTRL read right after the reset gave %h, response %0d", data, resp));
    end else begin
      ahb_expect(REG_CTRL, '1, 32'h0, "CTRL after ahb_hresetn");
      bench.gen_words_per_ctu = 6;
      bench.gen_encode(3, 1'b0, 0, 30, 0, 1);
      core_wait(400);
      snapshot_wait();
      ahb_expect(REG_LANE_STATUS + 12'd12, 32'h7, 32'h0, "lane 3 state while its enable is 0 after ahb_hresetn");
      if (bench.expect_length[3].size() == 0) fail("reset_fabric: lane 3 coded a substream while its enable was 0");
      ahb_write(REG_CTRL, 32'h0000_000f);
    end
    wait_core_ready();
    if (drive_during) ahb_expect(REG_TABLE_INDEX, '1, 32'h0, "TABLE_INDEX after a write presented during ahb_hresetn");
    ahb_write(REG_TABLE_INDEX, 32'(index));
    ahb_read(REG_TABLE_DATA, data);
    if (data[29:0] !== old_word && data[29:0] !== new_word)
      fail($sformatf("reset_fabric: table word %0d reads %h, neither the old %h nor the new %h", index, data, old_word, new_word));
    bench.model.table_words[index] = data[29:0];
  endtask

  task automatic run_reset_fabric();
    int position;
    int waits;
    logic [31:0] data;
    int resp;
    bench_start();
    random_knobs(10, 80, 80, 10);
    burst_random = 1'b1;

    // substreams that must run through every fabric reset untouched
    bench.gen_words_per_ctu = 60;
    bench.gen_encode(0, 1'b0, 0, 30, 0, 60);
    bench.gen_encode(1, 1'b0, 1, 25, 0, 60);
    bench.gen_decode(2, 1'b0, 2, 35, 0, 40);
    while (accepted_items[0] < 5 || accepted_items[1] < 5 || accepted_items[2] < 5) @(posedge clk_core);
    core_wait(100);

    ahb_write(REG_TABLE_INDEX, 32'd300);
    ahb_access(REG_TABLE_DATA, 1'b1, {2'b00, bench.model.table_words[300]}, SIZE_WORD, data, resp);
    if (resp != RESP_OKAY) fail("reset_fabric: undisturbed table write ended with an ERROR response");
    waits = ahb_result_waits[(ahb_issued - 1) % 256];
    $display("reset_fabric: an undisturbed TABLE_DATA write holds ahb_hreadyout low for %0d fabric cycles", waits);
    for (int phase = 0; phase <= waits + 1; phase++)
      fabric_reset_in_write(301 + phase, phase, phase == 1, phase == 2);

    // a write waiting behind an initialization pass
    for (int k = 0; k < 3; k++) begin
      position = accepted_items[3];
      bench.gen_words_per_ctu = 20;
      bench.gen_encode(3, 1'b0, k, 10 + k, 0, 2);
      wait_lane_accepted(3, position + 1, "reset_fabric: lane 3 START");
      wait_pass_running();
      fabric_reset_in_write(400 + k, 2 + 9 * k, 1'b0, 1'b0);
    end
    for (int l = 0; l < 2; l++)
      if (bench.expect_length[l].size() == 0) fail($sformatf("reset_fabric: lane %0d finished before the last reset, so the bench did not test it across every reset", l));
    if (tlasts_delivered[2] == 0 && bench.bin_queue[2].size() == 0) fail("reset_fabric: lane 2 finished before the last reset");
    wait_done("reset_fabric: substreams across fabric resets");

    // the table after all resets
    for (int i = 300; i < 300 + waits + 3; i++) check_table_word(i);
    position = accepted_items[0];
    bench.gen_words_per_ctu = 4;
    bench.init_substream(0, 0, 30, 1);
    wait_done("reset_fabric: initialization from the table after the resets");
  endtask

  // 9: registers

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] expected_error;
    int resp;
    int position;
    int gate;
    logic [11:0] unlisted [8];
    logic [11:0] unaligned [8];
    cabac_coder e;
    byte unsigned stream [$];
    bench_start();
    random_knobs(0, 100, 100, 0);

    // map, unlisted offsets and transfer sizes
    ahb_expect(REG_ID, '1, 32'h4C5A_0000 + (LANES << 8), "ID");
    unlisted = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h050, 12'h060, 12'h100, 12'hFFC};
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], 32'hffff_ffff);
      ahb_expect(unlisted[i], '1, 32'h0, "unlisted offset");
    end
    ahb_write(REG_TABLE_INDEX, 32'd40);
    unaligned = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h015, 12'h016, 12'h00D, 12'h043};
    foreach (unaligned[i]) begin
      ahb_write(unaligned[i], 32'hffff_ffff);
      ahb_expect(unaligned[i], '1, 32'h0, "offset that is not a multiple of 4");
    end
    ahb_expect(REG_CTRL, '1, 32'h0000_000f, "CTRL after writes to offsets that are not multiples of 4");
    ahb_expect(REG_TABLE_INDEX, '1, 32'd40, "TABLE_INDEX after accesses to offsets that are not multiples of 4");
    ahb_write(REG_TABLE_DATA, {2'b11, bench.model.table_words[40]});
    ahb_write(REG_TABLE_INDEX, 32'd40);
    ahb_expect(REG_TABLE_DATA, '1, {2'b00, bench.model.table_words[40]}, "TABLE_DATA 40 after a write with bits 31:30 set");
    ahb_write(REG_CTRL, 32'hffff_ffff);
    ahb_expect(REG_CTRL, '1, 32'h0000_000f, "CTRL after writing all ones");
    ahb_write(REG_CTRL, 32'h0000_0005);
    ahb_expect(REG_CTRL, '1, 32'h0000_0005, "CTRL");
    ahb_write(REG_CTRL, 32'h0000_000f);
    ahb_access(REG_CTRL, 1'b1, 32'h0, SIZE_BYTE, data, resp);
    if (resp != RESP_ERROR) fail("byte write to CTRL did not end with ERROR");
    ahb_access(REG_ID, 1'b0, 32'h0, SIZE_HALF, data, resp);
    if (resp != RESP_ERROR) fail("halfword read of ID did not end with ERROR");
    ahb_write(REG_TABLE_INDEX, 32'd20);
    ahb_access(REG_TABLE_INDEX, 1'b1, 32'd3, SIZE_HALF, data, resp);
    if (resp != RESP_ERROR) fail("halfword write to TABLE_INDEX did not end with ERROR");
    ahb_access(REG_TABLE_DATA, 1'b1, 32'h0, SIZE_BYTE, data, resp);
    if (resp != RESP_ERROR) fail("byte write to TABLE_DATA did not end with ERROR");
    ahb_expect(REG_CTRL, '1, 32'h0000_000f, "CTRL after a byte write");
    ahb_expect(REG_TABLE_INDEX, 32'h1ff, 32'd20, "TABLE_INDEX after refused transfers");
    ahb_expect(REG_TABLE_DATA, 32'h3fff_ffff, {2'b00, bench.model.table_words[20]}, "TABLE_DATA after a refused byte write");
    ahb_write(REG_TABLE_INDEX, 32'd510);
    ahb_expect(REG_TABLE_DATA, 32'h3fff_ffff, {2'b00, bench.model.table_words[510]}, "TABLE_DATA 510");
    ahb_expect(REG_TABLE_INDEX, 32'h1ff, 32'd511, "TABLE_INDEX increment");
    ahb_expect(REG_TABLE_DATA, 32'h3fff_ffff, {2'b00, bench.model.table_words[511]}, "TABLE_DATA 511");
    ahb_expect(REG_TABLE_INDEX, 32'h1ff, 32'd0, "TABLE_INDEX wrap");
    snapshot_wait();
    ahb_expect(REG_STATUS, 32'hffff_ffff, 32'h0000_0001, "STATUS with every lane idle");
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after reset");
    for (int l = 0; l < LANES; l++) begin
      ahb_expect(REG_STALL_COUNT + 12'(4 * l), '1, 32'h0, "STALL_COUNT after reset");
      ahb_expect(REG_LANE_STATUS + 12'(4 * l), 32'h0000_3fff, 32'h0, "LANE_STATUS of an idle lane");
    end

    // error flags
    expected_error = '0;
    bench.send_word(0, word_bin(1'b1, 3, 1'b0, 0, 4'h0));
    bench.send_word(1, word_start(1'b0, 1'b0, 3, 30, 0));
    expected_error |= 32'h1 | 32'h1 << 4;
    bench.send_word(2, word_start(1'b0, 1'b0, 1, 30, 0));
    bench.send_word(2, word_bin(1'b1, 7, 1'b1, 1, 4'h8));
    bench.send_word(2, word_dctx(7));
    bench.send_word(2, word_bin(1'b0, 0, 1'b0, 5, 4'hf));
    bench.send_word(2, {4'h0, 60'h0});
    bench.send_word(2, {4'h9, 60'h0});
    bench.send_word(2, word_start(1'b0, 1'b0, 0, 30, 0));
    bench.send_word(2, word_bin(1'b1, 8, 1'b0, 2, 4'h4));
    bench.send_word(2, word_term(1'b1));
    bench.send_word(2, word_end());
    expected_error |= 32'h1 << 8;
    e = new();
    e.encode_start(table_set(bench.model.table_words, 2, 44));
    e.encode_decision(9, 1'b0);
    e.encode_bypass(1'b1);
    e.encode_bypass(1'b0);
    e.encode_terminate(1'b1);
    e.encode_flush();
    stream = e.bytes;
    bench.queue_input(3, stream);
    bench.send_word(3, word_start(1'b1, 1'b0, 2, 44, 0));
    bench.send_word(3, word_bin(1'b1, 9, 1'b0, 0, 4'h0));
    bench.send_word(3, word_dctx(9));
    bench.send_word(3, word_dbyp(3));
    bench.send_word(3, word_dbyp(0));
    bench.send_word(3, word_dbyp(2));
    bench.send_word(3, word_term(1'b0));
    bench.send_word(3, word_end());
    expected_error |= 32'h1 << 12;
    wait_done("registers: bad commands");
    stray_queue.push_back('{data: 64'h1234, dest: 3'd0});
    stray_queue.push_back('{data: 64'h5678, dest: 3'd4});
    stray_queue.push_back('{data: 64'h9abc, dest: 3'd7});
    expected_error |= 32'h1 << 3 | 32'h1 << 31;
    bench.gen_words_per_ctu = 8;
    bench.gen_encode(0, 1'b0, 1, 30, 0, 3, 8'h22, 8'h21);
    bench.gen_encode(1, 1'b1, 0, 0, 8'h22, 2);
    expected_error |= 32'h1 << 5;
    wait_done("registers: stray words and tag mismatch");
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, expected_error, "ERROR flags");
    ahb_write(REG_ERROR, 32'h1 << 4 | 32'h1 << 31);
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, expected_error & ~(32'h1 << 4 | 32'h1 << 31), "ERROR after clearing two bits");
    ahb_write(REG_ERROR, 32'hffff_ffff);
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after clearing all bits");

    // slot full, tag and decoding status
    bench.gen_words_per_ctu = 6;
    bench.gen_encode(2, 1'b0, 0, 30, 0, 2, 8'h3c);
    wait_done("registers: SAVE into an idle lane's slot");
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS + 12'd12, 32'h00ff_000f, 32'h003c_0008, "LANE_STATUS3 with a full slot");
    ahb_expect(REG_STATUS, 32'h000f_0000, 32'h0008_0000, "STATUS slot full bits");
    gate = dma_gate_release[3] + 1;
    bench.gen_words_per_ctu = 200;
    bench.gen_decode(3, 1'b1, 0, 0, 8'h3c, 2, -1, -1, GATE_MANUAL, 1, 2, gate);
    while (delivered_words[3] < 2) @(posedge clk_core);
    core_wait(400);
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS + 12'd12, 32'h0000_200f, 32'h0000_2003, "LANE_STATUS3 decoding with its input open");
    ahb_expect(REG_STATUS, 32'h000f_ff00, 32'h0000_8800, "STATUS with lane 3 decoding");
    gate_release[3] = 1;
    dma_gate_release[3] = gate;
    wait_done("registers: decoding status");

    // stall counters against a lane held by a full buffer
    bench.gen_words_per_ctu = 8000;
    bench.gen_pct_context_only = 0;
    bench.gen_pct_context_bypass = 100;
    bench.gen_mps_pct = 50;
    m_hold = 1'b1;
    position = accepted_items[1];
    bench.gen_encode(1, 1'b0, 2, 20, 0, 1);
    wait_lane_accepted(1, position + 20, "registers: stall substream");
    held_cycles[1] = 0;
    while (held_cycles[1] < 3000) @(posedge clk_core);
    snapshot_wait();
    ahb_read(REG_LANE_STATUS + 12'd4, data);
    if (data[2:0] != 3'd2 || data[12:4] < 9'd240)
      fail($sformatf("LANE_STATUS1 %h while held by a full buffer: expected state 2 and a level near 256", data));
    ahb_expect(REG_STATUS, 32'h0000_0f00, 32'h0000_0200, "STATUS busy bits while lane 1 is held");
    m_hold = 1'b0;
    wait_done("registers: stall substream");
    snapshot_wait();
    ahb_read(REG_STALL_COUNT + 12'd4, data);
    $display("registers: STALL_COUNT1 %0d, bench saw %0d cycles with bin1_valid high and bin1_ready low", data, held_cycles[1]);
    if (longint'(data) > held_cycles[1] + 16 || longint'(data) + 16 < held_cycles[1])
      fail($sformatf("STALL_COUNT1 reads %0d, the lane was held %0d cycles", data, held_cycles[1]));
    for (int l = 0; l < LANES; l++)
      if (l != 1) ahb_expect(REG_STALL_COUNT + 12'(4 * l), '1, 32'h0, "STALL_COUNT of a lane never held");
    ahb_write(REG_CTRL, 32'h0001_000f);
    ahb_expect(REG_CTRL, '1, 32'h0000_000f, "CTRL after the counter clear");
    snapshot_wait();
    ahb_expect(REG_STALL_COUNT + 12'd4, '1, 32'h0, "STALL_COUNT1 after the clear");

    // a substream of about 150 words never fills its buffer, even when a long run leaves it in
    // one word a cycle, so the counter must stay at 0
    bench.gen_outstanding_run(0, 9600);
    wait_done("registers: outstanding run of 150 words");
    snapshot_wait();
    ahb_expect(REG_STALL_COUNT, '1, 32'h0, "STALL_COUNT0 after a substream of about 150 words with m_axis_tready high");

    // lane enables
    ahb_write(REG_CTRL, 32'h0000_000e);
    snapshot_wait();
    bench.gen_words_per_ctu = 10;
    bench.gen_pct_context_only = 60;
    bench.gen_pct_context_bypass = 30;
    bench.gen_encode(0, 1'b0, 0, 30, 0, 2);
    core_wait(500);
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS, 32'h7, 32'h0, "LANE_STATUS0 with its enable clear");
    if (bench.expect_length[0].size() == 0) fail("registers: lane 0 coded a substream with its enable clear");
    ahb_write(REG_CTRL, 32'h0000_000f);
    wait_done("registers: START after the enable is set");
    bench.gen_words_per_ctu = 400;
    position = accepted_items[2];
    bench.gen_encode(2, 1'b0, 1, 30, 0, 2);
    bench.gen_words_per_ctu = 10;
    bench.gen_encode(2, 1'b0, 2, 31, 0, 1);
    wait_lane_accepted(2, position + 200, "registers: lane 2 running");
    ahb_write(REG_CTRL, 32'h0000_000b);
    while (bench.expect_length[2].size() > 1) @(posedge clk_core);
    core_wait(500);
    if (bench.expect_length[2].size() != 1) fail("registers: lane 2 started a substream with its enable clear");
    snapshot_wait();
    ahb_expect(REG_LANE_STATUS + 12'd8, 32'h7, 32'h0, "LANE_STATUS2 after its substream ended with the enable clear");
    ahb_write(REG_CTRL, 32'h0000_000f);
    wait_done("registers: lane enable cleared mid-substream");

    // outstanding runs past and just short of the 16-bit count, last because they fill the buffers
    bench.gen_outstanding(0, 17000);
    bench.gen_outstanding(1, 16000);
    if (bench.model.coder[0].outstanding_peak < OUTSTANDING_LIMIT || bench.model.coder[1].outstanding_peak > OUTSTANDING_LIMIT - 1000)
      fail($sformatf("registers: outstanding runs of %0d and %0d bits do not straddle the limit", bench.model.coder[0].outstanding_peak, bench.model.coder[1].outstanding_peak));

    // a run one bit short of the limit is still coded exactly
    bench.gen_outstanding_run(2, OUTSTANDING_LIMIT - 1);
    if (bench.model.coder[2].outstanding_peak != OUTSTANDING_LIMIT - 1 || bench.model.coder[2].outstanding != 0)
      fail($sformatf("registers: lane 2 stimulus has a run of %0d outstanding bits, %0d left unresolved", bench.model.coder[2].outstanding_peak, bench.model.coder[2].outstanding));
    wait_done("registers: long outstanding runs");
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h1 << 2, "ERROR after outstanding runs of about 68,000 bits on lane 0, 64,000 on lane 1 and 65,534 on lane 2");
    ahb_write(REG_ERROR, 32'hffff_ffff);

    // every kind of dropped word on every lane, each with another word right behind it, while
    // the bench also holds the lane to bin_ready low in the cycle after a word that it drops
    dropped_hold_check = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      bench.send_word(l, word_bin(1'b1, 5, 1'b0, 1, 4'h8));
      bench.send_word(l, word_dctx(5));
      bench.send_word(l, word_term(1'b1));
      bench.send_word(l, word_save(8'h11));
      bench.send_word(l, word_end());
      bench.send_word(l, {4'h0, 60'h0});
      bench.send_word(l, {4'h8, 60'h0});
      bench.send_word(l, {4'hf, 60'h0});
      bench.send_word(l, word_start(1'b0, 1'b0, 3, 30, 0));
      bench.send_word(l, word_start(1'b0, 1'b0, 1, 30, 0));
      bench.send_word(l, word_dctx(9));
      bench.send_word(l, word_dbyp(1));
      bench.send_word(l, word_bin(1'b0, 0, 1'b0, 6, 4'h0));
      bench.send_word(l, word_start(1'b0, 1'b0, 0, 30, 0));
      bench.send_word(l, word_bin(1'b1, 9, 1'b1, 2, 4'h4));
      bench.send_word(l, word_term(1'b1));
      bench.send_word(l, word_end());
      e = new();
      e.encode_start(table_set(bench.model.table_words, 0, 36));
      e.encode_decision(9, 1'b1);
      e.encode_terminate(1'b1);
      e.encode_flush();
      stream = e.bytes;
      bench.queue_input(l, stream);
      bench.send_word(l, word_start(1'b1, 1'b0, 0, 36, 0));
      bench.send_word(l, word_bin(1'b1, 9, 1'b0, 0, 4'h0));
      bench.send_word(l, word_dctx(9));
      bench.send_word(l, word_dbyp(3));
      bench.send_word(l, word_dbyp(0));
      bench.send_word(l, word_term(1'b0));
      bench.send_word(l, word_end());
    end
    wait_done("registers: words that the lanes drop");
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0000_1111, "ERROR after dropped words on every lane");
  endtask

  // 10: workload

  task automatic run_workload();
    int rows;
    int ctus;
    bit slices [16];
    longint bin_total;
    longint cycles;
    real rate;
    longint row_bins;
    int context_words;
    int bypass_words;
    int mixed_words;
    bench_start();
    random_knobs(0, 100, 100, 0);
    rows = 12;
    ctus = 15;
    bench.gen_words_per_ctu = 300;
    bench.gen_pct_context_only = 60;
    bench.gen_pct_context_bypass = 30;
    bench.gen_mps_pct = 80;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    slices = '{default: 1'b0};
    slices[6] = 1'b1;
    for (int r = 0; r < rows; r++) begin
      bench.gen_encode(r % LANES, !(r == 0 || slices[r]), 1, 32, bench.row_tag(20, r), ctus,
                 (r + 1 < rows && !slices[r+1]) ? bench.row_tag(20, r + 1) : -1);
    end
    context_words = 0;
    bypass_words = 0;
    mixed_words = 0;
    row_bins = 0;
    for (int l = 0; l < LANES; l++) begin
      foreach (bench.bin_queue[l][k]) begin
        row_bins += longint'(bench.bin_queue[l][k].bin_count);
        if (bench.bin_queue[l][k].word[63:60] == OP_BIN) begin
          if (!bench.bin_queue[l][k].word[59]) bypass_words++;
          else if (bench.bin_queue[l][k].word[48:46] == 0) context_words++;
          else mixed_words++;
        end
      end
    end
    $display("workload: one picture of %0d WPP rows on %0d lanes, %0d CTUs a row, %0d BIN words and one TERM a CTU, %0d bins a row on average",
             rows, LANES, ctus, bench.gen_words_per_ctu, row_bins / rows);
    $display("workload: rows 0 and 6 start slices from the table, the others from the snapshot, SAVE after CTU 0 of rows 0 to 4 and 6 to 10");
    $display("workload: BIN words %0d with a context-coded bin only, %0d with one and 1 to 4 bypass bins, %0d with 1 to 4 bypass bins only",
             context_words, mixed_words, bypass_words);
    wait_done("workload");
    bin_total = 0;
    cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      bin_total += window_bins[l];
      cycles += last_end_cycle[l] - window_start_cycle[l] + 1;
      $display("workload: lane %0d coded %0d bins from cycle %0d to its last END at cycle %0d",
               l, window_bins[l], window_start_cycle[l], last_end_cycle[l]);
    end
    rate = real'(bin_total) / real'(cycles);
    $display("workload: each lane is measured from the second word after its first START (so without its first row's load and the wavefront's start) to its last END");
    $display("workload: %0d bins in %0d lane cycles, with every SAVE, the restores of later rows and the initialization of row 6 inside", bin_total, cycles);
    $display("FIGURE enc_bins_per_lane_cycle %0.3f", rate);
    $display("FIGURE enc_gbins_per_s %0.3f", rate * LANES * 0.9);
  endtask

  // 11: decode_rate

  task automatic run_decode_rate();
    longint bin_total;
    longint cycles;
    real rate;
    int dctx;
    int pairs;
    int singles;
    int terms;
    int repeats;
    logic [63:0] previous;
    logic [63:0] w;
    bench_start();
    random_knobs(0, 100, 100, 0);
    for (int l = 0; l < LANES; l++) timing_mode[l] = 1'b1;
    bench.gen_words_per_ctu = 400;
    bench.gen_pct_dctx = 60;
    bench.gen_pct_pair = 35;
    bench.gen_pct_repeat = 20;
    bench.gen_mps_pct = 80;
    bench.gen_context_base = 0;
    bench.gen_context_pool = CONTEXTS;
    for (int n = 0; n < 2; n++)
      for (int l = 0; l < LANES; l++) bench.gen_decode(l, 1'b0, n + 1, 30 + l, 0, 8);
    dctx = 0;
    pairs = 0;
    singles = 0;
    terms = 0;
    repeats = 0;
    for (int l = 0; l < LANES; l++) begin
      previous = '0;
      foreach (bench.bin_queue[l][k]) begin
        w = bench.bin_queue[l][k].word;
        case (w[63:60])
          OP_DCTX: begin
            dctx++;
            if (previous[63:60] == OP_DCTX && previous[58:51] == w[58:51]) repeats++;
          end
          OP_DBYP: if (w[48:46] == 2) pairs++; else singles++;
          OP_TERM: terms++;
          default: ;
        endcase
        previous = w;
      end
    end
    $display("decode_rate: %0d substreams a lane, 8 CTUs of %0d requests each, ret_ready high, requests sent without waiting on returns",
             2, bench.gen_words_per_ctu);
    $display("decode_rate: requests %0d DCTX (%0d on the word of the DCTX just before), %0d DBYP pairs, %0d single DBYP, %0d TERM",
             dctx, repeats, pairs, singles, terms);
    wait_done("decode_rate");
    bin_total = 0;
    cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      bin_total += window_bins[l];
      cycles += last_end_cycle[l] - window_start_cycle[l] + 1;
      $display("decode_rate: lane %0d decoded %0d bins from cycle %0d to its last END at cycle %0d",
               l, window_bins[l], window_start_cycle[l], last_end_cycle[l]);
    end
    rate = real'(bin_total) / real'(cycles);
    $display("decode_rate: each lane is measured from the second word after its first START to its last END, so the second substream's initialization is inside");
    $display("decode_rate: %0d bins in %0d lane cycles", bin_total, cycles);
    for (int l = 0; l < LANES; l++)
      $display("decode_rate: lane %0d %0d returns latency-checked, %0d same-word waits", l, latency_checked[l], latency_waits[l]);
    $display("FIGURE dec_bins_per_lane_cycle %0.3f", rate);
  endtask

  // 12: room_after_last

  // a decoding substream of bypass pairs with an input of exactly the given words, of which the lane
  // decodes the given pairs before END, or every pair and the terminating bin when pairs is negative
  function automatic void room_substream(int l, int words, int pairs);
    cabac_coder c;
    bit values [$];
    bit v;
    logic [15:0] ret;
    int init_type;
    int qp;
    int count;
    c = new();
    init_type = l % 3;
    qp = 26 + 3 * l;
    c.encode_start(table_set(bench.model.table_words, init_type, qp));
    while (c.bytes.size() < 8 * words - 4) begin
      repeat (2) begin
        v = 1'($urandom_range(0, 1));
        c.encode_bypass(v);
        values.push_back(v);
      end
    end
    c.encode_terminate(1'b1);
    c.encode_flush();
    if ((c.bytes.size() + 7) / 8 != words)
      fail($sformatf("room_after_last: lane %0d input came to %0d bytes, not %0d words", l, c.bytes.size(), words));
    bench.queue_input(l, c.bytes);
    bench.send_word(l, word_start(1'b1, 1'b0, init_type, qp, 0));
    count = pairs < 0 ? values.size() / 2 : pairs;
    for (int k = 0; k < count; k++) begin
      bench.send_word(l, word_dbyp(2));
      ret = bench.bin_queue[l][$].ret;
      if (ret[1:0] != {values[2 * k + 1], values[2 * k]})
        fail($sformatf("reference decoder disagrees with the reference encoder on lane %0d, pair %0d", l, k));
    end
    if (pairs < 0) bench.send_word(l, word_term(1'b0));
    bench.send_word(l, word_end());
  endfunction

  task automatic wait_dma_sent(int l, string what);
    longint seen;
    int idle;
    seen = progress;
    idle = 0;
    while (bench.dma_queue[l].size() > 0) begin
      @(posedge clk_core);
      if (progress != seen) begin
        seen = progress;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > 20000) fail($sformatf("%s: no transfer on any port for %0d core cycles", what, idle));
    end
  endtask

  task automatic run_room_after_last();
    int pause_from;
    int pause_to;
    int holds;
    int target;
    int substreams;
    int words;
    int tlasts;
    longint phase_start;
    bit watching;
    logic [63:0] room_history [LANES];
    int threshold_tlasts;
    bench_start();
    random_knobs(0, 100, 100, 0);
    burst_words = 2;
    if (!$value$plusargs("pause_from=%d", pause_from)) pause_from = 0;
    if (!$value$plusargs("pause_to=%d", pause_to)) pause_to = 33;
    holds = 0;

    // every lane decodes a DBYP of two bins in each cycle, so that its unpacker reads one word in 32
    // cycles and its buffer stays at the room threshold of about 236 words, and END follows about ten
    // reads after the tlast word; inputs of 260, 262 and 264 words put the last burst at each place in
    // the window in which the bit is set, and the first input of a lane is 64 words longer, because
    // the lanes fill their buffers together at the start
    phase_start = cycle;
    early_tlasts = 0;
    substreams = 0;
    for (int p = pause_from; p <= pause_to; p++) begin
      for (int l = 0; l < LANES; l++) begin
        words = 260 + 2 * ((l + p) % 3) + (p == pause_from ? 64 : 0);
        room_substream(l, words, 32 * (words - 224));
        last_hold_plan[l].push_back('{edges: p, interleave: 1'b0});
        holds++;
        substreams++;
      end
    end

    // room history before each tlast
    threshold_tlasts = 0;
    for (int l = 0; l < LANES; l++) room_history[l] = '0;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge clk_core);
        for (int l = 0; l < LANES; l++) begin
          if (s_axis_tvalid && s_axis_tready && s_axis_tlast && int'(s_axis_tdest) == l && $countones(room_history[l]) <= 16)
            threshold_tlasts++;
          room_history[l] = {room_history[l][62:0], s_axis_room[l]};
        end
      end
    join_none
    wait_done("room_after_last: tlast held inside the last burst");
    watching = 1'b0;
    $display("room_after_last: %0d substreams of 260 to 328 words, holds of %0d to %0d edges before the tlast word, in %0d core cycles",
             substreams, pause_from, pause_to, cycle - phase_start);
    $display("room_after_last: %0d of %0d tlast words came after 64 cycles with s_axis_room clear in at least 48", threshold_tlasts, substreams);
    if (threshold_tlasts < substreams) fail("room_after_last: a lane was not at its room threshold when its tlast word came");
    if (early_tlasts > 0) fail($sformatf("room_after_last: %0d tlast words came after the END of their substream", early_tlasts));

    // END taken before the tlast word, which then arrives while the lane discards
    phase_start = cycle;
    early_tlasts = 0;
    substreams = 0;
    for (int p = pause_from; p <= pause_to; p++) begin
      room_substream(p % LANES, 260, 200);
      last_hold_plan[p % LANES].push_back('{edges: p, interleave: 1'b0});
      holds++;
      substreams++;
    end
    wait_done("room_after_last: tlast after an early END");
    $display("room_after_last: %0d of %0d tlast words came at least 16 cycles after the END of their substream, in %0d core cycles",
             early_tlasts, substreams, cycle - phase_start);
    if (early_tlasts < substreams) fail("room_after_last: a tlast word came before the END of its substream");

    // the even lanes with a neighbour (0 and 2) at their room thresholds as above, with bursts of the
    // odd lanes in place of the hold and tvalid low for one cycle at most, and nothing else sent to the
    // odd lanes meanwhile
    phase_start = cycle;
    early_tlasts = 0;
    hold_other_words = 0;
    substreams = 0;
    for (int l = 1; l < LANES; l += 2) begin
      dma_interleave_only[l] = 1'b1;
      room_substream(l, 2000 / (LANES / 2), -1);
    end
    target = 0;
    for (int p = pause_from < 2 ? 2 : pause_from; p <= pause_to; p++) begin
      for (int place = 0; place < 3; place++) begin
        words = 260 + 2 * place;
        room_substream(target, words, 32 * (words - 224));
        last_hold_plan[target].push_back('{edges: p, interleave: 1'b1});
        holds++;
        substreams++;
        target = target + 2 < LANES - 1 ? target + 2 : 0;
      end
    end
    for (int l = 0; l < LANES - 1; l += 2) wait_dma_sent(l, "room_after_last: words of other lanes before the tlast word");
    for (int l = 1; l < LANES; l += 2) dma_interleave_only[l] = 1'b0;
    wait_done("room_after_last: words of other lanes before the tlast word");
    $display("room_after_last: %0d words of the odd lanes came between the last two words of %0d bursts to the even lanes, in %0d core cycles",
             hold_other_words, substreams, cycle - phase_start);
    if (hold_other_words < longint'(substreams))
      fail("room_after_last: too few words of other lanes came between the last two words of a burst");
    if (early_tlasts > 0) fail($sformatf("room_after_last: %0d tlast words came after the END of their substream", early_tlasts));

    // whole substreams decoded through the tlast word, each followed by a short one
    phase_start = cycle;
    for (int l = 0; l < LANES; l++) begin
      room_substream(l, 260 + 2 * l, -1);
      last_hold_plan[l].push_back('{edges: pause_to, interleave: 1'b0});
      room_substream(l, 12, -1);
      last_hold_plan[l].push_back('{edges: pause_from, interleave: 1'b0});
      holds += 2;
    end
    wait_done("room_after_last: whole substreams");
    $display("room_after_last: whole substreams of 260 to %0d words and of 12 words on every lane, in %0d core cycles",
             260 + 2 * (LANES - 1), cycle - phase_start);

    tlasts = 0;
    for (int l = 0; l < LANES; l++) tlasts += room_tlasts[l];
    $display("room_after_last: %0d tlast words, %0d rises of s_axis_room after one checked, %0d holds made", tlasts, room_rises_checked, holds_done);
    if (holds_done != holds) fail($sformatf("room_after_last: %0d of %0d holds before a tlast word were made", holds_done, holds));
    if (room_rises_checked < tlasts - LANES)
      fail($sformatf("room_after_last: only %0d of %0d tlast words were followed by a checked rise of s_axis_room", room_rises_checked, tlasts));
    snapshot_wait();
    ahb_expect(REG_ERROR, '1, 32'h0, "ERROR after the room_after_last substreams");
  endtask

  // top

  initial begin : main
    string test;
    int seed;
    bench = new();
    set_defaults();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("cases=%s", bench.cases_dir)) bench.cases_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test)) test = "";
    verbose = $test$plusargs("verbose");
    fork
      begin
        #(3_000_000);
        fail("watchdog: the run did not finish in 3 ms of simulated time");
      end
    join_none
    case (test)
      "encode": run_encode();
      "decode": run_decode();
      "wpp": run_wpp();
      "hazards": run_hazards();
      "init": run_init();
      "drain": run_drain();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "registers": run_registers();
      "workload": run_workload();
      "decode_rate": run_decode_rate();
      "room_after_last": run_room_after_last();
      default: fail($sformatf("unknown run '%s'", test));
    endcase
    core_wait(20);
    if (late_miss != "") fail(late_miss);
    $display("BENCH PASS");
    $finish;
  end

endmodule
