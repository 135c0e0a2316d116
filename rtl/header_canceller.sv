// We hold the delay set and canceller gains taken at each publication and, for body samples 0
// to 255, subtract the header tail that the echoes add to them. The correction for the next
// sample is summed over the eight slots, one slot a cycle, in the slot before that sample
// leaves, so only a subtract and a clamp sit in front of the output register.

module header_canceller
  import channel_estimator_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         exit_valid,
  input  logic         exit_first,
  input  logic [23:0]  exit_data,
  input  logic         publish,
  input  logic [7:0]   slot_valid,
  input  logic [63:0]  slot_delay,
  input  logic [255:0] cancel_gain,
  output logic         body_out_valid,
  output logic         body_out_frame,
  output logic [23:0]  body_out_data
);

  localparam int SLOT_CYCLES = 10;

  // chip h(420 - distance) for a path that is distance samples longer than the sample's index
  function automatic logic [255:0] distance_chips();
    logic [255:0] chips;
    chips[0] = 1'b0;
    for (int distance = 1; distance < 256; distance++) begin
      chips[distance] = HEADER_CHIPS[HEADER_SAMPLES - distance];
    end
    return chips;
  endfunction

  localparam logic [255:0] DISTANCE_CHIPS = distance_chips();

  function automatic logic [11:0] saturate12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      return 12'h7ff;
    end else if (value < -20'sd2047) begin
      return 12'h801;
    end else begin
      return value[11:0];
    end
  endfunction

  logic               reset_q;

  logic               latch_pending;
  logic               latch_now;
  logic [7:0]         held_valid;
  logic [7:0]         held_delay [SLOTS];
  logic signed [15:0] held_gain_re [SLOTS];
  logic signed [15:0] held_gain_im [SLOTS];

  logic               cancel_now;
  logic [7:0]         exit_position;
  logic [7:0]         target;
  logic               in_window;
  logic [3:0]         quiet_count;
  logic               timeout;
  logic               start;

  logic               issuing;
  logic [2:0]         step;
  logic [7:0]         step_delay;
  logic               step_active;
  logic               step_negative;
  logic signed [15:0] step_gain_re;
  logic signed [15:0] step_gain_im;

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [18:0] accumulator_re;
  logic signed [18:0] accumulator_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] correction_re;
  logic signed [18:0] correction_im;

  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic               body_out_valid_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // Take the set one cycle after publish at the earliest, so the solver's zeroing of new
  // slots is in, and never while a sum is running, so every correction uses one set.
  assign latch_now = latch_pending & ~issuing;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      latch_pending <= 1'b0;
    end else if (publish) begin
      latch_pending <= 1'b1;
    end else if (latch_now) begin
      latch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held_valid <= 8'd0;
    end else if (latch_now) begin
      held_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (latch_now) begin
      for (int i = 0; i < SLOTS; i++) begin
        held_delay[i] <= slot_delay[8*i +: 8];
        held_gain_re[i] <= cancel_gain[32*i +: 16];
        held_gain_im[i] <= cancel_gain[32*i + 16 +: 16];
      end
    end
  end

  // next sample to correct
  assign cancel_now = exit_valid & (exit_first | in_window);
  assign exit_position = exit_first ? 8'd0 : target;

  // A run that stops before sample 255 shows up as a missing exit, and the next exit after
  // that is a first sample, so we fall back to sample 0.
  assign timeout = ~exit_valid & (quiet_count == 4'(SLOT_CYCLES));
  assign start = cancel_now | timeout | latch_now;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      target <= 8'd0;
      in_window <= 1'b0;
      quiet_count <= 4'd0;
    end else begin
      if (exit_valid) begin
        quiet_count <= 4'd0;
      end else if (quiet_count != 4'(SLOT_CYCLES + 1)) begin
        quiet_count <= quiet_count + 4'd1;
      end
      if (cancel_now) begin
        target <= exit_position + 8'd1;
        in_window <= exit_position != 8'(CANCEL_SAMPLES - 1);
      end else if (timeout) begin
        target <= 8'd0;
        in_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && exit_valid && exit_first) begin
      assert (target == 8'd0 && !in_window);
    end
  end

  // slot walk, one slot a cycle
  always_ff @(posedge clk) begin
    if (reset_q) begin
      issuing <= 1'b0;
      step <= 3'd0;
    end else if (start) begin
      issuing <= 1'b1;
      step <= 3'd0;
    end else if (issuing) begin
      issuing <= step != 3'(SLOTS - 1);
      step <= step + 3'd1;
    end
  end

  assign step_delay = held_delay[step];
  assign step_active = held_valid[step] & (step_delay > target);
  assign step_negative = DISTANCE_CHIPS[step_delay - target];
  assign step_gain_re = held_gain_re[step];
  assign step_gain_im = held_gain_im[step];

  // signed term, zero for a path that does not reach this sample
  always_ff @(posedge clk) begin
    if (reset_q) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      term_first <= step == 3'd0;
      term_last <= step == 3'(SLOTS - 1);
      if (!step_active) begin
        term_re <= 16'sd0;
        term_im <= 16'sd0;
      end else if (step_negative) begin
        term_re <= -step_gain_re;
        term_im <= -step_gain_im;
      end else begin
        term_re <= step_gain_re;
        term_im <= step_gain_im;
      end
    end
  end

  // accumulate
  assign sum_re = (term_first ? 19'sd0 : accumulator_re) + 19'(term_re);
  assign sum_im = (term_first ? 19'sd0 : accumulator_im) + 19'(term_im);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      accumulator_re <= sum_re;
      accumulator_im <= sum_im;
      if (term_last) begin
        correction_re <= sum_re;
        correction_im <= sum_im;
      end
    end
  end

  // subtract and clamp
  assign difference_re = 20'(signed'(exit_data[23:12])) - 20'(correction_re);
  assign difference_im = 20'(signed'(exit_data[11:0])) - 20'(correction_im);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      body_out_valid_q <= 1'b0;
      body_out_frame <= 1'b0;
      body_out_data <= 24'd0;
    end else begin
      body_out_valid_q <= exit_valid;
      body_out_frame <= exit_valid & exit_first;
      if (cancel_now) begin
        body_out_data <= {saturate12(difference_re), saturate12(difference_im)};
      end else if (exit_valid) begin
        body_out_data <= exit_data;
      end
    end
  end

  assign body_out_valid = body_out_valid_q & ~reset_q;

endmodule
