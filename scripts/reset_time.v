`timescale 1ps/100fs

module reset_time;

  localparam integer PHASES = 6;
  localparam integer OFFSETS = 12;
  localparam integer CORE_LENGTHS = 2;
  localparam integer CORE_DELAYS = 2;
  localparam integer FABRIC_LENGTHS = 3;
  localparam integer FABRIC_DELAYS = 4;

  localparam integer BOTH_CASES = PHASES * OFFSETS;
  localparam integer CORE_CASES = PHASES * CORE_LENGTHS * CORE_DELAYS;
  localparam integer FABRIC_CASES = PHASES * FABRIC_LENGTHS * FABRIC_DELAYS;
  localparam integer CASES = BOTH_CASES + CORE_CASES + FABRIC_CASES;

  // Bounds from the later release, in ps. The clearing handshake of an idle block takes at most eight
  // core and six fabric cycles when the core side must finish a snapshot exchange before it acknowledges,
  // and a read adds three fabric cycles because back-to-back reads sample the bit every second cycle.
  localparam integer CORE_PERIOD = 1111;
  localparam integer FABRIC_PERIOD = 2500;
  localparam integer BIT_BOUND = 8 * CORE_PERIOD + 6 * FABRIC_PERIOD;
  localparam integer READ_BOUND = BIT_BOUND + 3 * FABRIC_PERIOD;

  // case table

  function integer kind_of(input integer number);
    begin
      if (number < BOTH_CASES) kind_of = 0;
      else if (number < BOTH_CASES + CORE_CASES) kind_of = 1;
      else kind_of = 2;
    end
  endfunction

  function integer local_of(input integer number);
    begin
      if (number < BOTH_CASES) local_of = number;
      else if (number < BOTH_CASES + CORE_CASES) local_of = number - BOTH_CASES;
      else local_of = number - BOTH_CASES - CORE_CASES;
    end
  endfunction

  // the core clock starts later by a sixth of its period per step
  function integer phase_of(input integer number);
    begin
      phase_of = 185 * (local_of(number) % PHASES);
    end
  endfunction

  // core release minus fabric release, in ps
  function integer offset_of(input integer number);
    begin
      offset_of = 0;
      if (kind_of(number) == 0) begin
        case (local_of(number) / PHASES)
          0: offset_of = -50000;
          1: offset_of = -20000;
          2: offset_of = -7300;
          3: offset_of = -2900;
          4: offset_of = -700;
          5: offset_of = 0;
          6: offset_of = 300;
          7: offset_of = 1900;
          8: offset_of = 4700;
          9: offset_of = 9100;
          10: offset_of = 20000;
          default: offset_of = 50000;
        endcase
      end
    end
  endfunction

  // rows of the results table: every clock phase, and every assertion time of a reset alone
  function integer row_size_of(input integer number);
    begin
      case (kind_of(number))
        0: row_size_of = PHASES;
        1: row_size_of = PHASES * CORE_DELAYS;
        default: row_size_of = PHASES * FABRIC_DELAYS;
      endcase
    end
  endfunction

  // core reset in ps, fabric reset in clk_fabric cycles
  function integer length_of(input integer number);
    begin
      length_of = 0;
      if (kind_of(number) == 1) begin
        length_of = local_of(number) / row_size_of(number) == 0 ? 10000 : 50000;
      end else if (kind_of(number) == 2) begin
        case (local_of(number) / row_size_of(number))
          0: length_of = 1;
          1: length_of = 5;
          default: length_of = 20;
        endcase
      end
    end
  endfunction

  // start of a reset alone after the settling time, in ps for the core and in clk_fabric cycles for the fabric
  function integer delay_of(input integer number);
    begin
      delay_of = 0;
      if (kind_of(number) == 1) begin
        delay_of = 1300 * ((local_of(number) / PHASES) % CORE_DELAYS);
      end else if (kind_of(number) == 2) begin
        delay_of = (local_of(number) / PHASES) % FABRIC_DELAYS;
      end
    end
  endfunction

  // a core reset alone held for +core_reset_ps instead of the table's lengths
  integer core_override;

  initial begin
    if (!$value$plusargs("core_reset_ps=%d", core_override)) begin
      core_override = 0;
    end
  end

  // reset length and assertion delay in ns, as printed
  function real held_of(input integer number);
    begin
      case (kind_of(number))
        0: held_of = 0.0;
        1: held_of = (core_override > 0 ? core_override : length_of(number)) / 1000.0;
        default: held_of = length_of(number) * FABRIC_PERIOD / 1000.0;
      endcase
    end
  endfunction

  function real delay_ns_of(input integer number);
    begin
      delay_ns_of = kind_of(number) == 2 ? delay_of(number) * FABRIC_PERIOD / 1000.0 : delay_of(number) / 1000.0;
    end
  endfunction

  function [8*16:1] name_of(input integer number);
    begin
      case (kind_of(number))
        0: name_of = offset_of(number) < 0 ? "core first" : offset_of(number) == 0 ? "together" : "fabric first";
        1: name_of = "core alone";
        default: name_of = "fabric alone";
      endcase
    end
  endfunction

  wire [CASES-1:0]    done;
  wire [4*CASES-1:0]  faults;
  wire [64*CASES-1:0] core_release;
  wire [64*CASES-1:0] fabric_release;
  wire [64*CASES-1:0] bit_time;
  wire [64*CASES-1:0] read_time;

  genvar number;

  generate
    for (number = 0; number < CASES; number = number + 1) begin : g_case
      reset_time_case #(
        .NUMBER       (number),
        .KIND         (kind_of(number)),
        .CORE_PHASE   (phase_of(number)),
        .OFFSET       (offset_of(number)),
        .ASSERT_DELAY (delay_of(number)),
        .RESET_LENGTH (length_of(number))
      ) u_case (
        .done           (done[number]),
        .faults         (faults[4*number +: 4]),
        .core_release   (core_release[64*number +: 64]),
        .fabric_release (fabric_release[64*number +: 64]),
        .bit_time       (bit_time[64*number +: 64]),
        .read_time      (read_time[64*number +: 64])
      );
    end
  endgenerate

  // results, times in ns
  integer   index;
  integer   kind;
  integer   row;
  integer   failures;
  real      from_core;
  real      from_fabric;
  real      bit_later;
  real      read_later;
  real      later;
  real      bit_low [0:2];
  real      bit_high [0:2];
  real      read_low [0:2];
  real      read_high [0:2];
  real      row_bit_low;
  real      row_bit_high;
  real      row_read_low;
  real      row_read_high;
  reg       failed;
  reg [8*16:1] kind_name;
  reg [8*16:1] core_text;
  reg [8*16:1] fabric_text;

  task take(input integer number);
    begin
      from_core = (bit_time[64*number +: 64] - core_release[64*number +: 64]) / 10000.0;
      from_fabric = (bit_time[64*number +: 64] - fabric_release[64*number +: 64]) / 10000.0;
      later = core_release[64*number +: 64] > fabric_release[64*number +: 64] ?
              core_release[64*number +: 64] / 10000.0 : fabric_release[64*number +: 64] / 10000.0;
      bit_later = bit_time[64*number +: 64] / 10000.0 - later;
      read_later = read_time[64*number +: 64] / 10000.0 - later;
      failed = faults[4*number +: 4] != 4'd0 || bit_later * 1000.0 > BIT_BOUND || read_later * 1000.0 > READ_BOUND;
    end
  endtask

  initial begin
    wait (&done);
    failures = 0;
    for (kind = 0; kind < 3; kind = kind + 1) begin
      bit_low[kind] = 1.0e9;
      bit_high[kind] = 0.0;
      read_low[kind] = 1.0e9;
      read_high[kind] = 0.0;
    end

    // every case
    $display("reset_time: case kind          phase_ns offset_ns length_ns delay_ns | bit_from_core bit_from_fabric bit_from_later read_from_later | result");
    for (index = 0; index < CASES; index = index + 1) begin
      take(index);
      kind = kind_of(index);
      kind_name = name_of(index);
      core_text = "-";
      fabric_text = "-";
      if (kind != 2) $sformat(core_text, "%0.3f", from_core);
      if (kind != 1) $sformat(fabric_text, "%0.3f", from_fabric);
      $display("reset_time: %4d %-13s %8.3f %9.3f %9.3f %8.3f | %13s %15s %14.3f %15.3f | %0s",
               index, kind_name, phase_of(index) / 1000.0, offset_of(index) / 1000.0, held_of(index), delay_ns_of(index),
               core_text, fabric_text, bit_later, read_later, failed ? "FAIL" : "pass");
      if (failed) failures = failures + 1;
      if (bit_later < bit_low[kind]) bit_low[kind] = bit_later;
      if (bit_later > bit_high[kind]) bit_high[kind] = bit_later;
      if (read_later < read_low[kind]) read_low[kind] = read_later;
      if (read_later > read_high[kind]) read_high[kind] = read_later;
    end

    // rows over the clock phases and assertion times
    $display("reset_time: row kind          offset_ns length_ns | bit_from_later min max | read_from_later min max");
    for (index = 0; index < CASES; index = index + row_size_of(index)) begin
      row_bit_low = 1.0e9;
      row_bit_high = 0.0;
      row_read_low = 1.0e9;
      row_read_high = 0.0;
      for (row = index; row < index + row_size_of(index); row = row + 1) begin
        take(row);
        if (bit_later < row_bit_low) row_bit_low = bit_later;
        if (bit_later > row_bit_high) row_bit_high = bit_later;
        if (read_later < row_read_low) row_read_low = read_later;
        if (read_later > row_read_high) row_read_high = read_later;
      end
      kind_name = name_of(index);
      $display("reset_time: row %-13s %9.3f %9.3f | %6.3f %6.3f | %6.3f %6.3f",
               kind_name, offset_of(index) / 1000.0, held_of(index), row_bit_low, row_bit_high, row_read_low, row_read_high);
    end

    row_bit_low = 1.0e9;
    row_bit_high = 0.0;
    row_read_low = 1.0e9;
    row_read_high = 0.0;
    for (kind = 0; kind < 3; kind = kind + 1) begin
      case (kind)
        0: kind_name = "both";
        1: kind_name = "core alone";
        default: kind_name = "fabric alone";
      endcase
      $display("reset_time: range %-13s bit %6.3f to %6.3f ns, read %6.3f to %6.3f ns after the later release",
               kind_name, bit_low[kind], bit_high[kind], read_low[kind], read_high[kind]);
      if (bit_low[kind] < row_bit_low) row_bit_low = bit_low[kind];
      if (bit_high[kind] > row_bit_high) row_bit_high = bit_high[kind];
      if (read_low[kind] < row_read_low) row_read_low = read_low[kind];
      if (read_high[kind] > row_read_high) row_read_high = read_high[kind];
    end
    $display("reset_time: range %-13s bit %6.3f to %6.3f ns, read %6.3f to %6.3f ns after the later release",
             "all", row_bit_low, row_bit_high, row_read_low, row_read_high);

    if (failures) begin
      $fatal(1, "reset_time: FAIL %0d of %0d cases, bounds %0.3f ns for bit 0 and %0.3f ns for its read after the later release",
             failures, CASES, BIT_BOUND / 1000.0, READ_BOUND / 1000.0);
    end
    $display("reset_time: PASS %0d cases, STATUS bit 0 within %0.3f ns and read as 1 within %0.3f ns of the later release",
             CASES, BIT_BOUND / 1000.0, READ_BOUND / 1000.0);
    $finish;
  end

endmodule
