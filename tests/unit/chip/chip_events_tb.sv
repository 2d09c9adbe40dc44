// ---------------------------------------------------------------------------
// chip_events_tb.sv   Chip testbench for events that meet in one cycle
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module chip_events_tb;

  import pna_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] CONTROL       = 16'h0001;
  localparam logic [15:0] SOFT_RESET    = 16'h0002;
  localparam logic [15:0] STATUS        = 16'h0003;
  localparam logic [15:0] CAPTURE_ARM   = 16'h0006;
  localparam logic [15:0] CAPTURE_DATA  = 16'h0007;
  localparam logic [15:0] AVG_STATUS    = 16'h0022;

  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  localparam logic [31:0] AVG_RUN     = 32'h10;
  localparam logic [31:0] AVG_BUSY    = 32'h8;
  localparam logic [31:0] RESET_LANE  = 32'h1;
  localparam logic [31:0] RESET_BOTH  = 32'h3;
  localparam longint      ENDLESS     = 64'h7FFF_FFFF_FFFF;
  localparam real         RESET_NS    = real'(SOFT_RESET_CYCLES) * 8.695;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic       clk;
  logic       rst_n;
  logic       rxclk_a;
  logic [7:0] rxd_a;
  logic       rxclk_b;
  logic [7:0] rxd_b;
  logic       sclk;
  logic       cs_n;
  logic       mosi;
  logic       miso;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  marchena_pna dut (
    .rxclk_a   (rxclk_a),
    .rxd_a     (rxd_a),
    .rxclk_b   (rxclk_b),
    .rxd_b     (rxd_b),
    .clk       (clk),
    .rst_n     (rst_n),
    .sclk      (sclk),
    .cs_n      (cs_n),
    .mosi      (mosi),
    .miso      (miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Reporting, core clock and watchdog
  // ==========================================================================

  string       test_name;
  string       stage;
  int          error_count;
  int          seed;
  logic [31:0] random_state;
  real         period_ns;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ns(input real limit_ns);
    return real'(random_word() % 32'(int'(limit_ns * 1000.0) + 1)) / 1000.0;
  endfunction

  task automatic error(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%0.3f ns  ERROR  [%s] %s", $realtime, stage, message);
    end
  endtask

  task automatic abort(input string message);
    error(message);
    $display("BENCH FAIL [%s] %s", stage, message);
    $finish;
  endtask

  initial begin
    clk = 1'b0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #12.0e6;
    $display("BENCH FAIL watchdog: test %s still in [%s]", test_name, stage);
    $finish;
  end

  // ==========================================================================
  // Digitizer
  // ==========================================================================

  // Each lane sends its words up to its own limit and then stops its clock,
  // so the bench can release single words on one lane.
  longint lane_slot  [2];
  longint lane_limit [2];
  longint stream_origin;
  logic   stream_on;
  int     training_words;

  function automatic logic [31:0] sample_pair(input longint index);
    logic [15:0] in_phase;
    in_phase = 16'(index) + 16'h1000;
    return {in_phase, in_phase ^ 16'h5AA5};
  endfunction

  function automatic logic [15:0] slot_word(input int lane, input longint slot);
    longint      position;
    logic [31:0] pair;
    position = slot - stream_origin;
    if (!stream_on || position < 0) begin
      return 16'(slot * 40503 + longint'(lane) * 7919);
    end
    if (position < longint'(training_words)) begin
      return TRAINING_WORD;
    end
    pair = sample_pair(position - longint'(training_words));
    return (lane == 0) ? pair[31:16] : pair[15:0];
  endfunction

  task automatic lane_edge(input int lane, input logic [7:0] value);
    if (lane == 0) begin
      rxd_a = value;
      #5.0;
      rxclk_a = ~rxclk_a;
    end else begin
      rxd_b = value;
      #5.0;
      rxclk_b = ~rxclk_b;
    end
    #5.0;
  endtask

  task automatic drive_lane(input int lane);
    logic [15:0] word;
    forever begin
      wait (lane_slot[lane] < lane_limit[lane]);
      word = slot_word(lane, lane_slot[lane]);
      lane_edge(lane, word[15:8]);
      lane_edge(lane, word[7:0]);
      lane_slot[lane]++;
    end
  endtask

  // lane sample index that both lanes have sent
  function automatic longint samples_sent();
    longint slot;
    slot = (lane_slot[1] < lane_slot[0]) ? lane_slot[1] : lane_slot[0];
    return slot - stream_origin - longint'(training_words);
  endfunction

  task automatic start_stream();
    training_words = 20 + int'(random_word() % 8);
    stream_origin = ((lane_slot[1] > lane_slot[0]) ? lane_slot[1] : lane_slot[0]) + 2;
    stream_on = 1'b1;
    lane_limit[0] = ENDLESS;
    lane_limit[1] = ENDLESS;
  endtask

  // Both lanes stop after the same sample, and the core has taken every
  // pair that the lanes delivered by the end of the wait.
  task automatic halt_lanes(input longint sample);
    lane_limit[0] = stream_origin + longint'(training_words) + sample;
    lane_limit[1] = lane_limit[0];
    wait (lane_slot[0] == lane_limit[0] && lane_slot[1] == lane_limit[1]);
    #1000.0;
  endtask

  initial begin
    #1.0;
    #(random_ns(20.0));
    drive_lane(0);
  end

  initial begin
    #1.0;
    #(random_ns(40.0));
    drive_lane(1);
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  logic [31:0] spi_buffer [4];
  int          spi_rise_count;

  function automatic logic spi_out_bit(input logic [7:0] command, input logic [15:0] address, input int bit_index);
    int data_bit;
    if (bit_index < 8) begin
      return command[7 - bit_index];
    end
    if (bit_index < 24) begin
      return address[23 - bit_index];
    end
    if (command == SPI_READ) begin
      return 1'b0;
    end
    data_bit = bit_index - 24;
    return spi_buffer[data_bit / 32][31 - data_bit % 32];
  endfunction

  // mode 0 at 25 MHz
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int bits);
    int data_bit;
    cs_n = 1'b0;
    mosi = spi_out_bit(command, address, 0);
    #20.0;
    for (int index = 0; index < bits; index++) begin
      sclk = 1'b1;
      spi_rise_count++;
      if (command == SPI_READ && index >= 32) begin
        data_bit = index - 32;
        spi_buffer[data_bit / 32][31 - data_bit % 32] = miso;
      end
      #20.0;
      sclk = 1'b0;
      if (index + 1 < bits) begin
        mosi = spi_out_bit(command, address, index + 1);
      end
      #20.0;
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    #120.0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    spi_buffer[0] = value;
    spi_frame(SPI_WRITE, address, 56);
  endtask

  task automatic read_words(input logic [15:0] address, input int words);
    spi_frame(SPI_READ, address, 32 + 32 * words);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    read_words(address, 1);
    value = spi_buffer[0];
  endtask

  task automatic wait_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input real timeout_ns, input string name);
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + timeout_ns;
    reg_read(address, value);
    while ((value & mask) !== expected) begin
      if ($realtime > limit) begin
        abort($sformatf("%s: register %04h still %08h after %0.0f ns", name, address, value, timeout_ns));
      end
      reg_read(address, value);
    end
  endtask

  task automatic start_chip();
    stage = "start";
    #(random_ns(period_ns));
    rst_n = 1'b0;
    #(2.0 * RESET_NS);
    rst_n = 1'b1;
    #100.0;
  endtask

  task automatic train(input string name);
    start_stream();
    wait_register(STATUS, 32'h7, 32'h7, 30000.0, name);
  endtask

  // ==========================================================================
  // Capture armed in the cycle of a pair
  // ==========================================================================

  // The capture is armed while the lanes are halted, lane A sends one word
  // ahead, and a second arm is written while lane B releases the word that
  // completes one pair. The release moves in 2.5 ns steps across the arm, so
  // one trial puts the arm in the cycle of the pair. That pair must not be
  // stored, and CAPTURE_DATA and CAPTURE_INDEX must describe one pair after
  // every trial, whatever VALID says.
  localparam int  CAPTURE_TRIALS = 32;
  localparam real RELEASE_FIRST  = -10.0;
  localparam real RELEASE_STEP   = 2.5;

  task automatic test_capture_race();
    logic [31:0] valid;
    logic [31:0] data;
    logic [31:0] index;
    logic [31:0] last_index;
    longint      expected;
    int          met;
    int          taken;
    logic        written;
    real         offset_ns;
    start_chip();
    reg_write(CONTROL, 32'h0);
    stage = "training";
    train("lanes aligned");

    stage = "first capture";
    reg_write(CAPTURE_ARM, 32'h1);
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 20000.0, "first capture");
    halt_lanes(samples_sent() + 64);
    read_words(CAPTURE_DATA, 2);
    if (spi_buffer[0] !== sample_pair(longint'(spi_buffer[1]))) begin
      abort($sformatf("first capture %08h at index %0d", spi_buffer[0], spi_buffer[1]));
    end
    last_index = spi_buffer[1];
    expected = -1;
    met = 0;
    taken = 0;

    for (int trial = 0; trial < CAPTURE_TRIALS; trial++) begin
      offset_ns = RELEASE_FIRST + real'(trial) * RELEASE_STEP;
      stage = $sformatf("trial %0d, lane B %0.1f ns after the arm's last rise", trial, offset_ns);
      reg_write(CAPTURE_ARM, 32'h1);
      lane_limit[0]++;

      spi_rise_count = 0;
      written = 1'b0;
      fork
        begin
          reg_write(CAPTURE_ARM, 32'h1);
          written = 1'b1;
        end
      join_none
      wait (spi_rise_count == 55);
      #(40.0 + offset_ns);
      lane_limit[1]++;
      wait (written);
      #500.0;

      read_words(CAPTURE_ARM, 3);
      valid = spi_buffer[0];
      data = spi_buffer[1];
      index = spi_buffer[2];
      if (data !== sample_pair(longint'(index))) begin
        error($sformatf("VALID %0d, CAPTURE_DATA %08h and CAPTURE_INDEX %0d are not one pair (%08h)", valid[0],
                        data, index, sample_pair(longint'(index))));
      end

      // each trial completes exactly one pair
      if (expected >= 0 && index !== last_index && longint'(index) != expected) begin
        error($sformatf("CAPTURE_INDEX %0d, expected the trial's pair %0d", index, expected));
      end
      if (valid[0] === 1'b1 || index !== last_index) begin
        taken++;
        expected = longint'(index) + 1;
      end else begin
        met++;
        if (expected >= 0) begin
          expected++;
        end
      end
      last_index = index;
    end

    $display("%0d trials: %0d captured the released pair, %0d armed in the cycle of the pair", CAPTURE_TRIALS,
             taken, met);
    if (met == 0) begin
      error("no trial armed the capture in the cycle of a pair");
    end
  endtask

  // ==========================================================================
  // Frame count start after a lane-pair reset
  // ==========================================================================

  // The frame count restarts at the first recovered sample after a lane-pair
  // reset. Samples of the old stream that leave the symbol path after the
  // reset must not start it. The settling wait is counted from there, so the
  // averager turns BUSY after the same number of new lane samples whether the
  // symbol path was reset with the lanes or kept running. The lanes are
  // advanced a few samples at a time to find that number.
  localparam longint SETTLE_TOLERANCE = 6;

  longint busy_at;

  task automatic restart_and_find_busy(input logic [31:0] reset_kind, input longint search_from, input longint step,
                                       input string name);
    logic [31:0] value;
    stage = {name, ": reset"};
    reg_write(CONTROL, 32'h0);
    wait_register(AVG_STATUS, AVG_BUSY, 32'h0, 100000.0, "averager idle");
    reg_write(SOFT_RESET, reset_kind);
    reg_write(CONTROL, AVG_RUN);
    #(random_ns(1000.0));
    stage = {name, ": training"};
    train({"lanes aligned ", name});

    // coarse search with the lanes running
    if (search_from < 0) begin
      stage = {name, ": coarse"};
      reg_read(AVG_STATUS, value);
      while (!value[3]) begin
        if (samples_sent() > 400000) begin
          abort("the averager never turned BUSY");
        end
        reg_read(AVG_STATUS, value);
      end
      busy_at = samples_sent();
      return;
    end

    // fine search, one step of samples at a time
    stage = {name, ": fine"};
    halt_lanes(search_from);
    reg_read(AVG_STATUS, value);
    if (value[3]) begin
      abort($sformatf("BUSY already at sample %0d", search_from));
    end
    for (longint sample = search_from + step; sample <= search_from + 64 * step; sample += step) begin
      halt_lanes(sample);
      reg_read(AVG_STATUS, value);
      if (value[3]) begin
        busy_at = sample;
        return;
      end
    end
    abort($sformatf("BUSY not set within %0d samples of %0d", 64 * step, search_from));
  endtask

  task automatic test_lane_settle();
    longint with_symbol;
    longint lane_only;
    start_chip();
    reg_write(CONTROL, 32'h0);
    stage = "training";
    train("lanes aligned");
    #(20000.0 + random_ns(5000.0));

    restart_and_find_busy(RESET_BOTH, -1, 0, "coarse, lane and symbol reset");
    restart_and_find_busy(RESET_BOTH, busy_at - 400, 10, "lane and symbol reset, steps of 10");
    restart_and_find_busy(RESET_BOTH, busy_at - 10, 1, "lane and symbol reset");
    with_symbol = busy_at;
    #(random_ns(5000.0));
    restart_and_find_busy(RESET_LANE, with_symbol - 48, 1, "lane reset alone");
    lane_only = busy_at;

    $display("BUSY after %0d new lane samples with the symbol path reset, %0d with the lanes alone reset",
             with_symbol, lane_only);
    stage = "compare";
    if (lane_only < with_symbol - SETTLE_TOLERANCE || lane_only > with_symbol + SETTLE_TOLERANCE) begin
      error($sformatf("the settling wait after a lane reset alone ends %0d lane samples from the one after a symbol reset",
                      lane_only - with_symbol));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    rxclk_a = 1'b0;
    rxclk_b = 1'b0;
    rxd_a = 8'h00;
    rxd_b = 8'h00;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    error_count = 0;
    spi_rise_count = 0;
    stage = "start";
    stream_on = 1'b0;
    stream_origin = 0;
    training_words = 24;
    lane_slot[0] = 0;
    lane_slot[1] = 0;
    lane_limit[0] = ENDLESS;
    lane_limit[1] = ENDLESS;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "capture_race";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(random_word());
    $display("test %s, seed %0d", test_name, seed);
    #1.0;

    case (test_name)
      "capture_race": test_capture_race();
      "lane_settle": test_lane_settle();
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  end

endmodule
