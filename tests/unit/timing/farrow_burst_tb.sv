// ---------------------------------------------------------------------------
// farrow_burst_tb.sv   Interpolator issue spacing under input bursts
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module farrow_burst_tb;

  localparam int SYMBOLS     = 400;
  localparam int MID_SPACING = 8;
  localparam int EQ_CYCLES   = 8;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        timing_valid;
  logic [23:0] timing_step;
  logic        eq_valid;
  logic        eq_ready;
  logic [15:0] eq_on_i;
  logic [15:0] eq_on_q;
  logic [15:0] eq_mid_i;
  logic [15:0] eq_mid_q;
  logic        x_valid;
  logic [15:0] x_index;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        drop;

  farrow dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .timing_valid (timing_valid),
    .timing_step  (timing_step),
    .eq_valid     (eq_valid),
    .eq_ready     (eq_ready),
    .eq_on_i      (eq_on_i),
    .eq_on_q      (eq_on_q),
    .eq_mid_i     (eq_mid_i),
    .eq_mid_q     (eq_mid_q),
    .x_valid      (x_valid),
    .x_index      (x_index),
    .x_i          (x_i),
    .x_q          (x_q),
    .drop         (drop)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t  ERROR  %s", $time, message);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // ==========================================================================
  // Input bursts
  // ==========================================================================

  // Eight samples on consecutive cycles, then a gap, so the average is the
  // lane rate but the interpolator always finds a backlog.
  int burst_seed = 7;
  int sample_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ((sample_count % 19) < 8);
      if ((sample_count % 19) < 8) begin
        in_i <= 16'($urandom(burst_seed + sample_count) % 20000) - 16'd10000;
        in_q <= 16'($urandom(burst_seed * 3 + sample_count) % 20000) - 16'd10000;
      end
      sample_count <= sample_count + 1;
    end
  end

  // ==========================================================================
  // Timing steps and equalizer
  // ==========================================================================

  // Two steps wait at the start, and one more follows each packet, so the
  // interpolator never waits for a step.
  int steps_given = 0;
  int pushes = 0;

  assign timing_step = 24'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
    end else begin
      timing_valid <= (steps_given < pushes + 2);
      if (steps_given < pushes + 2) begin
        steps_given <= steps_given + 1;
      end
    end
  end

  // The equalizer takes a packet and is ready again eight cycles later.
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_cycles <= 0;
    end else if (eq_valid && eq_ready) begin
      busy_cycles <= EQ_CYCLES - 1;
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
    end
  end

  assign eq_ready = rst_n && (busy_cycles == 0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  int cycle = 0;
  int last_push = -1000;
  int shortest = 1000;
  int popped = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (x_valid && x_index[0]) begin
        pushes <= pushes + 1;
        if (cycle - last_push < shortest) begin
          shortest = cycle - last_push;
        end
        if (cycle - last_push < MID_SPACING) begin
          error($sformatf("mid sample %0d issued %0d cycles after the one before", x_index, cycle - last_push));
        end
        last_push <= cycle;
      end
      if (drop) begin
        error("packet dropped ahead of the equalizer");
      end
      if (eq_valid && eq_ready) begin
        popped <= popped + 1;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    timing_valid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (pushes < SYMBOLS && cycle < 40 * SYMBOLS) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (pushes < SYMBOLS) begin
      error($sformatf("only %0d symbols in %0d cycles", pushes, cycle));
    end
    if (popped != pushes) begin
      error($sformatf("%0d packets pushed, %0d taken by the equalizer", pushes, popped));
    end
    $display("symbols %0d, shortest mid spacing %0d cycles", pushes, shortest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
