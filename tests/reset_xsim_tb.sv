// Four-state reset check of the control outputs (Icarus)

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real PERIOD = 13.227;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 3;
  localparam int RUN_CYCLES = 2000;
  localparam int SAMPLE_START = 20;
  localparam int PILOT_START = 30;
  localparam int OUTPUTS = 7;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_in_valid = 1'b0;
  logic        sample_in_frame = 1'b0;
  logic [23:0] sample_in_data = '0;
  logic        pilot_in_valid = 1'b0;
  logic        pilot_in_tag = 1'b0;
  logic        pilot_in_last = 1'b0;
  logic [31:0] pilot_in_data = '0;
  logic        response_out_ready = 1'b1;
  logic        scan_en = 1'b0;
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

  channel_estimator dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Cycle count from the first edge that samples rst_n low
  int cycle = -1;
  int accepted_cycle = -1;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (pilot_in_valid && pilot_in_ready === 1'b1 && accepted_cycle < 0) begin
      accepted_cycle <= cycle + 1 - RESET_CYCLES;
    end
  end

  // Stimulus, changed on the falling edge
  int sample_count = 0;
  always @(negedge clk_core) begin
    rst_n <= cycle + 1 >= RESET_CYCLES;
    if (cycle + 1 >= RESET_CYCLES + SAMPLE_START && (cycle + 1 - RESET_CYCLES - SAMPLE_START) % 10 == 0) begin
      sample_in_valid <= 1'b1;
      sample_in_frame <= sample_count == 0;
      sample_in_data <= sample_count[0] ? 24'h3ff_000 : 24'hc01_000;
      sample_count <= sample_count + 1;
    end else begin
      sample_in_valid <= 1'b0;
      sample_in_frame <= 1'b0;
    end
    if (cycle + 1 == RESET_CYCLES + PILOT_START) begin
      pilot_in_valid <= 1'b1;
      pilot_in_last <= 1'b1;
      pilot_in_data <= 32'h0123_0456;
    end else if (accepted_cycle >= 0) begin
      pilot_in_valid <= 1'b0;
    end
  end

  // Unknown values, sampled in the middle of every cycle
  logic [OUTPUTS-1:0] unknown;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{"body_out_valid", "body_out_frame", "pilot_in_ready", "response_out_valid",
                             "response_out_tag", "response_out_last", "scan_out"};
  int checked = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (cycle >= RESET_SETTLE && cycle < RESET_CYCLES + RUN_CYCLES) begin
      unknown = {$isunknown(scan_out), $isunknown(response_out_last), $isunknown(response_out_tag),
                 $isunknown(response_out_valid), $isunknown(pilot_in_ready), $isunknown(body_out_frame),
                 $isunknown(body_out_valid)};
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_count[i] = unknown_count[i] + 1;
        end
      end
      checked = checked + 1;
    end
  end

  // Verdicts
  initial begin
    wait (cycle == RESET_CYCLES + RUN_CYCLES);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("PASS %s known in all %0d cycles", names[i], checked);
      end else begin
        $display("FAIL %s unknown in %0d of %0d cycles, first in cycle %0d (reset in cycles 0 to %0d)", names[i],
                 unknown_count[i], checked, first_unknown[i], RESET_CYCLES - 1);
      end
    end
    if (accepted_cycle >= 0) begin
      $display("PASS pilot word accepted in cycle %0d from reset release", accepted_cycle);
    end else begin
      $display("FAIL pilot word not accepted in %0d cycles", RUN_CYCLES);
    end
    $display("DONE %0d samples offered", sample_count);
    $finish;
  end

endmodule
