// Header correlator and delay tracker as the top level connects them, on free inputs
module result_spacing
  import channel_estimator_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        window_full,
  input  logic [23:0] hw_read_data,
  input  logic [31:0] threshold,
  input  logic [2:0]  average_shift,
  input  logic [2:0]  margin_shift,
  input  logic [31:0] pr_read_data
);

  logic clk;
  logic first;

  formal_clock u_formal_clock (
    .clk  (clk),
    .first(first)
  );

  logic        hw_read_enable;
  logic [8:0]  hw_read_address;
  logic        result_valid;
  logic [7:0]  result_lag;
  logic [31:0] result_power;
  logic        correlation_done;
  logic        correlation_abort;
  logic        pr_enable;
  logic        pr_write;
  logic [7:0]  pr_address;
  logic [31:0] pr_write_data;
  logic        publish;
  logic [7:0]  slot_valid;
  logic [63:0] slot_delay;
  logic [7:0]  slot_new;

`ifdef NEGATIVE
  header_correlator_mutant #(
`else
  header_correlator #(
`endif
    .LANES(LANES)
  ) u_correlator (
    .clk, .reset_in, .scan_en, .frame_start, .window_full, .hw_read_enable, .hw_read_address,
    .hw_read_data, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort
  );

  delay_tracker u_tracker (
    .clk, .reset_in, .scan_en, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort, .threshold, .average_shift, .margin_shift, .pr_enable, .pr_write,
    .pr_address, .pr_write_data, .pr_read_data, .publish, .slot_valid, .slot_delay, .slot_new
  );

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Survivor 14 assumption
  always_comb begin
    spacing: assert (u_tracker.tracker_reset || !(u_tracker.read_request && u_tracker.increment_valid));
  end

  // Start in a reset cycle, from any register values
  logic armed;

  always_ff @(posedge clk) begin
    armed <= armed || u_tracker.tracker_reset;
  end

  always_comb begin
    if (first) begin
`ifdef FROM_PROPERTIES
      assume (armed);
`else
      assume (!armed && u_tracker.tracker_reset && u_correlator.reset_q);
`endif
    end
  end

  // Lane 0 reads its last chip with the lane clocks running. This becomes lane0_ending three
  // cycles later, and the step count must pass 0 before it can come again.
  localparam int LAST_CHIP = PN_LENGTH - 1;
  localparam int LONG_AGO = 511;

  logic chip_end;
  logic [8:0] since_chip_end;

  assign chip_end = u_correlator.hw_read_enable && u_correlator.correlating &&
    u_correlator.step == 9'(LAST_CHIP);

  always_ff @(posedge clk) begin
    if (chip_end) begin
      since_chip_end <= 9'd1;
    end else if (since_chip_end != 9'(LONG_AGO)) begin
      since_chip_end <= since_chip_end + 9'd1;
    end
  end

  // Readouts of this cycle and the last eight
  // The reset clears the history together with every valid flag that it stands for.
  logic [8:0] take_history;

  always_ff @(posedge clk) begin
    if (u_tracker.tracker_reset) begin
      take_history[8:1] <= '0;
    end else begin
      take_history[8:1] <= {take_history[7:1], u_correlator.readout_take};
    end
  end

  assign take_history[0] = u_correlator.readout_take;

  // Invariants
  int readout_offset;

  assign readout_offset = 2 * int'(u_correlator.readout_lane) - int'(u_correlator.readout_wait);

  logic [15:0] holds;

  always_comb begin
    // reset
    holds[0] = armed || u_tracker.tracker_reset && u_correlator.reset_q;
    holds[1] = u_tracker.tracker_reset == u_correlator.reset_q;

    // window reads
    holds[2] = !u_correlator.hw_read_enable ||
      10'(u_correlator.hw_read_address) == 10'(u_correlator.group_base) + 10'(u_correlator.step) &&
      u_correlator.hw_read_address <= 9'(LAGS + PN_LENGTH - 2) &&
      int'(u_correlator.group_base) % LANES == 0;
    holds[3] = !(u_correlator.correlating && !u_correlator.hw_read_enable) ||
      u_correlator.step > 9'(LAST_CHIP) || u_correlator.step == 9'd0;

    // stale ending flags
    // A closed lane clock freezes them. They are clear whenever reads are in flight behind the
    // closed clock, and a set ending_a without its read lasts only one cycle after window_full.
    holds[4] = u_correlator.correlating ||
      !(u_correlator.hw_read_enable || u_correlator.read_a) ||
      !u_correlator.ending_a && !u_correlator.ending_b;
    holds[5] = !(u_correlator.correlating && u_correlator.ending_a && !u_correlator.read_a) ||
      u_correlator.hw_read_enable && u_correlator.step == 9'd0 && u_correlator.result_lag == 8'd0;

    // chip end on its way to lane0_ending
    holds[6] = !(u_correlator.read_a && u_correlator.ending_a) || since_chip_end == 9'd1;
    holds[7] = !(u_correlator.read_b && u_correlator.ending_b) || since_chip_end == 9'd2;
    holds[8] = !u_correlator.lane0_ending || since_chip_end == 9'd3;

    // next chip end at least 255 cycles on
    holds[9] = !(u_correlator.hw_read_enable && u_correlator.correlating &&
      u_correlator.step <= 9'(LAST_CHIP)) ||
      10'(since_chip_end) + 10'(LAST_CHIP) - 10'(u_correlator.step) >= 10'(LAST_CHIP + 1);

    // readout from the fourth cycle after a chip end
    holds[10] = !u_correlator.reading ||
      int'(u_correlator.readout_lane) <= LANES - 1 && readout_offset >= 0 &&
      int'(since_chip_end) == readout_offset + 4;

    // history against the last chip end
    holds[11] = 1'b1;
    for (int i = 1; i <= 8; i++) begin
      if (take_history[i] && !(int'(since_chip_end) >= 4 + i &&
          int'(since_chip_end) <= 2 * LANES + 2 + i)) begin
        holds[11] = 1'b0;
      end
    end

    // valid flags behind the history
    holds[12] = (!u_correlator.selected_valid || take_history[1]) &&
      (!u_correlator.square_valid || take_history[2]) &&
      (!u_correlator.result_valid || take_history[3]) &&
      (!u_tracker.pending_valid[0] || take_history[4]) &&
      (!u_tracker.pending_valid[1] || take_history[5]) &&
      (!u_tracker.pending_valid[2] || take_history[6]) &&
      (!u_tracker.difference_valid || take_history[7]) &&
      (!u_tracker.increment_valid || take_history[8]);

    // readouts an even number of cycles apart, and the next one in step with them
    holds[13] = (take_history & (take_history >> 1)) == '0 &&
      (take_history & (take_history >> 3)) == '0 &&
      (take_history & (take_history >> 5)) == '0 &&
      (take_history & (take_history >> 7)) == '0;
    holds[14] = !u_correlator.reading ||
      (take_history & (u_correlator.readout_wait ? 9'b101010101 : 9'b010101010)) == '0;

    // the tracker's other assertion
    holds[15] = !(u_correlator.correlation_abort && u_correlator.correlation_done);
  end

  // A negative run starts anywhere the invariants hold, and only the spacing and the tracker's
  // own assertions are checked.
  always_comb begin
    for (int i = 0; i < $bits(holds); i++) begin
`ifdef FROM_PROPERTIES
      if (first) begin
        assume (holds[i]);
      end
`else
      if (armed || i == 0) begin
        assert (holds[i]);
      end
`endif
    end
  end

endmodule
