// One correlator lane, a complex running sum of chip times sample

module correlator_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,
  input  logic [23:0]        sample,
  input  logic               chip,
  input  logic               first,
  output logic signed [19:0] sum_i,
  output logic signed [19:0] sum_q
);

  logic gated_clk;
  logic [19:0] term_i;
  logic [19:0] term_q;
  logic [19:0] base_i;
  logic [19:0] base_q;

  // The lane clock runs only while the lane has a chip to apply, so the sum holds for the
  // readout until the next group reaches this lane.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // chip 1 subtracts, as the inverted sample plus one
  assign term_i = {{8{sample[23]}}, sample[23:12]} ^ {20{chip}};
  assign term_q = {{8{sample[11]}}, sample[11:0]} ^ {20{chip}};

  assign base_i = first ? 20'd0 : sum_i;
  assign base_q = first ? 20'd0 : sum_q;

  always_ff @(posedge gated_clk) begin
    sum_i <= base_i + term_i + 20'(chip);
    sum_q <= base_q + term_q + 20'(chip);
  end

endmodule
