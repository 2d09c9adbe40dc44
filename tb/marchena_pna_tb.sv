// ---------------------------------------------------------------------------
// marchena_pna_tb.sv   Self-checking testbench of the chip
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module marchena_pna_tb;

  import pna_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] CHIP_ID               = 16'h0000;
  localparam logic [15:0] CONTROL               = 16'h0001;
  localparam logic [15:0] SOFT_RESET            = 16'h0002;
  localparam logic [15:0] STATUS                = 16'h0003;
  localparam logic [15:0] LANE_HIGH_WATER       = 16'h0004;
  localparam logic [15:0] SYMBOL_START          = 16'h0005;
  localparam logic [15:0] CAPTURE_ARM           = 16'h0006;
  localparam logic [15:0] CAPTURE_DATA          = 16'h0007;
  localparam logic [15:0] CAPTURE_INDEX         = 16'h0008;
  localparam logic [15:0] LOCK_STATUS           = 16'h0009;
  localparam logic [15:0] LOCK_CONTROL          = 16'h000A;
  localparam logic [15:0] TIMING_GAIN           = 16'h0010;
  localparam logic [15:0] CARRIER_GAIN          = 16'h0011;
  localparam logic [15:0] EQ_STEP               = 16'h0012;
  localparam logic [15:0] REF_THRESHOLD         = 16'h0013;
  localparam logic [15:0] AVG_FRAME_PAIRS       = 16'h0020;
  localparam logic [15:0] AVG_RELEASE           = 16'h0021;
  localparam logic [15:0] AVG_STATUS            = 16'h0022;
  localparam logic [15:0] HOST_FRAME_PAIRS      = 16'h0023;
  localparam logic [15:0] HOST_FIRST_INDEX      = 16'h0024;
  localparam logic [15:0] AVG_FRAME_PAIRS_DONE  = 16'h0025;
  localparam logic [15:0] SYMBOL_COUNT          = 16'h0030;
  localparam logic [15:0] PHASE_COUNT           = 16'h0031;
  localparam logic [15:0] FRAME_PAIR_COUNT      = 16'h0032;
  localparam logic [15:0] SYMBOL_CYCLES_MAX     = 16'h0033;
  localparam logic [15:0] FRAME_PAIR_CYCLES_MAX = 16'h0034;
  localparam logic [15:0] DROP_COUNT            = 16'h0035;
  localparam logic [15:0] WINDOW_BASE           = 16'h1000;
  localparam logic [15:0] BINS_BASE             = 16'h2000;

  localparam logic [31:0] CHIP_ID_VALUE = 32'h504E_4131;
  localparam logic [7:0]  SPI_WRITE     = 8'h02;
  localparam logic [7:0]  SPI_READ      = 8'h03;

  // status bits
  localparam int LANE_A_ALIGNED  = 0;
  localparam int LANE_B_ALIGNED  = 1;
  localparam int PAIR_RUNNING    = 2;
  localparam int LANE_A_OVERFLOW = 8;
  localparam int LANE_B_OVERFLOW = 9;
  localparam int WINDOW_ERROR    = 12;
  localparam int FALSE_LOCK      = 14;
  localparam int UNCONFIRMED     = 4;
  localparam logic [31:0] STICKY_FLAGS = 32'h0000_1F00;

  // bench sizes
  localparam int          MAX_SAMPLES      = 65536;
  localparam int          MAX_FRAMES       = 8;
  localparam int          BINS             = 512;
  localparam int          BANK_WORDS       = 2 * BINS;
  localparam int          FRAME_PAIR_PHASE = 2048;
  localparam int          COUNT_ROWS       = 9;
  localparam longint      STREAM_ENDLESS   = 64'h7FFF_FFFF_FFFF;
  localparam logic [47:0] SUM_MAX          = '1;

  // Phase samples settle 12,288 samples (six frame pairs) after a reset of
  // the symbol path. Waits for the averager allow 100 us a frame pair, which
  // takes 82 us at 12.5 MBd.
  localparam int          SETTLE_PAIRS     = 6;
  localparam real         PAIR_ALLOW_NS    = 100000.0;

  // reset lengths: the chip reset's minimum, and the soft-reset length
  localparam real RST_N_MIN_NS      = 20.0;
  localparam real RESET_NS          = real'(SOFT_RESET_CYCLES) * 8.695;
  localparam real RST_N_TO_FRAME_NS = 45.0;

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
  // Run state and reporting
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       stage;
  int          error_count;
  int          capture_mismatches;
  int          seed;
  logic [31:0] random_state;
  real         period_ns;
  real         watchdog_ns;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_ns(input real limit_ns);
    return real'(random_range(0, int'(limit_ns * 1000.0))) / 1000.0;
  endfunction

  task automatic error(input string message);
    error_count++;
    if (error_count <= 30) begin
      $display("%0.3f ns  ERROR  [%s] %s", $realtime, stage, message);
    end
  endtask

  task automatic abort(input string message);
    error(message);
    $display("BENCH FAIL [%s] %s", stage, message);
    $finish;
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Core clock and watchdog
  // ==========================================================================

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
    #1.0;
    while ($realtime < watchdog_ns) begin
      #10000.0;
    end
    $display("BENCH FAIL watchdog: test %s still in [%s] at %0.0f ns", test_name, stage, $realtime);
    $finish;
  end

  // ==========================================================================
  // Digitizer
  // ==========================================================================

  int          lane_lag_ps;
  real         lane_start_ns;
  logic [1:0]  lane_msb_rising;
  logic [1:0]  lane_pause;
  longint      lane_slot [2];
  longint      lane_limit [2];
  longint      stream_origin;
  logic        stream_on;
  logic        stream_from_file;
  longint      stream_end;
  logic [1:0]  lane_slip;
  logic [1:0]  training_sample;
  int          training_words;
  int          sample_count;
  logic [31:0] lane_samples [MAX_SAMPLES];

  // counter pattern: I counts, Q is a fixed function of I
  function automatic logic [15:0] pattern_i(input longint index);
    return 16'(index) + 16'h1000;
  endfunction

  function automatic logic [15:0] pattern_q(input logic [15:0] in_phase);
    return in_phase ^ 16'h5AA5;
  endfunction

  function automatic logic [31:0] sample_pair(input longint index);
    logic [15:0] in_phase;
    logic [31:0] pair;
    if (stream_from_file) begin
      pair = lane_samples[int'(index % longint'(sample_count))];
    end else begin
      in_phase = pattern_i(index);
      pair = {in_phase, pattern_q(in_phase)};
    end

    // sample 0 of one lane sent as the training word
    if (index == 0 && training_sample[0]) begin
      pair[31:16] = TRAINING_WORD;
    end
    if (index == 0 && training_sample[1]) begin
      pair[15:0] = TRAINING_WORD;
    end
    return pair;
  endfunction

  function automatic logic [15:0] slot_word(input int lane, input longint slot);
    longint      position;
    logic [31:0] pair;
    position = slot - stream_origin;

    // idle line before the stream
    if (!stream_on || position < 0) begin
      return 16'(slot * 40503 + longint'(lane) * 7919);
    end

    if (position < longint'(training_words)) begin
      return TRAINING_WORD;
    end
    pair = sample_pair(position - longint'(training_words));
    return (lane == 0) ? pair[31:16] : pair[15:0];
  endfunction

  // index of the sample that the later lane is sending now
  function automatic longint stream_position();
    longint slot;
    slot = (lane_slot[1] < lane_slot[0]) ? lane_slot[1] : lane_slot[0];
    return slot - stream_origin - longint'(training_words);
  endfunction

  task automatic set_lane_byte(input int lane, input logic [7:0] value);
    if (lane == 0) begin
      rxd_a = value;
    end else begin
      rxd_b = value;
    end
  endtask

  // A lane halts at the end of the stream and keeps its slot, so the
  // stream resumes with the next sample once the end is raised.
  function automatic logic lane_halted(input int lane);
    return stream_on && lane_slot[lane] - stream_origin - longint'(training_words) >= stream_end;
  endfunction

  task automatic toggle_lane_clock(input int lane);
    if (lane == 0) begin
      rxclk_a = ~rxclk_a;
    end else begin
      rxclk_b = ~rxclk_b;
    end
  endtask

  // Bytes change 5 ns before and after each edge, so the data is
  // center-aligned with 5 ns of margin on both sides.
  task automatic drive_lane(input int lane);
    logic [15:0] word;
    logic        paused;
    #(lane_start_ns);
    if (lane == 1) begin
      #(real'(lane_lag_ps) / 1000.0);
    end
    forever begin
      if (lane_halted(lane)) begin
        #20.0;
        continue;
      end

      // A lane held at its word limit sends its next word as soon as the
      // limit rises, so a test can place single words in time.
      if (lane_slot[lane] >= lane_limit[lane]) begin
        wait (lane_slot[lane] < lane_limit[lane]);
        continue;
      end

      // one filler byte moves the word boundary to the other clock edge
      if (lane_slip[lane]) begin
        set_lane_byte(lane, 8'h00);
        #5.0;
        toggle_lane_clock(lane);
        #5.0;
        lane_slip[lane] = 1'b0;
        continue;
      end

      word = slot_word(lane, lane_slot[lane]);
      paused = lane_pause[lane];
      set_lane_byte(lane, word[15:8]);
      #5.0;
      if (!paused) toggle_lane_clock(lane);
      #5.0;
      set_lane_byte(lane, word[7:0]);
      #5.0;
      if (!paused) toggle_lane_clock(lane);
      #5.0;
      lane_slot[lane]++;
    end
  endtask

  // Training starts two word slots ahead on both lanes, so neither lane is
  // switched inside a word.
  task automatic start_stream(input logic from_file, input int words);
    training_words = words;
    stream_from_file = from_file;
    stream_end = STREAM_ENDLESS;
    stream_origin = lane_slot[0] + 2;
    stream_on = 1'b1;
  endtask

  task automatic restart_digitizer(input logic from_file);
    start_stream(from_file, random_range(22, 31));
  endtask

  initial begin
    #1.0;
    drive_lane(0);
  end

  initial begin
    #1.0;
    drive_lane(1);
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  logic [31:0] spi_buffer [BANK_WORDS];
  realtime     rst_n_rise_time;
  int          spi_rise_count;
  logic        spi_done;
  realtime     cs_rise_time;
  real         cs_hold_ns;

  function automatic logic spi_out_bit(input logic [7:0] command, input logic [15:0] address,
                                       input int bit_index);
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

  // Mode 0 at 25 MHz. mosi changes on the falling edge, 20 ns ahead of the
  // rise, and miso is sampled on the rise, 20 ns after it changed.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int bits);
    int data_bit;

    // cs_n falls no earlier than the host port allows after rst_n
    if ($realtime < rst_n_rise_time + RST_N_TO_FRAME_NS) begin
      #(rst_n_rise_time + RST_N_TO_FRAME_NS - $realtime);
    end
    cs_n = 1'b0;
    mosi = spi_out_bit(command, address, 0);
    #20.0;
    for (int index = 0; index < bits; index++) begin
      sclk = 1'b1;
      spi_rise_count++;
      if (command == SPI_READ && index >= 32) begin
        data_bit = index - 32;
        spi_buffer[data_bit / 32][31 - data_bit % 32] = miso;
      end else if (miso !== 1'b0) begin
        error($sformatf("miso is 1 outside a read data word, bit %0d of command %02h", index, command));
      end

      // cs_n rises cs_hold_ns after the last rise, with sclk low by then
      if (index + 1 == bits && cs_hold_ns >= 0.0) begin
        if (cs_hold_ns < 20.0) begin
          #(cs_hold_ns);
          sclk = 1'b0;
        end else begin
          #20.0;
          sclk = 1'b0;
          #(cs_hold_ns - 20.0);
        end
        break;
      end
      #20.0;
      sclk = 1'b0;
      if (index + 1 < bits) begin
        mosi = spi_out_bit(command, address, index + 1);
      end
      #20.0;
    end
    cs_n = 1'b1;
    cs_rise_time = $realtime;
    mosi = 1'b0;
    #120.0;
  endtask

  task automatic spi_write_words(input logic [15:0] address, input int words);
    spi_frame(SPI_WRITE, address, 24 + 32 * words);
  endtask

  task automatic spi_read_words(input logic [15:0] address, input int words);
    spi_frame(SPI_READ, address, 32 + 32 * words);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    spi_buffer[0] = value;
    spi_write_words(address, 1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi_read_words(address, 1);
    value = spi_buffer[0];
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      error($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  task automatic wait_register(input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input real timeout_ns, input string name);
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

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  logic monitors_on;
  int   monitor_errors;

  always @(posedge clk) begin
    if (monitors_on && monitor_errors < 5) begin
      if (scan_out !== 4'b0000) begin
        monitor_errors++;
        error($sformatf("scan_out is %b while scan_en is 0", scan_out));
      end
      if (cs_n && ($realtime - cs_rise_time > 20.0) && miso !== 1'b0) begin
        monitor_errors++;
        error("miso is not 0 while cs_n is high");
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    rst_n_rise_time = $realtime;
  endtask

  // first frame as early as the host port allows after rst_n
  task automatic first_frame_after_reset();
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID in the first frame after rst_n");
  endtask

  task automatic start_chip();
    stage = "start";
    #(random_ns(period_ns));
    pulse_rst_n(2.0 * RESET_NS);
    monitors_on = 1'b1;
    first_frame_after_reset();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] settings [8];
  logic [15:0] window_words [BINS];
  logic [15:0] expected_index [MAX_FRAMES];
  logic [47:0] expected_power [MAX_FRAMES * BINS];
  logic [15:0] expected_peak [MAX_FRAMES * BINS];
  int          expected_frames;
  logic        have_expected;
  logic [31:0] expected_counts [4 * COUNT_ROWS];
  logic        have_counts;
  logic [47:0] bank_sum [BINS];
  logic [15:0] bank_peak [BINS];
  logic        bank_saturated;

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      abort($sformatf("missing case file %s (make cases)", path));
    end
  endtask

  task automatic load_case(input logic need_expected);
    string directory;
    directory = {"tests/cases/", case_name, "/"};
    stage = "load case";
    require_file({directory, "settings.hex"});
    require_file({directory, "lanes.hex"});
    require_file({directory, "window.hex"});
    $readmemh({directory, "settings.hex"}, settings);
    $readmemh({directory, "lanes.hex"}, lane_samples);
    $readmemh({directory, "window.hex"}, window_words);
    sample_count = int'(settings[6]);
    expected_frames = int'(settings[7]);
    if (sample_count < 1 || sample_count > MAX_SAMPLES || expected_frames > MAX_FRAMES) begin
      abort($sformatf("case %s has %0d samples and %0d frame pairs", case_name, sample_count, expected_frames));
    end
    if (!need_expected) begin
      return;
    end

    // Without the model's spectra the run still checks the protocol, and
    // fails for the missing files at its end.
    have_expected = file_exists({directory, "expected_index.hex"}) &&
                    file_exists({directory, "expected_power.hex"}) &&
                    file_exists({directory, "expected_peak.hex"}) && expected_frames > 0;
    if (!have_expected) begin
      error($sformatf("case %s has no expected spectra, the bin comparison is left out (make cases)", case_name));
      return;
    end
    $readmemh({directory, "expected_index.hex"}, expected_index);
    $readmemh({directory, "expected_power.hex"}, expected_power);
    $readmemh({directory, "expected_peak.hex"}, expected_peak);
    have_counts = file_exists({directory, "expected_counts.hex"});
    if (have_counts) begin
      $readmemh({directory, "expected_counts.hex"}, expected_counts);
    end
  endtask

  // lane samples of another case, from the next sample on
  task automatic load_lanes(input string name);
    logic [31:0] lane_settings [8];
    require_file({"tests/cases/", name, "/settings.hex"});
    require_file({"tests/cases/", name, "/lanes.hex"});
    $readmemh({"tests/cases/", name, "/settings.hex"}, lane_settings);
    $readmemh({"tests/cases/", name, "/lanes.hex"}, lane_samples);
    sample_count = int'(lane_settings[6]);
  endtask

  // sum and peak of a bank holding frame pairs first .. first + count - 1
  task automatic bank_expectation(input int first, input int count);
    logic [63:0] total;
    bank_saturated = 1'b0;
    for (int bin = 0; bin < BINS; bin++) begin
      total = 64'(expected_power[first * BINS + bin]);
      bank_peak[bin] = expected_peak[first * BINS + bin];
      for (int frame = first + 1; frame < first + count; frame++) begin
        total = total + 64'(expected_power[frame * BINS + bin]);
        if (total > 64'(SUM_MAX)) begin
          total = 64'(SUM_MAX);
          bank_saturated = 1'b1;
        end
        if (expected_peak[frame * BINS + bin] > bank_peak[bin]) begin
          bank_peak[bin] = expected_peak[frame * BINS + bin];
        end
      end
      bank_sum[bin] = total[47:0];
    end
  endtask

  function automatic logic [31:0] bank_word(input int word);
    int bin;
    bin = word / 2;
    if (word % 2 == 0) begin
      return bank_sum[bin][31:0];
    end
    return {bank_peak[bin], bank_sum[bin][47:32]};
  endfunction

  // ==========================================================================
  // Chip set-up
  // ==========================================================================

  logic [31:0] control_value;

  task automatic configure_case();
    stage = "configure";
    control_value = {30'd0, settings[0][1:0]};
    reg_write(CONTROL, control_value);
    spi_buffer[0] = settings[1];
    spi_buffer[1] = settings[2];
    spi_buffer[2] = settings[3];
    spi_buffer[3] = settings[4];
    spi_write_words(TIMING_GAIN, 4);
    reg_write(AVG_FRAME_PAIRS, settings[5]);
    spi_read_words(TIMING_GAIN, 4);
    for (int index = 0; index < 4; index++) begin
      if (spi_buffer[index] !== settings[index + 1]) begin
        error($sformatf("loop setting %0d reads %08h, expected %08h", index, spi_buffer[index], settings[index + 1]));
      end
    end
    reg_check(AVG_FRAME_PAIRS, settings[5], "AVG_FRAME_PAIRS");

    // half window, with a spot check of one random span
    stage = "window";
    for (int index = 0; index < BINS; index++) begin
      spi_buffer[index] = {16'd0, window_words[index]};
    end
    spi_write_words(WINDOW_BASE, BINS);
    check_window_span(random_range(0, BINS - 16), 16);
  endtask

  task automatic check_window_span(input int first, input int count);
    spi_read_words(WINDOW_BASE + 16'(first), count);
    for (int index = 0; index < count; index++) begin
      if (spi_buffer[index] !== {16'd0, window_words[first + index]}) begin
        error($sformatf("WINDOW[%0d] reads %08h, expected %04h", first + index, spi_buffer[index],
                        window_words[first + index]));
      end
    end
  endtask

  task automatic wait_aligned(input string name);
    wait_register(STATUS, 32'h7, 32'h7, 30000.0, name);
  endtask

  // ==========================================================================
  // Pairing through the capture registers
  // ==========================================================================

  task automatic check_pairing(input string where);
    logic [31:0] data;
    logic [31:0] index;
    logic [31:0] expected;
    longint      armed_at;
    reg_write(CAPTURE_ARM, 32'h1);
    armed_at = stream_position();
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 20000.0, {"capture VALID ", where});
    spi_read_words(CAPTURE_DATA, 2);
    data = spi_buffer[0];
    index = spi_buffer[1];
    expected = sample_pair(longint'(index));

    // The arm takes effect a few cycles after its last bit, and up to eight
    // pairs can wait in the buffers, so the index lies in a short range.
    if (data !== expected || longint'(index) < armed_at - 24 || longint'(index) > armed_at + 2) begin
      capture_mismatches++;
      error($sformatf("%s: capture index %0d data %08h, expected %08h near index %0d", where, index, data,
                      expected, armed_at));
    end
  endtask

  task automatic check_no_loss(input string where);
    logic [31:0] value;
    reg_read(STATUS, value);
    if ((value & STICKY_FLAGS) != 0) begin
      error($sformatf("%s: STATUS %08h shows a sticky loss flag", where, value));
    end
    reg_check(DROP_COUNT, 32'd0, {"DROP_COUNT ", where});
  endtask

  // ==========================================================================
  // Bank read and comparison
  // ==========================================================================

  int bank_mismatches;

  task automatic read_bank(input int chunk_words, input real gap_ns, input logic with_capture);
    logic [31:0] expected;
    int          word;
    bank_mismatches = 0;
    for (int first = 0; first < BANK_WORDS; first += chunk_words) begin
      spi_read_words(BINS_BASE + 16'(first), chunk_words);
      for (int index = 0; index < chunk_words; index++) begin
        word = first + index;
        expected = bank_word(word);
        if (spi_buffer[index] !== expected) begin
          bank_mismatches++;
          if (bank_mismatches <= 8) begin
            error($sformatf("bin %0d %s reads %08h, expected %08h", word / 2,
                            (word % 2 == 0) ? "SUM[31:0]" : "PEAK,SUM[47:32]", spi_buffer[index], expected));
          end
        end
      end
      if (with_capture) begin
        check_pairing("during the bank read");
      end
      if (gap_ns > 0.0) begin
        #(random_ns(gap_ns));
      end
    end
    if (bank_mismatches > 8) begin
      error($sformatf("%0d of %0d bank words differ from the model", bank_mismatches, BANK_WORDS));
    end
  endtask

  // ==========================================================================
  // Spectrum runs
  // ==========================================================================

  logic [31:0] host_status;
  logic [31:0] host_pairs;
  logic [31:0] host_first;

  task automatic read_host_state();
    spi_read_words(AVG_STATUS, 3);
    host_status = spi_buffer[0];
    host_pairs = spi_buffer[1];
    host_first = spi_buffer[2];
  endtask

  task automatic start_case_traffic();
    configure_case();
    stage = "training";
    control_value = control_value | 32'h10;
    reg_write(CONTROL, control_value);
    restart_digitizer(1'b1);
    wait_aligned("lanes aligned on the case");
    reg_check(SYMBOL_START, 32'd0, "SYMBOL_START of the case");
    check_pairing("after training");
  endtask

  // The last frame pair of the first average is added within 8,000 core
  // cycles (about 870 symbols) of its end, but the swap waits for the
  // verdict on the window after it, which ends about 1,024 symbols after the
  // pair. The host must see the full count in the averaging bank with
  // RELEASED still set in between.
  task automatic wait_first_swap();
    real     timeout_ns;
    realtime limit;
    logic    waiting_seen;
    stage = "first swap";
    timeout_ns = real'(int'(settings[5]) + SETTLE_PAIRS + 1) * PAIR_ALLOW_NS;
    limit = $realtime + timeout_ns;
    waiting_seen = 1'b0;
    forever begin
      spi_read_words(AVG_STATUS, 4);
      if (spi_buffer[0][1:0] == 2'b00) begin
        break;
      end
      if (spi_buffer[0][1:0] == 2'b11 && spi_buffer[3][15:0] >= settings[5][15:0]) begin
        waiting_seen = 1'b1;
      end
      if ($realtime > limit) begin
        abort($sformatf("first bank swap: AVG_STATUS still %08h after %0.0f ns", spi_buffer[0], timeout_ns));
      end
    end
    if (!waiting_seen) begin
      error("first swap came before AVG_FRAME_PAIRS_DONE was seen at AVG_FRAME_PAIRS with RELEASED set");
    end
    read_host_state();
    if (host_pairs !== settings[5]) begin
      error($sformatf("HOST_FRAME_PAIRS %0d after the first swap, expected %0d", host_pairs, settings[5]));
    end
    if (host_first !== 32'd0) begin
      error($sformatf("HOST_FIRST_INDEX %0d after the first swap, expected 0", host_first));
    end
  endtask

  task automatic check_host_bank(input int chunk_words, input real gap_ns, input logic with_capture);
    int first_frame;
    int frame_pairs;
    first_frame = int'(host_first[15:0]) / FRAME_PAIR_PHASE;
    frame_pairs = int'(host_pairs[15:0]);
    if (!have_expected) begin
      stage = "bank read";
      spi_read_words(BINS_BASE, BANK_WORDS);
      return;
    end
    if (host_first[10:0] != 0 || frame_pairs < 1 || first_frame + frame_pairs > expected_frames) begin
      abort($sformatf("host bank holds %0d frame pairs from index %0d, the case covers %0d", frame_pairs,
                      host_first, expected_frames));
    end
    for (int frame = first_frame; frame < first_frame + frame_pairs; frame++) begin
      if (expected_index[frame] !== 16'(frame * FRAME_PAIR_PHASE)) begin
        abort($sformatf("expected frame pair %0d starts at %0d", frame, expected_index[frame]));
      end
    end
    bank_expectation(first_frame, frame_pairs);
    if (host_status[2] !== bank_saturated) begin
      error($sformatf("HOST_SATURATED %0b, expected %0b", host_status[2], bank_saturated));
    end
    stage = "bank read";
    read_bank(chunk_words, gap_ns, with_capture);
    $display("%0.0f ns  bank of %0d frame pairs from index %0d read, %0d mismatching words", $realtime,
             frame_pairs, host_first, bank_mismatches);
  endtask

  // Release the host bank, check that it stays readable until the swap, and
  // that the new host bank follows on from the old one.
  task automatic release_and_swap();
    logic [31:0] old_status;
    logic [31:0] old_pairs;
    logic [31:0] old_first;
    logic [31:0] status_after;
    int          word;
    stage = "release";
    old_status = host_status;
    old_pairs = host_pairs;
    old_first = host_first;
    reg_write(AVG_RELEASE, 32'h1);
    reg_read(AVG_STATUS, status_after);
    if (status_after[0] === old_status[0]) begin
      if (status_after[1] !== 1'b1) begin
        error($sformatf("RELEASED not set after the release, AVG_STATUS %08h", status_after));
      end
      word = 2 * random_range(0, BINS - 4);
      spi_read_words(BINS_BASE + 16'(word), 8);
      for (int index = 0; index < 8; index++) begin
        spi_buffer[index + 8] = spi_buffer[index];
      end
      reg_read(AVG_STATUS, status_after);
      if (status_after[0] === old_status[0] && have_expected) begin
        for (int index = 0; index < 8; index++) begin
          if (spi_buffer[index + 8] !== bank_word(word + index)) begin
            error($sformatf("released bank word %0d reads %08h before the swap, expected %08h", word + index,
                            spi_buffer[index + 8], bank_word(word + index)));
          end
        end
      end
    end

    stage = "swap";
    wait_register(AVG_STATUS, 32'h1, {31'd0, ~old_status[0]}, 200000.0, "swap after the release");
    read_host_state();
    if (host_status[1] !== 1'b0) begin
      error($sformatf("RELEASED still set after the swap, AVG_STATUS %08h", host_status));
    end
    if (host_first[15:0] !== 16'(old_first + old_pairs * FRAME_PAIR_PHASE)) begin
      error($sformatf("new host bank starts at index %0d, expected %0d", host_first[15:0],
                      16'(old_first + old_pairs * FRAME_PAIR_PHASE)));
    end
    if (host_pairs[15:0] < settings[5][15:0]) begin
      error($sformatf("new host bank holds %0d frame pairs, fewer than AVG_FRAME_PAIRS", host_pairs));
    end
    $display("%0.0f ns  swap after release: %0d frame pairs from index %0d", $realtime, host_pairs[15:0],
             host_first[15:0]);
  endtask

  task automatic print_figures();
    int symbols;
    int phases;
    int symbol_cycles;
    int frame_pair_cycles;
    int dropped;
    stage = "figures";
    spi_read_words(SYMBOL_COUNT, 6);
    symbols = int'(spi_buffer[0]);
    phases = int'(spi_buffer[1]);
    symbol_cycles = int'(spi_buffer[3]);
    frame_pair_cycles = int'(spi_buffer[4]);
    dropped = int'(spi_buffer[5]) + capture_mismatches;
    if (spi_buffer[2] < settings[5]) begin
      error($sformatf("FRAME_PAIR_COUNT %0d, fewer than the frame pairs averaged", spi_buffer[2]));
    end
    if (symbols < 1000 || phases < 2 * symbols - 200 || phases > 2 * symbols + 200) begin
      error($sformatf("SYMBOL_COUNT %0d and PHASE_COUNT %0d disagree", symbols, phases));
    end
    if (symbol_cycles < 1 || symbol_cycles > 255 || frame_pair_cycles < 1 || frame_pair_cycles > 65535) begin
      error($sformatf("cycle maxima %0d and %0d are out of range", symbol_cycles, frame_pair_cycles));
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE frame_pair_cycles %0d", frame_pair_cycles);
    $display("FIGURE dropped_samples %0d", dropped);
  endtask

  // The lanes keep their last words when their clocks stop, so the pairs
  // that the core has taken are counted by the capture after the restart.
  task automatic check_counts();
    logic [31:0] counts [3];
    logic [31:0] pairs;
    int          row;
    stage = "stream halt";
    while (stream_position() < stream_end) begin
      #1000.0;
    end

    // The last frame pair takes up to 8,000 core cycles to be added, so the
    // counters are read well after the halt.
    #(80000.0);

    // counters still with the lanes halted
    stage = "event counts";
    spi_read_words(SYMBOL_COUNT, 3);
    for (int index = 0; index < 3; index++) begin
      counts[index] = spi_buffer[index];
    end
    #(random_ns(2000.0));
    spi_read_words(SYMBOL_COUNT, 3);
    for (int index = 0; index < 3; index++) begin
      if (spi_buffer[index] !== counts[index]) begin
        error($sformatf("counter %04h moved from %0d to %0d with the lanes halted", SYMBOL_COUNT + 16'(index),
                        counts[index], spi_buffer[index]));
      end
    end

    // pairs taken before the halt
    reg_write(CAPTURE_ARM, 32'h1);
    stream_end = STREAM_ENDLESS;
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 20000.0, "capture after the halt");
    spi_read_words(CAPTURE_DATA, 2);
    pairs = spi_buffer[1];
    if (spi_buffer[0] !== sample_pair(longint'(pairs))) begin
      error($sformatf("capture after the halt reads %08h at index %0d, expected %08h", spi_buffer[0], pairs,
                      sample_pair(longint'(pairs))));
    end

    if (!have_counts) begin
      error($sformatf("case %s has no expected counts (make cases)", case_name));
      return;
    end
    row = -1;
    for (int candidate = 0; candidate < COUNT_ROWS; candidate++) begin
      if (expected_counts[4 * candidate] === pairs) begin
        row = candidate;
      end
    end
    if (row < 0) begin
      error($sformatf("%0d pairs taken before the halt, outside the model's counts", pairs));
      return;
    end
    if (counts[0] !== expected_counts[4 * row + 1] || counts[1] !== expected_counts[4 * row + 2] ||
        counts[2] !== expected_counts[4 * row + 3]) begin
      error($sformatf("after %0d pairs SYMBOL_COUNT %0d, PHASE_COUNT %0d, FRAME_PAIR_COUNT %0d; model %0d, %0d, %0d",
                      pairs, counts[0], counts[1], counts[2], expected_counts[4 * row + 1],
                      expected_counts[4 * row + 2], expected_counts[4 * row + 3]));
    end
    $display("%0.0f ns  %0d pairs: %0d symbols, %0d phase samples, %0d frame pairs", $realtime, pairs, counts[0],
             counts[1], counts[2]);
  endtask

  task automatic test_spectrum(input logic workload);
    load_case(1'b1);
    start_chip();
    start_case_traffic();
    if (!workload) begin
      stream_end = longint'(sample_count);
    end
    wait_first_swap();
    if (!workload && host_status[UNCONFIRMED] !== 1'b0) begin
      error($sformatf("HOST_UNCONFIRMED set on the first bank of a locked case, AVG_STATUS %08h", host_status));
    end
    check_host_bank(workload ? 256 : BANK_WORDS, 0.0, workload);
    if (workload) begin
      print_figures();
      release_and_swap();
    end else begin
      check_counts();
    end
    stage = "end";
    check_no_loss("at the end");
    finish_run();
  endtask

  // The host reads its bank in short frames with pauses, across many frame
  // pairs, while the averaging bank keeps adding.
  task automatic test_slow_read();
    logic [31:0] done_before;
    logic [31:0] done_after;
    load_case(1'b1);
    start_chip();
    start_case_traffic();
    wait_first_swap();
    reg_read(AVG_FRAME_PAIRS_DONE, done_before);
    check_host_bank(16, 2000.0, 1'b0);
    reg_read(AVG_FRAME_PAIRS_DONE, done_after);
    if (done_after[15:0] < done_before[15:0] + 8) begin
      error($sformatf("averaging bank went from %0d to %0d frame pairs during the read", done_before[15:0],
                      done_after[15:0]));
    end
    read_host_state();
    if (host_first !== 32'd0 || host_pairs !== settings[5] || host_status[1:0] !== 2'b00) begin
      error($sformatf("host bank changed during the read: status %08h, %0d frame pairs from %0d", host_status,
                      host_pairs, host_first));
    end
    release_and_swap();
    stage = "end";
    check_no_loss("at the end");
    finish_run();
  endtask

  // ==========================================================================
  // Reacquisition run
  // ==========================================================================

  // A full read of the bins takes 1.31 ms, about 16 frame pairs, so the run
  // reads bins 16 to 143 alone, above the transmitter's phase noise and spur.
  // The floor is taken from pairs that start 16,384 phase samples (8,192
  // symbols) or more after the reset, twice the acquisition time.
  localparam int  REACQUIRE_RESET_AT = 3000;
  localparam int  LEVEL_FIRST_BIN    = 16;
  localparam int  LEVEL_BINS         = 128;
  localparam int  FLOOR_START        = 16384;
  localparam int  FLOOR_PAIRS        = 3;
  localparam real REACQUIRE_LIMIT_DB = 1.0;

  // The case repeats every 16,384 lane samples, which is 8,192 phase samples
  // or four frame pairs, with its phase noise and white noise frozen. Pairs at
  // different places in that period read up to 2 dB apart, so the floor takes
  // only pairs a whole number of periods after the first settled pair, each
  // alone in its bank.
  localparam int  CASE_PERIOD_PHASE  = 8192;

  // A 64QAM loop left on a false lock puts this case's floor near 30 dB,
  // against about 15 dB when it locks, and would hide the reacquisition.
  localparam real LOCKED_FLOOR_DB = 25.0;

  // power per frame pair, averaged over bins 16 to 143 of the host bank
  task automatic add_bank_level(inout real power, inout int pairs);
    read_host_state();
    spi_read_words(BINS_BASE + 16'(2 * LEVEL_FIRST_BIN), 2 * LEVEL_BINS);
    for (int bin = 0; bin < LEVEL_BINS; bin++) begin
      power += real'({spi_buffer[2 * bin + 1][15:0], spi_buffer[2 * bin]}) / real'(LEVEL_BINS);
    end
    pairs += int'(host_pairs[15:0]);
  endtask

  function automatic string signed_db(input real value);
    return $sformatf("%s%0.2f dB", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  // The host bank is held until the averaging bank has added the pairs before
  // pair wanted - 1, and then released twice, so that the swaps after pairs
  // wanted - 1 and wanted leave pair wanted alone in the host bank. The task
  // returns once the host bank reaches pair wanted, alone or not. A bank read
  // takes about four frame pairs, so the pair one period after a read one is
  // missed and the floor takes every second period.
  task automatic isolate_pair(input int wanted);
    logic [31:0] done;
    int          next;
    logic        bank;
    forever begin
      next = int'(host_first[15:0]) / FRAME_PAIR_PHASE + int'(host_pairs[15:0]);
      if (next > wanted) begin
        return;
      end
      done = 32'd0;
      while (next + int'(done[15:0]) + 1 < wanted) begin
        reg_read(AVG_FRAME_PAIRS_DONE, done);
      end
      bank = host_status[0];
      reg_write(AVG_RELEASE, 32'h1);
      wait_register(AVG_STATUS, 32'h1, {31'd0, ~bank}, 2.0 * PAIR_ALLOW_NS, "swap after a release");
      read_host_state();
    end
  endtask

  task automatic check_case_at_reset_gains();
    if (settings[1] !== {20'd0, TIMING_GAIN_RESET} || settings[2] !== {20'd0, CARRIER_GAIN_RESET} ||
        settings[3] !== {28'd0, EQ_STEP_RESET} || settings[4] !== {16'd0, REF_THRESHOLD_RESET}) begin
      error($sformatf("case %s is not at the loop settings of reset", case_name));
    end
  endtask

  // A symbol-path reset in 64QAM traffic at the gains of reset. The first
  // settled frame pair must lie within 1 dB of the later floor.
  task automatic test_reacquire();
    logic [31:0] value;
    real         first_power;
    int          first_pairs;
    int          first_start;
    real         floor_power;
    int          floor_pairs;
    int          target;
    real         first_db;
    real         floor_db;
    load_case(1'b0);
    start_chip();
    check_case_at_reset_gains();
    start_case_traffic();

    // the case's 64QAM loop locks from a reset near this point
    stage = "symbol reset";
    while (stream_position() < longint'(REACQUIRE_RESET_AT)) begin
      #100.0;
    end
    reg_write(SOFT_RESET, 32'h2);
    reg_write(PHASE_COUNT, 32'h0);
    reg_read(SYMBOL_START, value);
    $display("%0.0f ns  symbol-path reset, SYMBOL_START %0d", $realtime, value);

    // First settled frame pair, alone in the host bank. PHASE_COUNT has run
    // past the pair's end by the transform time when it is read, so a second
    // frame pair is taken off to find its start.
    stage = "first settled pair";
    wait_register(AVG_STATUS, 32'h3, 32'h0, 2.0e6, "first swap after the symbol reset");
    reg_read(PHASE_COUNT, value);
    first_start = int'(value) - 2 * FRAME_PAIR_PHASE;
    first_power = 0.0;
    first_pairs = 0;
    add_bank_level(first_power, first_pairs);
    if (host_first !== 32'd0 || host_pairs !== 32'd1) begin
      error($sformatf("first bank after the reset holds %0d frame pairs from index %0d, expected 1 from 0", host_pairs,
                      host_first));
    end
    $display("%0.0f ns  first settled frame pair from about phase sample %0d after the reset", $realtime, first_start);

    // floor from pairs at the first pair's place in the case period
    stage = "floor";
    floor_power = 0.0;
    floor_pairs = 0;
    target = 0;
    while (floor_pairs < FLOOR_PAIRS) begin
      target += CASE_PERIOD_PHASE;
      if (first_start + target >= FLOOR_START) begin
        isolate_pair(target / FRAME_PAIR_PHASE);
        if (host_first[15:0] == 16'(target) && host_pairs == 32'd1) begin
          add_bank_level(floor_power, floor_pairs);
          $display("%0.0f ns  floor frame pair from index %0d", $realtime, target);
        end
      end
    end

    stage = "levels";
    first_db = 10.0 * $log10(first_power / real'(first_pairs));
    floor_db = 10.0 * $log10(floor_power / real'(floor_pairs));
    $display("%0.0f ns  first settled frame pair %0.2f dB, floor %0.2f dB over %0d frame pairs, %s", $realtime,
             first_db, floor_db, floor_pairs, signed_db(first_db - floor_db));
    if (floor_db > LOCKED_FLOOR_DB) begin
      error($sformatf("floor %0.2f dB, above %0.1f dB: the carrier loop did not lock", floor_db, LOCKED_FLOOR_DB));
    end
    if (first_db - floor_db > REACQUIRE_LIMIT_DB || floor_db - first_db > REACQUIRE_LIMIT_DB) begin
      error($sformatf("first settled frame pair lies %s from the floor, more than %0.1f dB",
                      signed_db(first_db - floor_db), REACQUIRE_LIMIT_DB));
    end
    check_no_loss("at the end");
    finish_run();
  endtask

  // ==========================================================================
  // False lock runs
  // ==========================================================================

  // From reset the 64QAM loop of the false_lock case settles on a false lock.
  // Window 5 of the first attempt fails at decision 6,144, window 5 of the
  // second attempt passes at decision 12,288, and the first settled frame
  // pair starts at phase sample 24,576. With EQ_TAPS at 4, decision m is
  // symbol m, which takes lane samples 4m to 4m + 3.
  localparam int  FIRST_VERDICT   = 6144;
  localparam int  SECOND_VERDICT  = 12288;
  localparam int  FIRST_SETTLED   = 24576;
  localparam int  VERDICT_MARGIN  = 256;
  localparam int  LOCKED_PAIRS    = 8;
  localparam int  FLOOR_FIRST_BIN = 16;
  localparam real LOCK_LIMIT_DB   = 1.0;

  // PHASE_COUNT read at a swap has run on by the transform, 6,208 core
  // cycles or about 1,350 phase samples, and by up to one poll.
  localparam int  TRANSFORM_PHASE = 1400;

  localparam logic [31:0] LOCK_IDLE        = 32'h0000_0000;
  localparam logic [31:0] LOCK_REACQUIRING = 32'h0000_0100;
  localparam logic [31:0] LOCK_LOCKED      = 32'h0000_0101;

  logic [31:0] locked_start [LOCKED_PAIRS];
  logic [47:0] locked_power [LOCKED_PAIRS * BINS];
  logic [47:0] first_power [BINS];
  logic [47:0] host_power [BINS];
  longint      symbol_origin;
  logic        swap_seen;
  int          swap_phase_count;

  task automatic load_locked_pairs();
    string directory;
    directory = {"tests/cases/", case_name, "/"};
    require_file({directory, "locked_start.hex"});
    require_file({directory, "locked_power.hex"});
    require_file({directory, "first_power.hex"});
    $readmemh({directory, "locked_start.hex"}, locked_start);
    $readmemh({directory, "locked_power.hex"}, locked_power);
    $readmemh({directory, "first_power.hex"}, first_power);
    if (expected_frames != LOCKED_PAIRS) begin
      abort($sformatf("case %s holds %0d locked frame pairs, expected %0d", case_name, expected_frames,
                      LOCKED_PAIRS));
    end
  endtask

  task automatic check_lock_status(input logic [31:0] expected, input string where);
    logic [31:0] value;
    reg_read(LOCK_STATUS, value);
    if (value !== expected) begin
      error($sformatf("%s: LOCK_STATUS %08h (STATE %0d, REACQUISITIONS %0d), expected %08h", where, value,
                      value[1:0], value[15:8], expected));
    end
  endtask

  task automatic check_false_lock_flag(input logic expected, input string where);
    logic [31:0] value;
    reg_read(STATUS, value);
    if (value[FALSE_LOCK] !== expected) begin
      error($sformatf("%s: STATUS %08h, FALSE_LOCK expected %0b", where, value, expected));
    end
  endtask

  // The host polls AVG_STATUS while it waits, so that PHASE_COUNT can be
  // read within one poll of the first swap.
  task automatic watch_until_symbol(input int symbol);
    logic [31:0] value;
    while (stream_position() < symbol_origin + 4 * longint'(symbol)) begin
      if (swap_seen) begin
        #1000.0;
        continue;
      end
      reg_read(AVG_STATUS, value);
      if (value[1:0] == 2'b00) begin
        reg_read(PHASE_COUNT, value);
        swap_phase_count = int'(value);
        swap_seen = 1'b1;
        $display("%0.0f ns  first swap, PHASE_COUNT %0d", $realtime, swap_phase_count);
      end
    end
  endtask

  function automatic real bins_level_db(input logic [47:0] power [BINS], input int first_bin);
    real total;
    total = 0.0;
    for (int bin = first_bin; bin < BINS; bin++) begin
      total += real'(power[bin]);
    end
    if (total < 1.0) begin
      total = 1.0;
    end
    return 10.0 * $log10(total / real'(BINS - first_bin));
  endfunction

  // The first settled frame pair against the same pair of the model's run
  // with the loop locked from the start
  task automatic compare_first_pair();
    logic [47:0] reference [BINS];
    int          estimate;
    int          pair;
    int          first_bin;
    real         first_db;
    real         locked_db;
    stage = "first settled pair";
    read_host_state();
    if (host_first !== 32'd0 || host_pairs !== 32'd1 || host_status[UNCONFIRMED] !== 1'b0) begin
      error($sformatf("first host bank holds %0d frame pairs from index %0d, AVG_STATUS %08h, expected 1 from 0",
                      host_pairs, host_first, host_status));
    end
    estimate = swap_phase_count - FRAME_PAIR_PHASE - TRANSFORM_PHASE;
    pair = -1;
    for (int index = 0; index < LOCKED_PAIRS; index++) begin
      if (estimate > int'(locked_start[index]) - FRAME_PAIR_PHASE / 2 &&
          estimate <= int'(locked_start[index]) + FRAME_PAIR_PHASE / 2) begin
        pair = index;
      end
    end
    if (pair < 0) begin
      error($sformatf("first settled frame pair from about phase sample %0d, outside the case", estimate));
      return;
    end
    $display("%0.0f ns  first settled frame pair from phase sample %0d (estimate %0d)", $realtime,
             locked_start[pair], estimate);
    if (locked_start[pair] !== FIRST_SETTLED) begin
      error($sformatf("first settled frame pair starts at phase sample %0d, expected %0d after one restart",
                      locked_start[pair], FIRST_SETTLED));
    end

    spi_read_words(BINS_BASE, BANK_WORDS);
    for (int bin = 0; bin < BINS; bin++) begin
      host_power[bin] = {spi_buffer[2 * bin + 1][15:0], spi_buffer[2 * bin]};
      reference[bin] = locked_power[pair * BINS + bin];
    end
    for (int span = 0; span < 2; span++) begin
      first_bin = (span == 0) ? 0 : FLOOR_FIRST_BIN;
      first_db = bins_level_db(host_power, first_bin);
      locked_db = bins_level_db(reference, first_bin);
      $display("%0.0f ns  bins %0d to 511: first settled frame pair %0.2f dB, locked run %0.2f dB, %s", $realtime,
               first_bin, first_db, locked_db, signed_db(first_db - locked_db));
      if (first_db - locked_db > LOCK_LIMIT_DB || locked_db - first_db > LOCK_LIMIT_DB) begin
        error($sformatf("bins %0d to 511: first settled frame pair lies %s from the locked run, more than %0.1f dB",
                        first_bin, signed_db(first_db - locked_db), LOCK_LIMIT_DB));
      end
    end

    // bit for bit against the model's run with the detector
    bank_mismatches = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (host_power[bin] !== first_power[bin]) begin
        bank_mismatches++;
        if (bank_mismatches <= 4) begin
          error($sformatf("bin %0d SUM reads %012h, the model's first settled frame pair %012h", bin,
                          host_power[bin], first_power[bin]));
        end
      end
    end
    $display("%0.0f ns  first settled frame pair: %0d of %0d bins differ from the model", $realtime,
             bank_mismatches, BINS);
    if (bank_mismatches > 4) begin
      error($sformatf("%0d of %0d bins of the first settled frame pair differ from the model", bank_mismatches, BINS));
    end
  endtask

  // 64QAM from reset on a stimulus that locks falsely. The loop must find
  // the false lock, restart once and lock, and its first settled frame pair
  // must match the locked run.
  task automatic test_false_lock();
    logic [31:0] value;
    load_case(1'b0);
    load_locked_pairs();
    start_chip();
    check_case_at_reset_gains();
    stage = "lock state at reset";
    check_lock_status(LOCK_IDLE, "after rst_n");
    check_false_lock_flag(1'b0, "after rst_n");
    reg_check(LOCK_CONTROL, 32'd1, "LOCK_CONTROL after rst_n");
    start_case_traffic();
    stream_end = longint'(sample_count);
    symbol_origin = 0;
    swap_seen = 1'b0;

    stage = "first attempt";
    watch_until_symbol(FIRST_VERDICT - VERDICT_MARGIN);
    check_lock_status(LOCK_IDLE, "before the first verdict");
    check_false_lock_flag(1'b0, "before the first verdict");

    stage = "restart";
    watch_until_symbol(FIRST_VERDICT + VERDICT_MARGIN);
    check_lock_status(LOCK_REACQUIRING, "after the failed window");
    check_false_lock_flag(1'b1, "after the failed window");
    reg_write(STATUS, ~(32'd1 << FALSE_LOCK));
    check_false_lock_flag(1'b1, "after writing 0 to it");
    reg_write(STATUS, 32'd1 << FALSE_LOCK);
    check_false_lock_flag(1'b0, "after writing 1 to it");

    stage = "second attempt";
    watch_until_symbol(SECOND_VERDICT - VERDICT_MARGIN);
    check_lock_status(LOCK_REACQUIRING, "before the second verdict");
    watch_until_symbol(SECOND_VERDICT + VERDICT_MARGIN);
    reg_read(LOCK_STATUS, value);
    if (value[1:0] !== 2'd1 || value[15:8] === 8'd0 || value !== LOCK_LOCKED) begin
      error($sformatf("after the passing window: LOCK_STATUS %08h (STATE %0d, REACQUISITIONS %0d), expected %08h",
                      value, value[1:0], value[15:8], LOCK_LOCKED));
    end
    check_false_lock_flag(1'b0, "after the passing window");

    stage = "first swap";
    watch_until_symbol(int'(sample_count / 4));
    if (!swap_seen) begin
      wait_register(AVG_STATUS, 32'h3, 32'h0, 2.0 * PAIR_ALLOW_NS, "first swap");
      reg_read(PHASE_COUNT, value);
      swap_phase_count = int'(value);
    end
    compare_first_pair();

    stage = "end of the case";
    check_lock_status(LOCK_LOCKED, "at the end of the case");
    check_false_lock_flag(1'b0, "at the end of the case");
    check_no_loss("at the end of the case");
    noise_after_lock();
    finish_run();
  endtask

  // The lanes go on with the no_lock stream, so a window fails after the
  // lock. Banks of passing windows are released again, and the bank that
  // swaps at the failed verdict must hold its waiting pair flagged.
  task automatic noise_after_lock();
    logic [31:0] value;
    realtime     limit;
    stage = "noise after the lock";
    load_lanes("no_lock");
    stream_end = STREAM_ENDLESS;
    reg_write(AVG_RELEASE, 32'h1);
    limit = $realtime + 3.0 * PAIR_ALLOW_NS;
    forever begin
      read_host_state();
      if (host_status[1] === 1'b0 && host_status[UNCONFIRMED] === 1'b1) begin
        break;
      end
      if (host_status[1] === 1'b0) begin
        reg_write(AVG_RELEASE, 32'h1);
      end
      if ($realtime > limit) begin
        abort($sformatf("no flagged bank within %0.0f ns of the noise, AVG_STATUS %08h", 3.0 * PAIR_ALLOW_NS,
                        host_status));
      end
    end
    $display("%0.0f ns  flagged bank of %0d frame pairs from index %0d", $realtime, host_pairs[15:0],
             host_first[15:0]);
    check_lock_status(32'h0000_0200, "after the failed window");
    check_false_lock_flag(1'b1, "after the failed window");
    if (host_pairs !== 32'd1) begin
      error($sformatf("flagged bank holds %0d frame pairs, expected 1", host_pairs));
    end
    reg_read(AVG_STATUS, value);
    if (value[UNCONFIRMED] !== 1'b1) begin
      error($sformatf("HOST_UNCONFIRMED changed while the host owns the bank, AVG_STATUS %08h", value));
    end
  endtask

  // The no_lock case fails every window. Each of the first three failures
  // restarts the loop, and the fourth leaves it in FALSE_LOCK with no window
  // judged after it and no phase sample settled. A MODULATION change then
  // begins an attempt with the counts cleared, so its failure restarts the
  // loop again. With ENABLE cleared the samples settle by the wait alone,
  // and setting it begins another attempt.
  localparam logic [31:0] LOCK_GIVEN_UP = 32'h0000_0302;

  // lane position in symbols from the current origin
  function automatic int symbol_now();
    return int'((stream_position() - symbol_origin) / 4);
  endfunction

  // An attempt begun at symbol first is judged once, failing, at symbol
  // first + 6,144 (decision m0 + 6,143 with the loop's lag).
  task automatic check_failed_attempt(input int first, input logic [31:0] waiting, input logic [31:0] judged,
                                      input string where);
    watch_until_symbol(first + FIRST_VERDICT - VERDICT_MARGIN);
    check_lock_status(waiting, {"before the verdict ", where});
    check_false_lock_flag(1'b0, {"before the verdict ", where});
    watch_until_symbol(first + FIRST_VERDICT + VERDICT_MARGIN);
    check_lock_status(judged, {"after the failed window ", where});
    check_false_lock_flag(1'b1, {"after the failed window ", where});
    reg_write(STATUS, 32'd1 << FALSE_LOCK);
  endtask

  task automatic test_no_lock();
    logic [31:0] value;
    int          first;
    load_case(1'b0);
    start_chip();
    check_case_at_reset_gains();
    start_case_traffic();
    symbol_origin = 0;
    swap_seen = 1'b0;

    for (int attempt = 0; attempt < 4; attempt++) begin
      stage = $sformatf("attempt %0d", attempt);
      check_failed_attempt(FIRST_VERDICT * attempt, 32'(attempt) << 8,
                           (attempt < 3) ? 32'(attempt + 1) << 8 : LOCK_GIVEN_UP, "");
    end

    // two more windows with no verdict
    stage = "false lock";
    watch_until_symbol(4 * FIRST_VERDICT + 2 * 1024 + VERDICT_MARGIN);
    check_lock_status(LOCK_GIVEN_UP, "two windows into the false lock");
    check_false_lock_flag(1'b0, "two windows into the false lock");
    if (swap_seen) begin
      error("a frame pair reached the host bank although no window passed");
    end
    reg_check(FRAME_PAIR_COUNT, 32'd0, "FRAME_PAIR_COUNT with no window passed");
    reg_read(AVG_STATUS, value);
    if (value !== 32'h3) begin
      error($sformatf("AVG_STATUS %08h with no window passed, expected 00000003", value));
    end

    // MODULATION 3 decides as 2, so only the change itself acts
    stage = "MODULATION change in the false lock";
    control_value = control_value | 32'h3;
    reg_write(CONTROL, control_value);
    first = symbol_now();
    check_lock_status(32'h0000_0300, "after a MODULATION change in the false lock");
    check_failed_attempt(first, 32'h0000_0300, 32'h0000_0400, "of the MODULATION change");

    // ENABLE cleared early in the restart's acquisition
    stage = "detector off";
    first = first + FIRST_VERDICT;
    reg_write(LOCK_CONTROL, 32'd0);
    reg_check(LOCK_CONTROL, 32'd0, "LOCK_CONTROL after writing 0");
    check_lock_status(32'h0000_0403, "with ENABLE cleared");
    watch_until_symbol(first + 8192 - VERDICT_MARGIN);
    if (swap_seen) begin
      error("a frame pair reached the host before the window after it ended");
    end
    watch_until_symbol(first + 8192 + VERDICT_MARGIN);
    if (!swap_seen) begin
      error("no frame pair settled by the wait with ENABLE cleared");
    end
    read_host_state();
    reg_write(AVG_RELEASE, 32'h1);
    if (host_first !== 32'd0 || host_pairs !== 32'd1 || host_status[UNCONFIRMED] !== 1'b0) begin
      error($sformatf("first bank with ENABLE cleared: %0d frame pairs from index %0d, AVG_STATUS %08h, expected 1 from 0",
                      host_pairs, host_first, host_status));
    end
    check_lock_status(32'h0000_0403, "after the first swap with ENABLE cleared");
    check_false_lock_flag(1'b0, "after the first swap with ENABLE cleared");

    // the next pair waits for its verdict when the symbol path is reset
    stage = "symbol reset with a pair waiting";
    wait_register(AVG_FRAME_PAIRS_DONE, 32'hFFFF, 32'd1, PAIR_ALLOW_NS, "second frame pair added");
    reg_write(SOFT_RESET, 32'h2);
    check_lock_status(32'h0000_0003, "in the first frame after a symbol reset with ENABLE cleared");
    read_host_state();
    if (host_status[UNCONFIRMED] !== 1'b1 || host_status[1:0] !== 2'b01 || host_pairs !== 32'd1 ||
        host_first !== 32'(FRAME_PAIR_PHASE)) begin
      error($sformatf("bank swapped by the symbol reset: AVG_STATUS %08h, %0d frame pairs from index %0d",
                      host_status, host_pairs, host_first));
    end
    reg_read(SYMBOL_START, value);
    symbol_origin = longint'(value);

    // ENABLE set 1,024 symbols after the reset, so its verdict comes later
    // than that of the reset's own attempt would
    stage = "detector on again";
    watch_until_symbol(1024);
    first = symbol_now();
    reg_write(LOCK_CONTROL, 32'd1);
    check_lock_status(LOCK_IDLE, "after ENABLE set");
    check_failed_attempt(first, LOCK_IDLE, LOCK_REACQUIRING, "of ENABLE set");
    check_no_loss("at the end");
    finish_run();
  endtask

  // The lock_bound case fails the first attempt, then passes window 5 and
  // fails window 6 of every attempt. The eighth restart is the last, and the
  // ninth failed window ends in FALSE_LOCK. The pair of the second attempt's
  // window 6 is the only one that settles, and the failure of window 7
  // brings it to the host flagged.
  localparam int BOUND_FAILURES = 9;

  function automatic int bound_failure(input int failure);
    return (failure == 0) ? FIRST_VERDICT : 7168 * (failure + 1);
  endfunction

  task automatic test_lock_bound();
    int          verdict;
    logic [31:0] judged;
    load_case(1'b0);
    start_chip();
    check_case_at_reset_gains();
    start_case_traffic();
    symbol_origin = 0;
    swap_seen = 1'b0;

    for (int failure = 0; failure < BOUND_FAILURES; failure++) begin
      verdict = bound_failure(failure);
      if (failure > 0) begin
        stage = $sformatf("window 5 of attempt %0d", failure);
        watch_until_symbol(verdict - 1024 + VERDICT_MARGIN);
        check_lock_status((32'(failure) << 8) | 32'h1, "after the passing window");
      end
      stage = $sformatf("failure %0d", failure + 1);
      watch_until_symbol(verdict - VERDICT_MARGIN);
      check_false_lock_flag(1'b0, "before the failed window");
      watch_until_symbol(verdict + VERDICT_MARGIN);
      judged = (failure < BOUND_FAILURES - 1) ? 32'(failure + 1) << 8 : 32'h0000_0802;
      check_lock_status(judged, "after the failed window");
      check_false_lock_flag(1'b1, "after the failed window");
      reg_write(STATUS, 32'd1 << FALSE_LOCK);

      // the pair judged by the window before this failure
      if (failure == 1) begin
        read_host_state();
        if (!swap_seen || host_status[1:0] !== 2'b00 || host_status[UNCONFIRMED] !== 1'b1 ||
            host_first !== 32'd0 || host_pairs !== 32'd1) begin
          error($sformatf("bank after the failed window 7: AVG_STATUS %08h, %0d frame pairs from index %0d",
                          host_status, host_pairs, host_first));
        end
      end
    end

    // two more windows with no verdict and no pair
    stage = "false lock";
    watch_until_symbol(verdict + 2 * 1024 + VERDICT_MARGIN);
    check_lock_status(32'h0000_0802, "two windows into the false lock");
    check_false_lock_flag(1'b0, "two windows into the false lock");
    reg_check(FRAME_PAIR_COUNT, 32'd1, "FRAME_PAIR_COUNT");
    check_no_loss("at the end");
    finish_run();
  endtask

  // Two cases from rst_n whose first judged windows lie close to the 64QAM
  // level of 512: level_below passes windows 5 and 6 (means 499 and 507),
  // level_above fails window 5 (mean 520). They hold the compare to the
  // exact window sum, whose low error bits move these means by about 10.
  task automatic test_lock_level();
    case_name = "level_below";
    load_case(1'b0);
    start_chip();
    check_case_at_reset_gains();
    start_case_traffic();
    symbol_origin = 0;
    stage = "windows just below the level";
    watch_until_symbol(FIRST_VERDICT + VERDICT_MARGIN);
    check_lock_status(32'h0000_0001, "after window 5 just below the level");
    watch_until_symbol(FIRST_VERDICT + 1024 + VERDICT_MARGIN);
    check_lock_status(32'h0000_0001, "after window 6 just below the level");
    check_false_lock_flag(1'b0, "after two windows just below the level");

    case_name = "level_above";
    load_case(1'b0);
    start_chip();
    start_case_traffic();
    symbol_origin = 0;
    stage = "window just above the level";
    watch_until_symbol(FIRST_VERDICT - VERDICT_MARGIN);
    check_lock_status(LOCK_IDLE, "before window 5 just above the level");
    watch_until_symbol(FIRST_VERDICT + VERDICT_MARGIN);
    check_lock_status(LOCK_REACQUIRING, "after window 5 just above the level");
    check_false_lock_flag(1'b1, "after window 5 just above the level");
    check_no_loss("at the end");
    finish_run();
  endtask

  task automatic wait_symbol(input int symbol);
    while (stream_position() < symbol_origin + 4 * longint'(symbol)) begin
      #1000.0;
    end
  endtask

  task automatic pulse_rst_n_minimum();
    pulse_rst_n(RST_N_MIN_NS);
  endtask

  // The lanes restart on sample 0 of the case after a reset of the lane
  // pair, so the loop meets the same false lock. The run returns at a random
  // point of the second attempt.
  task automatic enter_reacquisition(input string where);
    #(200.0 + random_ns(300.0));
    restart_digitizer(1'b1);
    stream_end = longint'(sample_count);
    symbol_origin = 0;
    wait_aligned({"lanes aligned ", where});
    reg_check(SYMBOL_START, 32'd0, {"SYMBOL_START ", where});
    wait_symbol(FIRST_VERDICT + VERDICT_MARGIN + random_range(0, 1024));
    check_lock_status(LOCK_REACQUIRING, {"reacquiring ", where});
    check_false_lock_flag(1'b1, {"reacquiring ", where});
  endtask

  // rst_n at its minimum length, inside a lane and symbol reset that a
  // register write started
  task automatic reset_all_together();
    spi_rise_count = 0;
    spi_done = 1'b0;
    fork
      begin
        reg_write(SOFT_RESET, 32'h3);
        spi_done = 1'b1;
      end
    join_none
    wait (spi_rise_count == 56);
    #(60.0 + random_ns(60.0));
    pulse_rst_n_minimum();
    wait (spi_done);
  endtask

  // Each reset alone and together, at its minimum length, in the second
  // attempt of the false_lock case. The first frame after each reset is a
  // LOCK_STATUS read, a STATUS read or a FALSE_LOCK clear.
  task automatic test_lock_resets();
    logic [31:0] value;
    load_case(1'b0);
    check_case_at_reset_gains();
    stage = "start";
    #(random_ns(period_ns));
    pulse_rst_n_minimum();
    monitors_on = 1'b1;
    check_lock_status(LOCK_IDLE, "in the first frame after rst_n");
    check_false_lock_flag(1'b0, "after rst_n");
    reg_write(LOCK_STATUS, 32'hFFFF_FFFF);
    check_lock_status(LOCK_IDLE, "after a write of ones");
    control_value = {30'd0, settings[0][1:0]};
    reg_write(CONTROL, control_value);
    stage = "reacquisition after rst_n";
    enter_reacquisition("after rst_n");

    stage = "lane reset in reacquisition";
    reg_write(SOFT_RESET, 32'h1);
    reg_read(STATUS, value);
    if (value[FALSE_LOCK] !== 1'b1 || value[2:0] !== 3'b000) begin
      error($sformatf("first frame after a lane reset: STATUS %08h, expected FALSE_LOCK kept and no lane aligned",
                      value));
    end
    check_lock_status(LOCK_REACQUIRING, "after a lane reset");
    restart_digitizer(1'b1);
    wait_aligned("lanes aligned after a lane reset");
    check_lock_status(LOCK_REACQUIRING, "after a lane reset and new training");

    // The new stream's attempt is judged 6,144 symbols into it. The attempt
    // cut by the reset would have been judged over 500 symbols earlier.
    stage = "attempt on the new stream";
    symbol_origin = 0;
    wait_symbol(FIRST_VERDICT - VERDICT_MARGIN);
    check_lock_status(LOCK_REACQUIRING, "before the new stream's verdict");
    wait_symbol(FIRST_VERDICT + VERDICT_MARGIN);
    reg_read(LOCK_STATUS, value);
    if (value === LOCK_REACQUIRING) begin
      error("no verdict on window 5 of the new stream's attempt");
    end
    $display("%0.0f ns  verdict on the new stream: LOCK_STATUS %08h", $realtime, value);

    stage = "symbol reset in reacquisition";
    reg_write(SOFT_RESET, 32'h2);
    check_lock_status(LOCK_IDLE, "in the first frame after a symbol reset");
    check_false_lock_flag(1'b1, "after a symbol reset");
    reg_write(STATUS, ~(32'd1 << FALSE_LOCK));
    check_false_lock_flag(1'b1, "after writing 0 to it");
    reg_write(STATUS, 32'd1 << FALSE_LOCK);
    check_false_lock_flag(1'b0, "after writing 1 to it");
    reg_write(SOFT_RESET, 32'h3);
    stage = "reacquisition after lane and symbol resets";
    enter_reacquisition("after lane and symbol resets");

    stage = "lane and symbol resets in reacquisition";
    reg_write(SOFT_RESET, 32'h3);
    reg_write(STATUS, 32'd1 << FALSE_LOCK);
    check_false_lock_flag(1'b0, "cleared in the first frame after lane and symbol resets");
    check_lock_status(LOCK_IDLE, "after lane and symbol resets");
    stage = "reacquisition after lane and symbol resets, again";
    enter_reacquisition("after lane and symbol resets, again");

    stage = "rst_n in reacquisition";
    pulse_rst_n_minimum();
    check_lock_status(LOCK_IDLE, "in the first frame after rst_n");
    check_false_lock_flag(1'b0, "after rst_n");
    reg_write(CONTROL, control_value);
    stage = "reacquisition after rst_n, again";
    enter_reacquisition("after rst_n, again");

    stage = "rst_n with lane and symbol resets in reacquisition";
    reset_all_together();
    check_false_lock_flag(1'b0, "in the first frame after rst_n with lane and symbol resets");
    check_lock_status(LOCK_IDLE, "after rst_n with lane and symbol resets");
    check_reset_values("after rst_n with lane and symbol resets");
    finish_run();
  endtask

  // ==========================================================================
  // Lane phase run
  // ==========================================================================

  // One training word short of the count leaves both lanes waiting, and
  // the exact count makes the next word sample 0.
  task automatic check_training_count(input string boundary);
    logic [31:0] value;
    stage = {"short training at the ", boundary};
    start_stream(1'b0, TRAINING_COUNT - 1);
    #(real'(TRAINING_COUNT + 40) * 20.0);
    reg_read(STATUS, value);
    if (value[2:0] !== 3'b000) begin
      error($sformatf("STATUS %08h after %0d training words", value, TRAINING_COUNT - 1));
    end

    stage = {"exact training at the ", boundary};
    reg_write(CAPTURE_ARM, 32'h1);
    start_stream(1'b0, TRAINING_COUNT);
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 30000.0, "capture after exact training");
    spi_read_words(CAPTURE_DATA, 2);
    if (spi_buffer[0] !== sample_pair(0) || spi_buffer[1] !== 32'd0) begin
      error($sformatf("capture after %0d training words reads %08h at index %0d, expected %08h at 0",
                      TRAINING_COUNT, spi_buffer[0], spi_buffer[1], sample_pair(0)));
    end
    wait_aligned("lanes aligned after exact training");
  endtask

  // Sample 0 of lane A equals the training word and sample 0 of lane B does
  // not. The chip must either pair I[0] with Q[0] or refuse the alignment
  // and align on the next burst. I[1] paired with Q[0] is never correct.
  task automatic check_training_word_sample();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] index;
    stage = "training word as sample 0";
    reg_write(SOFT_RESET, 32'h1);
    reg_write(CAPTURE_ARM, 32'h1);
    training_sample = 2'b01;
    start_stream(1'b0, random_range(22, 31));
    #(5000.0);
    reg_read(CAPTURE_ARM, value);
    if (value[0] === 1'b1) begin
      spi_read_words(CAPTURE_DATA, 2);
      data = spi_buffer[0];
      index = spi_buffer[1];
      if (data !== sample_pair(0) || index !== 32'd0) begin
        error($sformatf("training word as sample 0: first capture %08h at index %0d, expected %08h at 0", data,
                        index, sample_pair(0)));
      end
      $display("%0.0f ns  training word as sample 0: paired from index 0", $realtime);
      check_pairing("after a training word as sample 0");
    end else begin
      $display("%0.0f ns  training word as sample 0: alignment refused", $realtime);
      reg_read(STATUS, value);
      if (value[PAIR_RUNNING] !== 1'b0) begin
        error($sformatf("training word as sample 0: no capture although STATUS %08h shows pairs running", value));
      end

      // refused: the next burst must align both lanes
      stage = "burst after a refused alignment";
      training_sample = 2'b00;
      restart_digitizer(1'b0);
      wait_aligned("lanes aligned on the burst after a refused alignment");
      check_pairing("on the burst after a refused alignment");
    end
    training_sample = 2'b00;
  endtask

  // The capture is armed while the lanes are held, lane A sends one word
  // ahead, and a second arm is written while lane B releases the word that
  // completes one pair. The release moves in 2.5 ns steps across the arm, so
  // some trial arms the capture in the cycle of the pair, which must then not
  // be stored. CAPTURE_DATA and CAPTURE_INDEX must describe one pair after
  // every trial, whatever VALID says.
  localparam int  CAPTURE_TRIALS = 32;
  localparam real RELEASE_FIRST  = -10.0;
  localparam real RELEASE_STEP   = 2.5;

  task automatic check_capture_race();
    logic [31:0] valid;
    logic [31:0] data;
    logic [31:0] index;
    logic [31:0] last_index;
    longint      expected;
    int          met;
    int          taken;
    logic        written;
    real         offset_ns;

    // reference capture, then both lanes held on the same word
    stage = "capture before the race";
    reg_write(CAPTURE_ARM, 32'h1);
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 20000.0, "capture before the race");
    lane_limit[0] = ((lane_slot[0] > lane_slot[1]) ? lane_slot[0] : lane_slot[1]) + 64;
    lane_limit[1] = lane_limit[0];
    wait (lane_slot[0] == lane_limit[0] && lane_slot[1] == lane_limit[1]);
    #1000.0;
    spi_read_words(CAPTURE_DATA, 2);
    if (spi_buffer[0] !== sample_pair(longint'(spi_buffer[1]))) begin
      error($sformatf("capture before the race reads %08h at index %0d", spi_buffer[0], spi_buffer[1]));
    end
    last_index = spi_buffer[1];
    expected = -1;
    met = 0;
    taken = 0;

    for (int trial = 0; trial < CAPTURE_TRIALS; trial++) begin
      offset_ns = RELEASE_FIRST + real'(trial) * RELEASE_STEP;
      stage = $sformatf("capture race %0d, lane B %0.1f ns after the arm's last rise", trial, offset_ns);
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

      spi_read_words(CAPTURE_ARM, 3);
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

    $display("%0.0f ns  %0d capture trials: %0d captured the released pair, %0d armed in the cycle of the pair",
             $realtime, CAPTURE_TRIALS, taken, met);
    if (met == 0) begin
      error("no trial armed the capture in the cycle of a pair");
    end
  endtask

  task automatic test_lane_phase();
    logic [31:0] value;
    start_chip();
    reg_write(CONTROL, 32'h0);
    check_training_count("first byte boundary");

    // both lanes move to the other boundary
    reg_write(SOFT_RESET, 32'h1);
    lane_slip = 2'b11;
    wait (lane_slip == 2'b00);
    check_training_count("second byte boundary");

    stage = "training";
    reg_write(SOFT_RESET, 32'h1);
    restart_digitizer(1'b0);
    wait_aligned("lanes aligned");
    for (int round = 0; round < 4; round++) begin
      #(random_ns(10000.0));
      check_pairing($sformatf("traffic round %0d", round));
    end

    stage = "high water";
    reg_read(LANE_HIGH_WATER, value);
    $display("%0.0f ns  lane B lag %0d ps: high water A %0d, B %0d", $realtime, lane_lag_ps, value[3:0], value[11:8]);
    if (value[3:0] < 1 || value[3:0] > 7 || value[11:8] < 1 || value[11:8] > 7 || (value & 32'hFFFF_F0F0) != 0) begin
      error($sformatf("LANE_HIGH_WATER %08h outside 1 to 7", value));
    end
    check_no_loss("after traffic");

    // lane B stops, so lane A overflows and both lanes wait for training
    stage = "overflow";
    lane_pause[1] = 1'b1;
    #(1000.0 + random_ns(500.0));
    lane_pause[1] = 1'b0;
    reg_read(STATUS, value);
    if (value[LANE_A_OVERFLOW] !== 1'b1 || value[LANE_B_OVERFLOW] !== 1'b0 || value[2:0] !== 3'b000) begin
      error($sformatf("STATUS %08h after a lane A overflow", value));
    end
    reg_check(DROP_COUNT, 32'd1, "DROP_COUNT after one overflow");
    reg_write(STATUS, 32'(1 << LANE_A_OVERFLOW));
    reg_read(STATUS, value);
    if (value[LANE_A_OVERFLOW] !== 1'b0) begin
      error($sformatf("LANE_A_OVERFLOW not cleared by writing 1, STATUS %08h", value));
    end
    reg_write(DROP_COUNT, 32'hFFFF_FFFF);
    reg_check(DROP_COUNT, 32'd0, "DROP_COUNT after a write");

    stage = "new training";
    restart_digitizer(1'b0);
    wait_aligned("lanes aligned after the overflow");
    check_pairing("after the overflow and new training");
    reg_read(LANE_HIGH_WATER, value);
    if (value[3:0] > 7 || value[11:8] > 7) begin
      error($sformatf("LANE_HIGH_WATER %08h above 7", value));
    end
    check_no_loss("after the new training");
    check_training_word_sample();
    check_capture_race();
    finish_run();
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  logic [31:0] shadow_gains [4];
  logic [31:0] shadow_frame_pairs;

  task automatic write_random_settings();
    control_value = {27'd0, 1'b1, 2'd0, 2'(random_range(0, 2))};
    reg_write(CONTROL, control_value);
    shadow_gains[0] = random_word() & 32'h0F0F;
    shadow_gains[1] = random_word() & 32'h0F0F;
    shadow_gains[2] = random_word() & 32'h000F;
    shadow_gains[3] = random_word() & 32'hFFFF;
    for (int index = 0; index < 4; index++) begin
      spi_buffer[index] = shadow_gains[index];
    end
    spi_write_words(TIMING_GAIN, 4);
    shadow_frame_pairs = 32'd1;
    reg_write(AVG_FRAME_PAIRS, shadow_frame_pairs);
  endtask

  task automatic check_settings_kept(input string where);
    reg_check(CONTROL, control_value, {"CONTROL ", where});
    spi_read_words(TIMING_GAIN, 4);
    for (int index = 0; index < 4; index++) begin
      if (spi_buffer[index] !== shadow_gains[index]) begin
        error($sformatf("%s: loop setting %0d reads %08h, expected %08h", where, index, spi_buffer[index],
                        shadow_gains[index]));
      end
    end
    reg_check(AVG_FRAME_PAIRS, shadow_frame_pairs, {"AVG_FRAME_PAIRS ", where});
  endtask

  task automatic check_reset_values(input string where);
    spi_read_words(CHIP_ID, 11);
    if (spi_buffer[0] !== CHIP_ID_VALUE || spi_buffer[1] !== 32'd0 || spi_buffer[2] !== 32'd0 ||
        (spi_buffer[3] & STICKY_FLAGS) != 0 || spi_buffer[3][FALSE_LOCK] !== 1'b0 || spi_buffer[5] !== 32'd0 ||
        spi_buffer[6] !== 32'd0 || spi_buffer[9] !== 32'd0 || spi_buffer[10] !== 32'd1) begin
      error($sformatf("%s: registers 0 to 6, 9 and 10 read %08h %08h %08h %08h %08h %08h %08h %08h %08h", where,
                      spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3], spi_buffer[4], spi_buffer[5],
                      spi_buffer[6], spi_buffer[9], spi_buffer[10]));
    end
    spi_read_words(TIMING_GAIN, 4);
    if (spi_buffer[0] !== {20'd0, TIMING_GAIN_RESET} || spi_buffer[1] !== {20'd0, CARRIER_GAIN_RESET} ||
        spi_buffer[2] !== {28'd0, EQ_STEP_RESET} || spi_buffer[3] !== {16'd0, REF_THRESHOLD_RESET}) begin
      error($sformatf("%s: loop settings read %08h %08h %08h %08h", where, spi_buffer[0], spi_buffer[1],
                      spi_buffer[2], spi_buffer[3]));
    end
    spi_read_words(AVG_FRAME_PAIRS, 6);
    if (spi_buffer[0] !== {16'd0, FRAME_PAIRS_RESET} || spi_buffer[1] !== 32'd1 || spi_buffer[2] !== 32'h3 ||
        spi_buffer[3] !== 32'd0 || spi_buffer[4] !== 32'd0 || spi_buffer[5] !== 32'd0) begin
      error($sformatf("%s: averager registers read %08h %08h %08h %08h %08h %08h", where, spi_buffer[0],
                      spi_buffer[1], spi_buffer[2], spi_buffer[3], spi_buffer[4], spi_buffer[5]));
    end
    spi_read_words(SYMBOL_COUNT, 6);
    for (int index = 0; index < 6; index++) begin
      if (spi_buffer[index] !== 32'd0) begin
        error($sformatf("%s: counter %04h reads %08h", where, SYMBOL_COUNT + 16'(index), spi_buffer[index]));
      end
    end
  endtask

  task automatic lane_reset_and_retrain(input string where);
    logic [31:0] value;
    logic [31:0] lock_before;
    logic [31:0] expected;
    reg_write(SOFT_RESET, 32'h1);

    // first frame after the reset: both lanes wait for training
    reg_read(STATUS, value);
    if (value[2:0] !== 3'b000) begin
      error($sformatf("%s: STATUS %08h after a lane reset, lanes still aligned", where, value));
    end
    reg_read(LOCK_STATUS, lock_before);
    #(random_ns(300.0));
    restart_digitizer(stream_from_file);
    wait_aligned({"lanes aligned ", where});
    check_pairing(where);

    // The new stream's first decision begins an attempt, whose first verdict
    // is 6,144 decisions away, so STATE reads 0 whatever it was before.
    expected = {16'd0, lock_before[15:8], 8'd0};
    reg_read(LOCK_STATUS, value);
    if (value !== expected) begin
      error($sformatf("%s: LOCK_STATUS %08h on the new stream and %08h after the lane reset, expected %08h", where,
                      value, lock_before, expected));
    end
  endtask

  task automatic symbol_reset_and_check(input string where);
    logic [31:0] value;
    longint      position;
    reg_write(SOFT_RESET, 32'h2);
    position = stream_position();

    // first frame after the reset
    reg_read(SYMBOL_START, value);
    if (longint'(value) < position - 24 || longint'(value) > position + 4) begin
      error($sformatf("%s: SYMBOL_START %0d, expected near %0d", where, value, position));
    end
    check_pairing(where);
  endtask

  task automatic avg_reset_and_check(input string where);
    reg_write(SOFT_RESET, 32'h4);

    // first frame after the reset: bank state as at reset
    read_host_state();
    if (host_status[2:0] !== 3'b011 || host_pairs !== 32'd0) begin
      error($sformatf("%s: AVG_STATUS %08h, HOST_FRAME_PAIRS %0d after an averager reset", where,
                      host_status, host_pairs));
    end
  endtask

  task automatic symbols_flowing(input string where);
    logic [31:0] earlier;
    logic [31:0] later;
    reg_read(SYMBOL_COUNT, earlier);
    #(10000.0);
    reg_read(SYMBOL_COUNT, later);
    if (later - earlier < 100 || later - earlier > 250) begin
      error($sformatf("%s: %0d symbols in 12.7 us", where, later - earlier));
    end
  endtask

  function automatic void set_frame_bit(input int frame_bit, input logic value);
    int data_bit;
    data_bit = frame_bit - 24;
    spi_buffer[data_bit / 32][31 - data_bit % 32] = value;
  endfunction

  // rst_n pulsed inside a burst write, with cs_n low and sclk running. From
  // the first bit after the reset, the frame carries a well-formed write of
  // REF_THRESHOLD, which a decoder released mid-frame would carry out. The
  // reset ends 2 ns after a rise, so the core reset is over before the next.
  task automatic reset_in_burst(input string where);
    int          words;
    int          restart_bit;
    int          held_bits;
    logic [31:0] value;
    logic [55:0] inner;
    words = 6;
    restart_bit = 24 + 32 + random_range(0, 63);
    held_bits = random_range(1, 3);
    for (int index = 0; index < words; index++) begin
      spi_buffer[index] = random_word();
    end
    value = {16'd0, 16'(random_word())};
    if (value[15:0] == REF_THRESHOLD_RESET) begin
      value = value ^ 32'h1;
    end
    inner = {SPI_WRITE, REF_THRESHOLD, value};
    for (int index = 0; index < 56; index++) begin
      set_frame_bit(restart_bit + index, inner[55 - index]);
    end

    spi_rise_count = 0;
    spi_done = 1'b0;
    fork
      begin
        spi_write_words(TIMING_GAIN, words);
        spi_done = 1'b1;
      end
    join_none
    wait (spi_rise_count == restart_bit - held_bits);
    #21.0;
    rst_n = 1'b0;
    wait (spi_rise_count == restart_bit);
    #2.0;
    rst_n = 1'b1;
    rst_n_rise_time = $realtime;
    wait (spi_done);

    // nothing of the frame is kept, and the next frame is served
    check_reset_values($sformatf("%s, reset over frame bits %0d to %0d", where, restart_bit - held_bits,
                                 restart_bit - 1));
    value = {30'd0, 2'(random_range(1, 3))};
    reg_write(CONTROL, value);
    reg_check(CONTROL, value, {"CONTROL written in the frame after ", where});
  endtask

  // A lane flush or a symbol-path reset inside a frame pair. A pair whose
  // last sample came before the event is added within 6,208 core cycles of
  // it, and a pair collected after it needs 2,048 phase samples at 25 MS/s
  // and the same 6,208 cycles. FRAME_PAIR_COUNT must not move in between,
  // or a pair was spliced from both sides of the event.
  task automatic check_no_spliced_pair(input logic lane_flush, input string where);
    realtime     event_time;
    realtime     restart_time;
    realtime     first_read;
    realtime     last_read;
    logic [31:0] count_early;
    logic [31:0] count_late;
    wait_register(AVG_STATUS, 32'h8, 32'h8, real'(SETTLE_PAIRS + 1) * PAIR_ALLOW_NS, "averager busy");
    #(random_ns(real'(FRAME_PAIR_PHASE) * 40.0));
    reg_write(SOFT_RESET, lane_flush ? 32'h1 : 32'h2);
    event_time = $realtime;
    restart_time = event_time - 1000.0;
    if (lane_flush) begin
      #(10000.0);
      restart_time = $realtime;
      restart_digitizer(stream_from_file);
    end

    first_read = event_time + 6208.0 * period_ns + 6000.0;
    last_read = restart_time + real'(FRAME_PAIR_PHASE) * 40.0 + 6208.0 * period_ns - 4000.0;
    #(first_read - $realtime);
    reg_read(FRAME_PAIR_COUNT, count_early);
    #(last_read - $realtime);
    reg_read(FRAME_PAIR_COUNT, count_late);
    if (count_late !== count_early) begin
      error($sformatf("%s: FRAME_PAIR_COUNT went from %0d to %0d between %0.1f and %0.1f us after the event",
                      where, count_early, count_late, (first_read - event_time) / 1000.0, (last_read - event_time) / 1000.0));
    end
    if (lane_flush) begin
      wait_aligned({"lanes aligned ", where});
    end
    check_pairing(where);
  endtask

  // Each reset alone, in mid-traffic, with the averager running
  task automatic test_resets();
    logic [31:0] value;
    start_chip();
    write_random_settings();
    restart_digitizer(1'b0);
    stage = "training";
    wait_aligned("lanes aligned");
    check_pairing("after training");
    symbols_flowing("before the resets");
    wait_register(AVG_STATUS, 32'h8, 32'h8, real'(SETTLE_PAIRS + 1) * PAIR_ALLOW_NS, "averager busy");

    stage = "lane reset";
    lane_reset_and_retrain("after the lane reset");
    check_settings_kept("after the lane reset");
    check_no_loss("after the lane reset");

    stage = "symbol reset";
    #(random_ns(5000.0));
    symbol_reset_and_check("after the symbol reset");
    symbols_flowing("after the symbol reset");
    check_settings_kept("after the symbol reset");
    check_no_loss("after the symbol reset");

    stage = "averager reset";
    wait_register(AVG_STATUS, 32'h8, 32'h8, real'(SETTLE_PAIRS + 1) * PAIR_ALLOW_NS, "averager busy");
    avg_reset_and_check("after the averager reset");
    wait_register(AVG_STATUS, 32'h3, 32'h0, real'(SETTLE_PAIRS + 3) * PAIR_ALLOW_NS,
                  "swap after the averager reset");
    check_settings_kept("after the averager reset");
    check_pairing("after the averager reset");
    check_no_loss("after the averager reset");

    // no frame pair spans a lane flush or a symbol-path reset
    stage = "lane flush in a frame pair";
    check_no_spliced_pair(1'b1, "after a lane flush in a frame pair");
    stage = "symbol reset in a frame pair";
    check_no_spliced_pair(1'b0, "after a symbol reset in a frame pair");

    // rst_n in mid-traffic, the digitizer still sending samples
    stage = "rst_n";
    #(random_ns(5000.0));
    pulse_rst_n(RESET_NS);
    first_frame_after_reset();
    check_reset_values("after rst_n");
    for (int round = 0; round < 3; round++) begin
      stage = $sformatf("rst_n in a burst write, round %0d", round);
      reset_in_burst("after rst_n in a burst write");
    end
    reg_read(STATUS, value);
    if (value[2:0] !== 3'b000) begin
      error($sformatf("STATUS %08h after rst_n, lanes aligned without training", value));
    end
    restart_digitizer(1'b0);
    wait_aligned("lanes aligned after rst_n");
    check_pairing("after rst_n and new training");
    finish_run();
  endtask

  // Minimum-length resets from a random state, alone and together, and
  // swept over the cycles of the SPI handshake and of the lane crossing
  task automatic test_resets_min();
    int          order [7];
    int          swap_with;
    int          held;
    logic [31:0] value;
    start_chip();
    write_random_settings();
    restart_digitizer(1'b0);
    wait_aligned("lanes aligned");

    // every combination of soft resets, in random order and at random times
    for (int index = 0; index < 7; index++) begin
      order[index] = index + 1;
    end
    for (int index = 6; index > 0; index--) begin
      swap_with = random_range(0, index);
      held = order[index];
      order[index] = order[swap_with];
      order[swap_with] = held;
    end
    for (int index = 0; index < 7; index++) begin
      stage = $sformatf("soft reset %0d", order[index]);
      #(random_ns(20000.0));
      reg_write(SOFT_RESET, 32'(order[index]));
      reg_read(SOFT_RESET, value);
      if (value !== 32'd0) begin
        error($sformatf("SOFT_RESET reads %08h after its reset ended", value));
      end
      if (order[index] & 1) begin
        #(random_ns(300.0));
        restart_digitizer(1'b0);
        wait_aligned("lanes aligned after the soft reset");
      end
      if (order[index] & 4) begin
        read_host_state();
        if (host_pairs !== 32'd0 || host_status[1:0] !== 2'b11) begin
          error($sformatf("AVG_STATUS %08h and %0d frame pairs after an averager reset", host_status, host_pairs));
        end
      end
      check_pairing("after the soft reset");
      check_settings_kept("after the soft reset");
      check_no_loss("after the soft reset");
    end

    // rst_n over the handshake of a register write and of a read
    for (int offset = 0; offset < 12; offset++) begin
      stage = $sformatf("rst_n %0d cycles into a write handshake", offset);
      spi_rise_count = 0;
      spi_done = 1'b0;
      fork
        begin
          reg_write(CONTROL, 32'h13);
          spi_done = 1'b1;
        end
      join_none
      wait (spi_rise_count == 56);
      #(20.0 + real'(offset) * period_ns + random_ns(period_ns));
      pulse_rst_n(RST_N_MIN_NS);
      wait (spi_done);
      reg_check(CONTROL, 32'd0, "CONTROL after rst_n during its write");
      reg_write(CONTROL, 32'h12);
      reg_check(CONTROL, 32'h12, "CONTROL written after rst_n");

      stage = $sformatf("rst_n %0d cycles into a read handshake", offset);
      spi_rise_count = 0;
      spi_done = 1'b0;
      fork
        begin
          spi_read_words(CHIP_ID, 1);
          spi_done = 1'b1;
        end
      join_none
      wait (spi_rise_count == 24);
      #(20.0 + real'(offset) * period_ns + random_ns(period_ns));
      pulse_rst_n(RST_N_MIN_NS);
      wait (spi_done);
      first_frame_after_reset();
      reg_check(AVG_STATUS, 32'h3, "AVG_STATUS after rst_n");
    end

    for (int round = 0; round < 2; round++) begin
      stage = $sformatf("rst_n in a burst write, round %0d", round);
      reset_in_burst("after rst_n in a burst write");
    end

    // lane and symbol resets, and rst_n, at eight phases of the lane word
    write_random_settings();
    restart_digitizer(1'b0);
    wait_aligned("lanes aligned before the lane sweep");
    for (int step = 0; step < 8; step++) begin
      stage = $sformatf("lane reset at lane phase %0d/8", step);
      @(posedge rxclk_a);
      #(real'(step) * 2.5 + random_ns(0.5));
      lane_reset_and_retrain("after a lane reset in the sweep");

      stage = $sformatf("symbol reset at lane phase %0d/8", step);
      @(posedge rxclk_a);
      #(real'(step) * 2.5 + random_ns(0.5));
      symbol_reset_and_check("after a symbol reset in the sweep");

      stage = $sformatf("rst_n at lane phase %0d/8", step);
      @(posedge rxclk_b);
      #(real'(step) * 2.5 + random_ns(0.5));
      pulse_rst_n(RST_N_MIN_NS);
      first_frame_after_reset();
      restart_digitizer(1'b0);
      wait_aligned("lanes aligned after rst_n in the sweep");
      check_pairing("after rst_n in the sweep");
      check_no_loss("after rst_n in the sweep");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Host protocol run
  // ==========================================================================

  task automatic check_masked_register(input logic [15:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, mask, {name, " after writing ones"});
    value = random_word();
    reg_write(address, value);
    reg_check(address, value & mask, {name, " after writing a random value"});
    reg_write(address, 32'd0);
    reg_check(address, 32'd0, {name, " after writing zeros"});
  endtask

  localparam int RW_REGISTERS = 6;
  logic [31:0] rw_shadow [RW_REGISTERS];

  function automatic logic [15:0] rw_address(input int index);
    case (index)
      0: return CONTROL;
      1: return TIMING_GAIN;
      2: return CARRIER_GAIN;
      3: return EQ_STEP;
      4: return REF_THRESHOLD;
      default: return AVG_FRAME_PAIRS;
    endcase
  endfunction

  // CONTROL without AVG_RUN, so the averager stays stopped
  function automatic logic [31:0] rw_mask(input int index);
    case (index)
      0: return 32'h0000_0003;
      1, 2: return 32'h0000_0F0F;
      3: return 32'h0000_000F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  // every register against its expected value, with no lane traffic
  task automatic check_quiet_registers(input string where);
    spi_read_words(CHIP_ID, 9);
    if (spi_buffer[0] !== CHIP_ID_VALUE || spi_buffer[1] !== rw_shadow[0] || spi_buffer[2] !== 32'd0 ||
        spi_buffer[3] !== 32'd0 || spi_buffer[5] !== 32'd0 || spi_buffer[6] !== 32'd0 ||
        spi_buffer[7] !== 32'd0 || spi_buffer[8] !== 32'd0) begin
      error($sformatf("%s: registers 0 to 8 read %08h %08h %08h %08h %08h %08h %08h %08h %08h", where,
                      spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3], spi_buffer[4], spi_buffer[5],
                      spi_buffer[6], spi_buffer[7], spi_buffer[8]));
    end
    spi_read_words(TIMING_GAIN, 4);
    for (int index = 0; index < 4; index++) begin
      if (spi_buffer[index] !== rw_shadow[index + 1]) begin
        error($sformatf("%s: register %04h reads %08h, expected %08h", where, rw_address(index + 1),
                        spi_buffer[index], rw_shadow[index + 1]));
      end
    end
    spi_read_words(AVG_FRAME_PAIRS, 6);
    if (spi_buffer[0] !== rw_shadow[5] || spi_buffer[1] !== 32'd1 || spi_buffer[2] !== 32'h3 ||
        spi_buffer[3] !== 32'd0 || spi_buffer[4] !== 32'd0 || spi_buffer[5] !== 32'd0) begin
      error($sformatf("%s: averager registers read %08h %08h %08h %08h %08h %08h, AVG_FRAME_PAIRS %08h expected",
                      where, spi_buffer[0], spi_buffer[1], spi_buffer[2], spi_buffer[3], spi_buffer[4],
                      spi_buffer[5], rw_shadow[5]));
    end
    spi_read_words(SYMBOL_COUNT, 6);
    for (int index = 0; index < 6; index++) begin
      if (spi_buffer[index] !== 32'd0) begin
        error($sformatf("%s: counter %04h reads %08h", where, SYMBOL_COUNT + 16'(index), spi_buffer[index]));
      end
    end
  endtask

  // Single-word writes whose cs_n rises 3 ns after the last sclk rise, the
  // least hold of the interface, or after a hold of 1 to 2 us. Each must
  // write its register once and leave every other register as it was.
  task automatic check_write_endings();
    int          target;
    logic [31:0] value;
    stage = "cs_n hold";
    for (int index = 0; index < RW_REGISTERS; index++) begin
      rw_shadow[index] = random_word() & rw_mask(index);
      spi_buffer[0] = rw_shadow[index];
      spi_write_words(rw_address(index), 1);
    end
    check_quiet_registers("registers before the cs_n hold checks");
    for (int round = 0; round < 8; round++) begin
      target = random_range(0, RW_REGISTERS - 1);
      value = random_word() & rw_mask(target);
      if (value == rw_shadow[target]) begin
        value = value ^ (rw_mask(target) & ~(rw_mask(target) - 32'd1));
      end
      cs_hold_ns = (round % 2 == 0) ? 3.0 : 1000.0 + random_ns(1000.0);
      stage = $sformatf("cs_n held %0.0f ns after a write to %04h", cs_hold_ns, rw_address(target));
      #(random_ns(period_ns));
      spi_buffer[0] = value;
      spi_write_words(rw_address(target), 1);
      cs_hold_ns = -1.0;
      rw_shadow[target] = value;
      check_quiet_registers($sformatf("after writing %08h to %04h", value, rw_address(target)));
    end
    stage = "cs_n hold";
    for (int index = 0; index < RW_REGISTERS; index++) begin
      rw_shadow[index] = 32'd0;
      spi_buffer[index] = 32'd0;
    end
    spi_write_words(TIMING_GAIN, 4);
    reg_write(CONTROL, 32'd0);
    reg_write(AVG_FRAME_PAIRS, 32'd0);
    check_quiet_registers("after the cs_n hold checks");
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] earlier;
    int          address;
    start_chip();

    stage = "reset values";
    check_reset_values("after rst_n");
    reg_check(LANE_HIGH_WATER, 32'd0, "LANE_HIGH_WATER after rst_n");
    reg_check(CAPTURE_DATA, 32'd0, "CAPTURE_DATA after rst_n");
    reg_check(CAPTURE_INDEX, 32'd0, "CAPTURE_INDEX after rst_n");

    // unlisted addresses read 0, and the address counter wraps
    stage = "address map";
    for (int index = 0; index < 10; index++) begin
      case (index)
        0: address = 16'h000B;
        1: address = 16'h000F;
        2: address = 16'h0014;
        3: address = 16'h0026;
        4: address = 16'h0036;
        5: address = 16'h0100;
        6: address = 16'h0FFF;
        7: address = 16'h1200;
        8: address = 16'h2400;
        default: address = 16'h8000;
      endcase
      reg_write(16'(address), 32'hFFFF_FFFF);
      reg_check(16'(address), 32'd0, $sformatf("unlisted address %04h", address));
    end
    spi_read_words(16'hFFFF, 2);
    if (spi_buffer[0] !== 32'd0 || spi_buffer[1] !== CHIP_ID_VALUE) begin
      error($sformatf("read across the address wrap gives %08h %08h", spi_buffer[0], spi_buffer[1]));
    end

    // read-write fields, and read-only registers ignoring writes
    stage = "register fields";
    check_masked_register(CONTROL, 32'h0000_0013, "CONTROL");
    check_masked_register(TIMING_GAIN, 32'h0000_0F0F, "TIMING_GAIN");
    check_masked_register(CARRIER_GAIN, 32'h0000_0F0F, "CARRIER_GAIN");
    check_masked_register(EQ_STEP, 32'h0000_000F, "EQ_STEP");
    check_masked_register(REF_THRESHOLD, 32'h0000_FFFF, "REF_THRESHOLD");
    check_masked_register(AVG_FRAME_PAIRS, 32'h0000_FFFF, "AVG_FRAME_PAIRS");
    reg_write(CHIP_ID, 32'h0);
    reg_check(CHIP_ID, CHIP_ID_VALUE, "CHIP_ID after a write");
    reg_write(LOCK_STATUS, 32'hFFFF_FFFF);
    reg_check(LOCK_STATUS, 32'd0, "LOCK_STATUS after a write");
    reg_write(AVG_STATUS, 32'h0);
    reg_check(AVG_STATUS, 32'h3, "AVG_STATUS after a write");
    reg_write(SOFT_RESET, 32'h0);
    reg_check(AVG_RELEASE, 32'h1, "AVG_RELEASE after rst_n");

    // burst write with auto-increment across two registers
    spi_buffer[0] = 32'h0000_0003;
    spi_buffer[1] = 32'h0000_0A05;
    spi_write_words(TIMING_GAIN, 2);
    reg_check(TIMING_GAIN, 32'h3, "TIMING_GAIN from the first word of a burst");
    reg_check(CARRIER_GAIN, 32'hA05, "CARRIER_GAIN from the second word of a burst");

    check_write_endings();

    // unknown commands are ignored and keep miso at 0
    stage = "unknown commands";
    reg_write(CONTROL, 32'h2);
    for (int index = 0; index < 5; index++) begin
      spi_buffer[0] = 32'hFFFF_FFFF;
      spi_buffer[1] = 32'hFFFF_FFFF;
      case (index)
        0: spi_frame(8'h00, CONTROL, 88);
        1: spi_frame(8'h01, CONTROL, 88);
        2: spi_frame(8'h06, CONTROL, 88);
        3: spi_frame(8'h82, CONTROL, 88);
        default: spi_frame(8'hFF, CONTROL, 88);
      endcase
    end
    reg_check(CONTROL, 32'h2, "CONTROL after frames with unknown commands");

    // partial words are discarded
    stage = "partial words";
    spi_buffer[0] = 32'h0000_0011;
    spi_frame(SPI_WRITE, CONTROL, 24 + 31);
    reg_check(CONTROL, 32'h2, "CONTROL after a write cut at bit 31");
    spi_buffer[0] = 32'h0000_0007;
    spi_buffer[1] = 32'h0000_0F0F;
    spi_frame(SPI_WRITE, CARRIER_GAIN, 24 + 32 + 16);
    reg_check(CARRIER_GAIN, 32'h7, "CARRIER_GAIN from the whole first word");
    reg_check(EQ_STEP, 32'd0, "EQ_STEP after its word was cut");
    spi_frame(SPI_WRITE, CONTROL, 12);
    spi_frame(SPI_READ, CONTROL, 40);
    reg_check(CONTROL, 32'h2, "CONTROL after frames cut in the header");

    // window written and read back whole while the averager is stopped
    stage = "window";
    for (int index = 0; index < BINS; index++) begin
      window_words[index] = 16'(random_word());
      spi_buffer[index] = random_word();
    end
    for (int index = 0; index < BINS; index++) begin
      spi_buffer[index] = {spi_buffer[index][31:16], window_words[index]};
    end
    spi_write_words(WINDOW_BASE, BINS);
    check_window_span(0, BINS);

    // window access while running is refused
    stage = "window while running";
    reg_write(CONTROL, 32'h10);
    reg_write(WINDOW_BASE + 16'd5, {16'd0, ~window_words[5]});
    reg_read(STATUS, value);
    if (value[WINDOW_ERROR] !== 1'b1) begin
      error($sformatf("WINDOW_ERROR not set by a window write while running, STATUS %08h", value));
    end
    reg_write(STATUS, 32'(1 << WINDOW_ERROR));
    reg_read(STATUS, value);
    if (value[WINDOW_ERROR] !== 1'b0) begin
      error($sformatf("WINDOW_ERROR not cleared by writing 1, STATUS %08h", value));
    end
    reg_check(WINDOW_BASE + 16'd5, 32'd0, "window read while running");
    reg_read(STATUS, value);
    if (value[WINDOW_ERROR] !== 1'b1) begin
      error($sformatf("WINDOW_ERROR not set by a window read while running, STATUS %08h", value));
    end
    reg_write(STATUS, 32'(1 << WINDOW_ERROR));
    reg_write(CONTROL, 32'h0);
    wait_register(AVG_STATUS, 32'h8, 32'h0, 100000.0, "averager idle");
    check_window_span(0, 8);
    reg_check(STATUS, 32'd0, "STATUS after the window checks");

    // idle counters hold 0 through clears, read at random core cycles
    stage = "idle counters";
    for (int round = 0; round < 8; round++) begin
      case (round % 4)
        0: address = SYMBOL_COUNT;
        1: address = PHASE_COUNT;
        2: address = FRAME_PAIR_COUNT;
        default: address = DROP_COUNT;
      endcase
      reg_write(16'(address), random_word());
      #(random_ns(4.0 * period_ns));
      spi_read_words(SYMBOL_COUNT, 6);
      for (int index = 0; index < 6; index++) begin
        if (spi_buffer[index] !== 32'd0) begin
          error($sformatf("counter %04h reads %08h with no traffic, after a write to %04h", SYMBOL_COUNT + 16'(index),
                          spi_buffer[index], address));
        end
      end
    end

    // capture armed before training takes sample 0
    stage = "capture";
    reg_write(CAPTURE_ARM, 32'h1);
    reg_check(CAPTURE_ARM, 32'h0, "CAPTURE_ARM before any pair");
    restart_digitizer(1'b0);
    wait_register(CAPTURE_ARM, 32'h1, 32'h1, 30000.0, "capture of sample 0");
    spi_read_words(CAPTURE_DATA, 2);
    if (spi_buffer[0] !== sample_pair(0) || spi_buffer[1] !== 32'd0) begin
      error($sformatf("first capture reads %08h at index %0d, expected %08h at 0", spi_buffer[0], spi_buffer[1],
                      sample_pair(0)));
    end
    reg_check(SYMBOL_START, 32'd0, "SYMBOL_START after rst_n");
    wait_aligned("lanes aligned");
    check_pairing("in traffic");

    // counters clear on any write
    stage = "counters";
    #(20000.0);
    spi_read_words(SYMBOL_COUNT, 3);
    earlier = spi_buffer[0];
    if (spi_buffer[0] < 32'd200 || spi_buffer[1] < 32'd300) begin
      error($sformatf("SYMBOL_COUNT %0d and PHASE_COUNT %0d after 20 us of traffic", spi_buffer[0], spi_buffer[1]));
    end
    reg_write(SYMBOL_COUNT, 32'h1234_5678);
    reg_read(SYMBOL_COUNT, value);
    if (value >= 32'd100) begin
      error($sformatf("SYMBOL_COUNT %0d shortly after clearing it from %0d", value, earlier));
    end
    reg_read(PHASE_COUNT, earlier);
    reg_write(PHASE_COUNT, 32'h0);
    reg_read(PHASE_COUNT, value);
    if (value >= 32'd200 || earlier < 32'd300) begin
      error($sformatf("PHASE_COUNT %0d after clearing it from %0d", value, earlier));
    end
    check_no_loss("at the end");
    finish_run();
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
    capture_mismatches = 0;
    monitor_errors = 0;
    monitors_on = 1'b0;
    spi_rise_count = 0;
    cs_rise_time = 0.0;
    rst_n_rise_time = 0.0;
    cs_hold_ns = -1.0;
    training_sample = 2'b00;
    stage = "start";
    stream_on = 1'b0;
    stream_from_file = 1'b0;
    stream_end = STREAM_ENDLESS;
    lane_slip = 2'b00;
    stream_origin = 0;
    training_words = 24;
    sample_count = 1;
    lane_slot[0] = 0;
    lane_slot[1] = 0;
    lane_limit[0] = STREAM_ENDLESS;
    lane_limit[1] = STREAM_ENDLESS;
    lane_pause = 2'b00;
    control_value = 32'd0;
    have_expected = 1'b0;
    have_counts = 1'b0;
    watchdog_ns = 5.0e6;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(random_word());

    // lane clocks: free phase against clk, polarity chosen per lane
    if (!$value$plusargs("lag_ps=%d", lane_lag_ps)) begin
      lane_lag_ps = random_range(0, 19999);
    end
    lane_start_ns = 3.0 + random_ns(20.0);
    lane_msb_rising = 2'(random_word());
    rxclk_a = ~lane_msb_rising[0];
    rxclk_b = ~lane_msb_rising[1];
    $display("test %s, case %s, seed %0d, lane B lag %0d ps, MSB on %s/%s edges", test_name, case_name, seed,
             lane_lag_ps, lane_msb_rising[0] ? "rising" : "falling", lane_msb_rising[1] ? "rising" : "falling");

    #1.0;

    case (test_name)
      "workload": begin
        watchdog_ns = 6.0e6;
        test_spectrum(1'b1);
      end
      "qam64", "ppm_plus", "ppm_minus", "alternating", "carrier_180": begin
        watchdog_ns = 6.0e6;
        test_spectrum(1'b0);
      end
      "slow_read": begin
        watchdog_ns = 8.0e6;
        test_slow_read();
      end
      "reacquire": begin
        watchdog_ns = 12.0e6;
        test_reacquire();
      end
      "false_lock": begin
        watchdog_ns = 8.0e6;
        test_false_lock();
      end
      "no_lock": begin
        watchdog_ns = 8.0e6;
        test_no_lock();
      end
      "lock_resets": begin
        watchdog_ns = 8.0e6;
        test_lock_resets();
      end
      "lock_bound": begin
        watchdog_ns = 7.0e6;
        test_lock_bound();
      end
      "lock_level": begin
        watchdog_ns = 5.0e6;
        test_lock_level();
      end
      "lane_phase": test_lane_phase();
      "resets": test_resets();
      "resets_min": test_resets_min();
      "host": test_host();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
