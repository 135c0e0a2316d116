// Free-running clock, one edge per solver step, and a flag for the first step
module formal_clock (output reg clk, output reg first);
  initial first = 1'b1;
  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end
endmodule
