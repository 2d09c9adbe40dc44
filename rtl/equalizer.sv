// ---------------------------------------------------------------------------
// equalizer.sv   T/2-spaced complex LMS equalizer
// ---------------------------------------------------------------------------

module equalizer #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  step_shift,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_on_i,
  input  logic [15:0] in_on_q,
  input  logic [15:0] in_mid_i,
  input  logic [15:0] in_mid_q,
  output logic        y_valid,
  output logic [15:0] y_i,
  output logic [15:0] y_q,
  input  logic        err_valid,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  output logic [7:0]  symbol_cycles_max
);

  // The centre tap keeps two taps (one symbol) behind it. Without them 4
  // taps converge along the slowest mode of the update, over tens of
  // thousands of symbols.
  localparam int CENTRE  = 2 * ((TAPS - 3) / 2) + 1;
  localparam int HISTORY = TAPS + 4;
  localparam int SUM_WIDTH = 28;

  // ==========================================================================
  // Symbol schedule
  // ==========================================================================

  // stage[t] is high t cycles after a packet is taken
  logic        accept;
  logic [12:1] stage;

  assign accept = in_valid && in_ready;

  // in_ready is the registered form of !(|stage[7:1]), so the queue's pop
  // starts at a flip-flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= '0;
      in_ready <= 1'b1;
    end else begin
      stage    <= {stage[11:1], accept};
      in_ready <= !(accept || (|stage[6:1]));
    end
  end

  // ==========================================================================
  // Sample history
  // ==========================================================================

  // Entries 0 to TAPS-1 feed the filter, entries 4 to TAPS+3 the update,
  // which works on the samples of two symbols back
  logic signed [15:0] history_i [HISTORY];
  logic signed [15:0] history_q [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else if (accept) begin
      history_i[0] <= in_mid_i;
      history_q[0] <= in_mid_q;
      history_i[1] <= in_on_i;
      history_q[1] <= in_on_q;
      for (int k = 2; k < HISTORY; k++) begin
        history_i[k] <= history_i[k-2];
        history_q[k] <= history_q[k-2];
      end
    end
  end

  // ==========================================================================
  // Decision errors
  // ==========================================================================

  // The error of symbol n is held by parity until the update of symbol n+2
  logic               error_write_odd;
  logic               slot_odd;
  logic signed [15:0] error_hold_i [2];
  logic signed [15:0] error_hold_q [2];
  logic signed [15:0] slot_err_i;
  logic signed [15:0] slot_err_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_write_odd <= 1'b0;
      error_hold_i[0] <= '0;
      error_hold_q[0] <= '0;
      error_hold_i[1] <= '0;
      error_hold_q[1] <= '0;
    end else if (err_valid) begin
      error_write_odd               <= !error_write_odd;
      error_hold_i[error_write_odd] <= err_i;
      error_hold_q[error_write_odd] <= err_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_odd <= 1'b1;
    end else if (accept) begin
      slot_odd <= !slot_odd;
    end
  end

  assign slot_err_i = error_hold_i[slot_odd];
  assign slot_err_q = error_hold_q[slot_odd];

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The step is held in a register, off the product paths
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_shift;
    end
  end

  // Each weight register loads only in its own update cycle
  logic weight_i_enable;
  logic weight_q_enable;

  assign weight_i_enable = stage[8];
  assign weight_q_enable = stage[12];

  logic signed [23:0] filter_product [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    eq_tap #(
      .CENTRE (k == CENTRE)
    ) u_tap (
      .clk          (clk),
      .weight_i_enable (weight_i_enable),
      .weight_q_enable (weight_q_enable),
      .rst_n        (rst_n),
      .stage        (stage),
      .step         (step),
      .x_i          (history_i[k]),
      .x_q          (history_q[k]),
      .old_i        (history_i[k+4]),
      .old_q        (history_q[k+4]),
      .err_i        (slot_err_i),
      .err_q        (slot_err_q),
      .filter_product (filter_product[k])
    );
  end

  // ==========================================================================
  // Output sum
  // ==========================================================================

  // Sums run over the taps' products without their 10 lowest bits
  logic signed [SUM_WIDTH-1:0] tap_sum;
  logic signed [SUM_WIDTH-1:0] tap_sum_hold;
  logic signed [SUM_WIDTH-1:0] sum_ii;
  logic signed [SUM_WIDTH-1:0] sum_iq;
  logic signed [15:0]          y_i_next;

  always_comb begin
    tap_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      tap_sum = tap_sum + SUM_WIDTH'(filter_product[k]);
    end
  end

  function automatic logic signed [15:0] round_saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] rounded;
    rounded = (value + SUM_WIDTH'(16)) >>> 5;
    if (rounded > SUM_WIDTH'(32767)) begin
      return 16'sh7FFF;
    end else if (rounded < -SUM_WIDTH'(32768)) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    tap_sum_hold <= tap_sum;
    if (stage[5]) begin
      sum_ii <= tap_sum_hold;
    end
    if (stage[6]) begin
      sum_iq <= tap_sum_hold;
    end
    if (stage[9]) begin
      y_i_next <= round_saturate(sum_ii - tap_sum_hold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else if (stage[10]) begin
      y_i <= y_i_next;
      y_q <= round_saturate(sum_iq + tap_sum_hold);
    end
  end

  assign y_valid = stage[11];

  // ==========================================================================
  // Symbol cycles
  // ==========================================================================

  logic [7:0] symbol_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cycles     <= '0;
      symbol_cycles_max <= '0;
    end else begin
      if (accept) begin
        symbol_cycles <= 8'd1;
      end else if (!in_ready && symbol_cycles != 8'hFF) begin
        symbol_cycles <= symbol_cycles + 8'd1;
      end
      if (in_ready && symbol_cycles > symbol_cycles_max) begin
        symbol_cycles_max <= symbol_cycles;
      end
    end
  end

endmodule
