// Scan shift through every chain of a netlist (Icarus, kit cell models)

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LENGTHS and INVERSIONS, traced from the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int EXTRA_BITS = 128;
  localparam int MAXIMUM_SHIFTS = 8192;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_in_valid = 1'b0;
  logic        sample_in_frame = 1'b0;
  logic [23:0] sample_in_data = '0;
  logic        pilot_in_valid = 1'b0;
  logic        pilot_in_tag = 1'b0;
  logic        pilot_in_last = 1'b0;
  logic [31:0] pilot_in_data = '0;
  logic        response_out_ready = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;

  logic        body_out_valid;
  logic        body_out_frame;
  logic [23:0] body_out_data;
  logic        pilot_in_ready;
  logic        response_out_valid;
  logic        response_out_tag;
  logic        response_out_last;
  logic [31:0] response_out_data;
  logic [7:0]  scan_out;

  channel_estimator dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .sample_in_valid(sample_in_valid),
    .sample_in_frame(sample_in_frame),
    .sample_in_data(sample_in_data),
    .body_out_valid(body_out_valid),
    .body_out_frame(body_out_frame),
    .body_out_data(body_out_data),
    .pilot_in_valid(pilot_in_valid),
    .pilot_in_ready(pilot_in_ready),
    .pilot_in_tag(pilot_in_tag),
    .pilot_in_last(pilot_in_last),
    .pilot_in_data(pilot_in_data),
    .response_out_valid(response_out_valid),
    .response_out_ready(response_out_ready),
    .response_out_tag(response_out_tag),
    .response_out_last(response_out_last),
    .response_out_data(response_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Pattern bits, one 16-bit LFSR per chain
  logic [MAXIMUM_SHIFTS-1:0] pattern [CHAINS];
  int longest = 0;
  int shifts;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'h1111 * (chain + 1));
      for (int k = 0; k < MAXIMUM_SHIFTS; k++) begin
        pattern[chain][k] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      if (LENGTHS[16*chain +: 16] > longest) begin
        longest = LENGTHS[16*chain +: 16];
      end
    end
    shifts = longest + EXTRA_BITS;
  end

  // Shift: scan_in changes on the falling edge, scan_out is read on the next one
  int edge_count = 0;
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  logic expected_bit [CHAINS];
  logic observed_bit [CHAINS];

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int source;
      length = LENGTHS[16*chain +: 16];
      source = edge_count - length;
      if (source >= 1) begin
        if (scan_out[chain] !== (pattern[chain][source] ^ INVERSIONS[chain])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = edge_count;
            expected_bit[chain] = pattern[chain][source] ^ INVERSIONS[chain];
            observed_bit[chain] = scan_out[chain];
          end
          wrong[chain] = wrong[chain] + 1;
        end
        compared[chain] = compared[chain] + 1;
      end
      scan_in[chain] <= pattern[chain][edge_count];
    end
  end

  // Verdicts
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      compared[chain] = 0;
    end
    #1;
    if (shifts > MAXIMUM_SHIFTS) begin
      $display("FAIL chains of up to %0d flops exceed the bench's %0d shifts", longest, MAXIMUM_SHIFTS);
      $finish;
    end
    wait (edge_count == shifts);
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] >= EXTRA_BITS / 2) begin
        $display("PASS chain %0d: %0d pattern bits arrived at scan_out[%0d] after exactly %0d shifts", chain,
                 compared[chain], chain, LENGTHS[16*chain +: 16]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], first after shift %0d (expected %b, got %b)",
                 chain, wrong[chain], compared[chain], chain, first_wrong[chain], expected_bit[chain],
                 observed_bit[chain]);
      end
    end
    $display("DONE %0d shifts", shifts);
    $finish;
  end

endmodule
