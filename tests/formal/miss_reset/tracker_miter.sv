// Miter of the two A1 delay trackers: miss written at tracker_update alone (u_new) and at
// tracker_update or tracker_reset (u_old). Both start from one arbitrary state and see the
// same arbitrary inputs in every cycle.
module tracker_miter (
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [7:0]  result_lag,
  input  logic [31:0] result_power,
  input  logic        correlation_done,
  input  logic        correlation_abort,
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

  // outputs of each copy
  logic        pr_enable_new, pr_enable_old;
  logic        pr_write_new, pr_write_old;
  logic [7:0]  pr_address_new, pr_address_old;
  logic [31:0] pr_write_data_new, pr_write_data_old;
  logic        publish_new, publish_old;
  logic [7:0]  slot_valid_new, slot_valid_old;
  logic [63:0] slot_delay_new, slot_delay_old;
  logic [7:0]  slot_new_new, slot_new_old;
  logic        tracker_reset_new, tracker_reset_old;

  delay_tracker u_new (
    .clk, .reset_in, .scan_en, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort, .threshold, .average_shift, .margin_shift, .pr_read_data,
    .pr_enable(pr_enable_new), .pr_write(pr_write_new), .pr_address(pr_address_new),
    .pr_write_data(pr_write_data_new), .publish(publish_new), .slot_valid(slot_valid_new),
    .slot_delay(slot_delay_new), .slot_new(slot_new_new), .tracker_reset(tracker_reset_new)
  );

  delay_tracker_old u_old (
    .clk, .reset_in, .scan_en, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort, .threshold, .average_shift, .margin_shift, .pr_read_data,
    .pr_enable(pr_enable_old), .pr_write(pr_write_old), .pr_address(pr_address_old),
    .pr_write_data(pr_write_data_old), .publish(publish_old), .slot_valid(slot_valid_old),
    .slot_delay(slot_delay_old), .slot_new(slot_new_old), .tracker_reset(tracker_reset_old)
  );

  // Every register but the miss, the clock gate's latch included
  logic same_state;
`include "same_state.svh"

  // Where the two misses differ, the slot must be invalid
  logic [7:0] miss_differs;
  logic stale_miss_safe;

  assign miss_differs = u_new.miss ^ u_old.miss;
  assign stale_miss_safe = (miss_differs & u_new.slot_valid) == 8'd0;

  logic same_outputs;

  assign same_outputs = pr_enable_new == pr_enable_old && pr_write_new == pr_write_old &&
    pr_address_new == pr_address_old && pr_write_data_new == pr_write_data_old &&
    publish_new == publish_old && slot_valid_new == slot_valid_old &&
    slot_delay_new == slot_delay_old && slot_new_new == slot_new_old &&
    tracker_reset_new == tracker_reset_old;

  // One power-up state for both
  always_comb begin
    if (first) begin
      assume (same_state && u_new.miss == u_old.miss);
    end
  end

  // The last two are the induction invariant
  always_comb begin
    assert (same_outputs);
`ifndef OUTPUTS_ONLY
    assert (same_state);
    assert (stale_miss_safe);
`endif
  end

  // Reachability of the cases that matter: a stale miss meeting a publication that is not cut
  // by reset, and the same publication filling that slot
  always_comb begin
    cover (miss_differs != 8'd0);
    cover (miss_differs != 8'd0 && u_new.tracker_update && !u_new.tracker_reset && clk);
    cover ((miss_differs & u_new.slot_fill) != 8'd0 && u_new.tracker_update && !u_new.tracker_reset && clk);
    cover (u_new.slot_drop != 8'd0 && u_new.tracker_update && !u_new.tracker_reset);
  end

endmodule
