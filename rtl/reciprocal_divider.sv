// Restoring divider for floor(2^28 / divisor), one quotient bit per cycle
module reciprocal_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [17:0] divisor,
  output logic        done,
  output logic [16:0] quotient
);

  logic [17:0] divisor_q;
  logic [18:0] remainder;
  logic        busy;
  logic [4:0]  count;
  logic [19:0] trial;

  // With divisor >= 4096 the quotient has 17 bits, so we start from 2^28 >> 17
  // and only the 17 low numerator bits (all zero) are left to bring down.
  assign trial = {remainder, 1'b0} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd17;
      divisor_q <= divisor;
      remainder <= 19'd2048;
      quotient <= '0;
    end else if (busy) begin
      if (trial[19]) begin
        remainder <= {remainder[17:0], 1'b0};
        quotient <= {quotient[15:0], 1'b0};
      end else begin
        remainder <= trial[18:0];
        quotient <= {quotient[15:0], 1'b1};
      end
      count <= count - 5'd1;
      if (count == 5'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // divisor range and one division at a time
  always_ff @(posedge clk) begin
    if (!reset && start) begin
      assert (divisor >= 18'd4096);
      assert (!busy);
    end
  end

endmodule
