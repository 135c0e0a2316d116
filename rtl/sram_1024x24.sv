// 1024 x 24 single-port RAM on three 8-bit kit macros

module sram_1024x24 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  logic [23:0] macro_data;
  logic [23:0] port1_unused;
  logic        read_pending;
  logic [23:0] read_data_q;

  // bits 7:0, port 1 idle on all three
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro_0 (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(1'b1),
    .addr0(address),
    .din0(write_data[7:0]),
    .dout0(macro_data[7:0]),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(10'd0),
    .dout1(port1_unused[7:0])
  );

  // bits 15:8
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro_1 (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(1'b1),
    .addr0(address),
    .din0(write_data[15:8]),
    .dout0(macro_data[15:8]),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(10'd0),
    .dout1(port1_unused[15:8])
  );

  // bits 23:16
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro_2 (
    .clk0(clk),
    .csb0(~enable),
    .web0(~write),
    .wmask0(1'b1),
    .addr0(address),
    .din0(write_data[23:16]),
    .dout0(macro_data[23:16]),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(10'd0),
    .dout1(port1_unused[23:16])
  );

  // The macros drive dout0 only after the falling edge, and unknown after every rising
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
