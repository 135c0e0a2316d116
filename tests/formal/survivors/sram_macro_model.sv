// Stand-in for the kit's 256 x 32 macro, for formal only. The read word is left undriven, so
// the solver chooses it in every step, and the miter decides where two copies must agree.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  wire [31:0] word;
  wire [31:0] idle_word;
  logic read_done;

  always_ff @(posedge clk0) begin
    read_done <= !csb0 && web0;
  end

  assign dout0 = word;
  assign dout1 = idle_word;

endmodule
