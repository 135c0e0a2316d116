// 256 x 32 single-port RAM on one kit macro

module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] port1_unused;
  logic        read_pending;
  logic [31:0] read_data_q;

  // port 1 is held idle
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(4'b1111),
    .addr0(address),
    .din0(write_data),
    .dout0(macro_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(port1_unused)
  );

  // The macro drives dout0 only after the falling edge, and unknown after every rising
  // edge, so we capture it straight into a flop and only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data_q <= macro_data;
    end
  end

  assign read_data = read_data_q;

endmodule
