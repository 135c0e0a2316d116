// Small word FIFO with a combinational head

module word_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        pop_data,
  output logic                    empty,
  output logic [$clog2(DEPTH):0]  count
);

  // DEPTH must be a power of two, because the pointers wrap by overflowing
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop & ~push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign pop_data = storage[read_pointer_q];
  assign empty = (count_q == '0);
  assign count = count_q;

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count_q == (POINTER_BITS+1)'(DEPTH)));
      assert (!(pop && count_q == '0));
    end
  end

endmodule
