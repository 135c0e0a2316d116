// Header correlator
//
// We read the header window one sample per cycle and broadcast it to LANES lanes. Lane j
// works on lag L0 + j and applies the chip from j steps back, so each lane starts and ends one
// step after its neighbour. A lane holds its sum until the next group reaches it, which gives
// us time to read the lanes out every other cycle through one shared squarer while the next
// group accumulates. The tracker counts on that spacing for its profile RAM port.

module header_correlator
  import channel_estimator_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        window_full,
  output logic        hw_read_enable,
  output logic [8:0]  hw_read_address,
  input  logic [23:0] hw_read_data,
  output logic        result_valid,
  output logic [7:0]  result_lag,
  output logic [31:0] result_power,
  output logic        correlation_done,
  output logic        correlation_abort
);

  localparam int LAST_STEP = LANES + PN_LENGTH - 2;
  localparam int LAST_CHIP = PN_LENGTH - 1;
  localparam int LAST_ADDRESS = LAGS + PN_LENGTH - 2;
  localparam int LANE_BITS = $clog2(LANES);

  logic reset_q;
  logic flush;
  logic correlating;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // a frame mark aborts a run
  assign flush = reset_q || frame_start;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (correlating),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Run control
  logic finishing;

  assign finishing = result_valid && result_lag == 8'(LAGS - 1);

  always_ff @(posedge clk) begin
    if (flush) begin
      correlating <= 1'b0;
    end else if (window_full) begin
      correlating <= 1'b1;
    end else if (finishing) begin
      correlating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      correlation_done <= 1'b0;
      correlation_abort <= 1'b0;
    end else begin
      correlation_done <= finishing && !frame_start;
      correlation_abort <= frame_start && correlating;
    end
  end

  // Window reads
  logic [8:0] step;
  logic [7:0] group_base;
  logic [7:0] chip_state;
  logic group_end;
  logic last_read;

  assign group_end = step == 9'(LAST_STEP);
  assign last_read = hw_read_address == 9'(LAST_ADDRESS);

  always_ff @(posedge clk) begin
    if (flush) begin
      hw_read_enable <= 1'b0;
    end else if (window_full) begin
      hw_read_enable <= 1'b1;
    end else if (last_read) begin
      hw_read_enable <= 1'b0;
    end
  end

  // chip_state[k] is chip h(step + k), advanced by the PN255 recurrence
  always_ff @(posedge clk) begin
    if (window_full) begin
      step <= 9'd0;
      group_base <= 8'd0;
      hw_read_address <= 9'd0;
      chip_state <= HEADER_CHIPS[7:0];
    end else if (hw_read_enable) begin
      if (group_end) begin
        step <= 9'd0;
        group_base <= group_base + 8'(LANES);
        hw_read_address <= 9'(group_base) + 9'(LANES);
        chip_state <= HEADER_CHIPS[7:0];
      end else begin
        step <= step + 9'd1;
        hw_read_address <= hw_read_address + 9'd1;
        chip_state <= {chip_state[0] ^ chip_state[2] ^ chip_state[3] ^ chip_state[4], chip_state[7:1]};
      end
    end
  end

  // Step flags follow the read to the lanes
  logic read_a;
  logic read_b;
  logic first_a;
  logic first_b;
  logic active_a;
  logic active_b;
  logic ending_a;
  logic ending_b;
  logic chip_a;
  logic chip_b;
  logic [23:0] sample;
  logic [LANES-1:0] first_line;
  logic [LANES-1:0] chip_line;
  logic [LANES-1:0] active_line;
  logic lane0_ending;

  always_ff @(posedge gated_clk) begin
    first_a <= step == 9'd0;
    active_a <= step < 9'(PN_LENGTH);
    ending_a <= step == 9'(LAST_CHIP);
    chip_a <= chip_state[0];
    first_b <= first_a;
    active_b <= active_a;
    ending_b <= ending_a;
    chip_b <= chip_a;
    sample <= hw_read_data;
    first_line <= {first_line[LANES-2:0], first_b};
    chip_line <= {chip_line[LANES-2:0], chip_b};
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      active_line <= '0;
      lane0_ending <= 1'b0;
    end else begin
      read_a <= hw_read_enable;
      read_b <= read_a;
      active_line <= {active_line[LANES-2:0], read_b && active_b};
      lane0_ending <= read_b && ending_b;
    end
  end

  // Lanes
  logic signed [19:0] lane_sum_i [LANES];
  logic signed [19:0] lane_sum_q [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    correlator_lane u_lane (
      .clk    (clk),
      .scan_en(scan_en),
      .active (active_line[j]),
      .sample (sample),
      .chip   (chip_line[j]),
      .first  (first_line[j]),
      .sum_i  (lane_sum_i[j]),
      .sum_q  (lane_sum_q[j])
    );
  end

  // Readout, one lane every other cycle
  logic reading;
  logic readout_wait;
  logic readout_take;
  logic readout_last;
  logic [LANE_BITS-1:0] readout_lane;
  logic [7:0] readout_lag;

  assign readout_take = reading && !readout_wait;
  assign readout_last = readout_lane == LANE_BITS'(LANES - 1) || readout_lag == 8'(LAGS - 1);

  always_ff @(posedge clk) begin
    if (flush) begin
      reading <= 1'b0;
    end else if (lane0_ending) begin
      reading <= 1'b1;
    end else if (readout_take && readout_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_ending) begin
      readout_lane <= '0;
      readout_wait <= 1'b0;
    end else if (reading) begin
      readout_wait <= !readout_wait;
      if (readout_take) begin
        readout_lane <= readout_lane + LANE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_full) begin
      readout_lag <= 8'd0;
    end else if (readout_take) begin
      readout_lag <= readout_lag + 8'd1;
    end
  end

  // Lag 255 alias
  // The header repeats with period 255, so lag 255 correlates 165 of its 255 chips with the
  // samples that lag 0 saw. We keep lag 0's sums and take 10603 / 2^14 (about 165 / 255) of
  // them off lag 255's sums before the squarer. Lag 0 is read out long before lag 255 in
  // every run, so these stages have settled by then and need no reset or valid flag.
  logic signed [19:0] first_i;
  logic signed [19:0] first_q;
  logic signed [22:0] times5_i;
  logic signed [22:0] times5_q;
  logic signed [21:0] times3_i;
  logic signed [21:0] times3_q;
  logic signed [33:0] upper_i;
  logic signed [33:0] upper_q;
  logic signed [26:0] lower_i;
  logic signed [26:0] lower_q;
  logic signed [19:0] alias_i;
  logic signed [19:0] alias_q;

  always_ff @(posedge gated_clk) begin
    if (readout_take && readout_lag == 8'd0) begin
      first_i <= lane_sum_i[0];
      first_q <= lane_sum_q[0];
    end
  end

  // 10603 = 5 * (2^11 + 2^6 + 2^3) + 3, one add per stage
  always_ff @(posedge gated_clk) begin
    times5_i <= (23'(first_i) <<< 2) + 23'(first_i);
    times5_q <= (23'(first_q) <<< 2) + 23'(first_q);
    times3_i <= (22'(first_i) <<< 1) + 22'(first_i);
    times3_q <= (22'(first_q) <<< 1) + 22'(first_q);
    upper_i <= (34'(times5_i) <<< 11) + (34'(times5_i) <<< 6);
    upper_q <= (34'(times5_q) <<< 11) + (34'(times5_q) <<< 6);
    lower_i <= (27'(times5_i) <<< 3) + 27'(times3_i);
    lower_q <= (27'(times5_q) <<< 3) + 27'(times3_q);
    alias_i <= 20'((upper_i + 34'(lower_i)) >>> 14);
    alias_q <= 20'((upper_q + 34'(lower_q)) >>> 14);
  end

  // Correction, saturated to +-(2^19 - 1)
  // We subtract from lag 255's own lane rather than from the readout mux, which keeps the
  // subtract and the clamp out of the mux path.
  localparam int ALIAS_LANE = (LAGS - 1) % LANES;

  logic alias_lag;
  logic signed [20:0] corrected_i;
  logic signed [20:0] corrected_q;

  assign alias_lag = readout_lag == 8'(LAGS - 1);
  assign corrected_i = 21'(lane_sum_i[ALIAS_LANE]) - 21'(alias_i);
  assign corrected_q = 21'(lane_sum_q[ALIAS_LANE]) - 21'(alias_q);

  function automatic logic signed [19:0] clamp(logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'sd524287;
    end else if (value < -21'sd524287) begin
      return -20'sd524287;
    end else begin
      return value[19:0];
    end
  endfunction

  // Shared squarer, split at bit 10
  logic selected_valid;
  logic square_valid;
  logic signed [19:0] selected_i;
  logic signed [19:0] selected_q;
  logic signed [9:0] high_i;
  logic signed [9:0] high_q;
  logic signed [10:0] low_i;
  logic signed [10:0] low_q;
  logic signed [19:0] high_square_i;
  logic signed [19:0] high_square_q;
  logic signed [20:0] cross_i;
  logic signed [20:0] cross_q;
  logic signed [21:0] low_square_i;
  logic signed [21:0] low_square_q;
  logic signed [39:0] total;

  always_ff @(posedge gated_clk) begin
    selected_i <= alias_lag ? clamp(corrected_i) : lane_sum_i[readout_lane];
    selected_q <= alias_lag ? clamp(corrected_q) : lane_sum_q[readout_lane];
  end

  assign high_i = selected_i[19:10];
  assign high_q = selected_q[19:10];
  assign low_i = {1'b0, selected_i[9:0]};
  assign low_q = {1'b0, selected_q[9:0]};

  // x^2 = h^2 * 2^20 + 2 * h * l * 2^10 + l^2, for x = h * 2^10 + l
  always_ff @(posedge gated_clk) begin
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * low_i;
    cross_q <= high_q * low_q;
    low_square_i <= low_i * low_i;
    low_square_q <= low_q * low_q;
  end

  assign total = (40'(high_square_i) <<< 20)
               + (40'(high_square_q) <<< 20)
               + (40'(cross_i) <<< 11)
               + (40'(cross_q) <<< 11)
               + 40'(low_square_i)
               + 40'(low_square_q);

  always_ff @(posedge gated_clk) begin
    result_power <= 32'(total >>> 8);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      selected_valid <= 1'b0;
      square_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      selected_valid <= readout_take;
      square_valid <= selected_valid;
      result_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_full) begin
      result_lag <= 8'd0;
    end else if (result_valid) begin
      result_lag <= result_lag + 8'd1;
    end
  end

endmodule
