// Miter of the delay tracker and its profile RAM (u_rtl, u_rtl_ram) against the same pair with
// the mutant RAM wrapper (u_mutant, u_mutant_ram). Both see the same arbitrary inputs.
module profile_miter (
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [7:0]  result_lag,
  input  logic [31:0] result_power,
  input  logic        correlation_done,
  input  logic        correlation_abort,
  input  logic [31:0] threshold,
  input  logic [2:0]  average_shift,
  input  logic [2:0]  margin_shift
);

  logic clk;
  logic first;

  formal_clock u_formal_clock (
    .clk  (clk),
    .first(first)
  );

  // profile ports and outputs of each pair
  logic        pr_enable_rtl, pr_enable_mutant;
  logic        pr_write_rtl, pr_write_mutant;
  logic [7:0]  pr_address_rtl, pr_address_mutant;
  logic [31:0] pr_write_data_rtl, pr_write_data_mutant;
  logic [31:0] pr_read_data_rtl, pr_read_data_mutant;
  logic        publish_rtl, publish_mutant;
  logic [7:0]  slot_valid_rtl, slot_valid_mutant;
  logic [63:0] slot_delay_rtl, slot_delay_mutant;
  logic [7:0]  slot_new_rtl, slot_new_mutant;

  delay_tracker u_rtl (
    .clk, .reset_in, .scan_en, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort, .threshold, .average_shift, .margin_shift,
    .pr_enable(pr_enable_rtl), .pr_write(pr_write_rtl), .pr_address(pr_address_rtl),
    .pr_write_data(pr_write_data_rtl), .pr_read_data(pr_read_data_rtl), .publish(publish_rtl),
    .slot_valid(slot_valid_rtl), .slot_delay(slot_delay_rtl), .slot_new(slot_new_rtl)
  );

  sram_256x32 u_rtl_ram (
    .clk, .enable(pr_enable_rtl), .write(pr_write_rtl), .address(pr_address_rtl),
    .write_data(pr_write_data_rtl), .read_data(pr_read_data_rtl)
  );

  delay_tracker u_mutant (
    .clk, .reset_in, .scan_en, .result_valid, .result_lag, .result_power, .correlation_done,
    .correlation_abort, .threshold, .average_shift, .margin_shift,
    .pr_enable(pr_enable_mutant), .pr_write(pr_write_mutant), .pr_address(pr_address_mutant),
    .pr_write_data(pr_write_data_mutant), .pr_read_data(pr_read_data_mutant),
    .publish(publish_mutant), .slot_valid(slot_valid_mutant), .slot_delay(slot_delay_mutant),
    .slot_new(slot_new_mutant)
  );

  sram_256x32_mutant u_mutant_ram (
    .clk, .enable(pr_enable_mutant), .write(pr_write_mutant), .address(pr_address_mutant),
    .write_data(pr_write_data_mutant), .read_data(pr_read_data_mutant)
  );

  logic same_outputs;

  assign same_outputs = publish_rtl == publish_mutant && slot_valid_rtl == slot_valid_mutant &&
    slot_delay_rtl == slot_delay_mutant && slot_new_rtl == slot_new_mutant;

  logic same_state;
`include "profile_state.svh"

  logic same_difference;
  logic same_increment;
  logic same_average;
  logic same_read_data;

  assign same_difference = u_rtl.difference == u_mutant.difference &&
    u_rtl.difference_base == u_mutant.difference_base;
  assign same_increment = u_rtl.increment == u_mutant.increment &&
    u_rtl.increment_base == u_mutant.increment_base;
  assign same_average = u_rtl.average == u_mutant.average;
  assign same_read_data = u_rtl_ram.read_data_q == u_mutant_ram.read_data_q;

  // Correlator spacing, which the tracker asserts itself: a profile read never meets a write.
  always_comb begin
    assume (u_rtl.tracker_reset || !(u_rtl.read_request && u_rtl.increment_valid));
  end

  // Both pairs drive the macro port alike in every cycle (the state and the write data while
  // writing are checked below), so two copies of the macro return the same word after a read.
  always_comb begin
    if (u_rtl_ram.u_macro.read_done) begin
      assume (u_rtl_ram.u_macro.dout0 == u_mutant_ram.u_macro.dout0);
    end
  end

  // The pairs are compared from the tracker's first reset on, and are equal when it arrives.
  logic armed;

  always_ff @(posedge clk) begin
    armed <= armed || u_rtl.tracker_reset;
  end

  always_comb begin
    if (first) begin
`ifdef FROM_PROPERTIES
      assume (armed);
`else
      assume (!armed);
`endif
    end
    if (!armed && u_rtl.tracker_reset) begin
      assume (same_state && same_difference && same_increment && same_average && same_read_data);
    end
  end

  // A read result counts only with pending_valid and pending_read both set, and its word is
  // on the port one cycle after the result.
  logic [2:0] read_counts;

  assign read_counts = u_rtl.pending_valid & u_rtl.pending_read;

  logic [8:0] holds;

  always_comb begin
    holds[0] = same_outputs;
    holds[1] = same_state;
    holds[2] = u_rtl.pr_write == u_rtl.average_valid;
    holds[3] = !read_counts[0] || u_rtl.pr_enable && !u_rtl.pr_write;
    holds[4] = !read_counts[1] || u_rtl_ram.read_pending && u_rtl_ram.u_macro.read_done;
    holds[5] = !read_counts[2] || same_read_data;
    holds[6] = !u_rtl.difference_valid || same_difference;
    holds[7] = !u_rtl.increment_valid || same_increment;
    holds[8] = !u_rtl.average_valid || same_average;
  end

  // A negative run starts anywhere the properties hold, to show that they can fail.
  always_comb begin
    for (int i = 0; i < $bits(holds); i++) begin
`ifdef FROM_PROPERTIES
      if (first) begin
        assume (holds[i]);
      end else begin
        assert (holds[i]);
      end
`else
      if (armed) begin
        assert (holds[i]);
      end
`endif
    end
  end

endmodule
