// We latch the solve's delays and gains at response_start and work out H(k) for the 3,780
// carriers one path per cycle, so a carrier takes eight cycles. Each slot keeps k*d mod 3780 as
// a quadrant and a remainder mod 945, reads the quarter-wave table at the remainder and applies
// the quadrant as a swap and sign of the phasor's Booth digits. A carrier only starts once its
// word has a place reserved in the output FIFO, so back-pressure never stalls the pipeline.
// Status replies queue behind the current frame's last word, and behind a waiting frame unless
// their snapshot came first.

module response_generator
  import channel_estimator_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_en,
  input  logic         response_start,
  input  logic [63:0]  response_delay,
  input  logic [383:0] response_gain,
  output logic         phasor_read_enable,
  output logic [9:0]   phasor_read_address,
  input  logic [23:0]  phasor_read_data,
  input  logic         status_request,
  input  logic [255:0] status_words,
  output logic         response_busy,
  output logic         status_sent,
  output logic         response_out_valid,
  input  logic         response_out_ready,
  output logic         response_out_tag,
  output logic         response_out_last,
  output logic [31:0]  response_out_data
);

  localparam int FIFO_DEPTH = 8;

  // read, wait, digits, rows, product, accumulate, output
  localparam int STAGES = 7;

  localparam int FLAG_VALID = 0;
  localparam int FLAG_FIRST = 1;
  localparam int FLAG_DONE = 2;
  localparam int FLAG_FINAL = 3;

  // Booth digits of a 12-bit two's complement value, each {negative, two, one}
  function automatic logic [20:0] booth_digits(input logic [11:0] value);
    logic [14:0] bits;
    logic [20:0] digits;
    bits = {{2{value[11]}}, value, 1'b0};
    for (int j = 0; j < 7; j++) begin
      unique case (bits[2*j +: 3])
        3'b000, 3'b111: digits[3*j +: 3] = 3'b000;
        3'b001, 3'b010: digits[3*j +: 3] = 3'b001;
        3'b011: digits[3*j +: 3] = 3'b010;
        3'b100: digits[3*j +: 3] = 3'b110;
        3'b101, 3'b110: digits[3*j +: 3] = 3'b101;
      endcase
    end
    return digits;
  endfunction

  // One partial product row: the gain, doubled for a digit of two, inverted for a negative
  // digit and placed at the digit's weight. The one owed by the inversion comes in its own row.
  function automatic logic [39:0] booth_row(
    input logic [2:0]         digit,
    input logic signed [23:0] gain,
    input int                 weight
  );
    logic [39:0] pick;
    pick = digit[0] ? 40'(gain) : (digit[1] ? 40'(gain) <<< 1 : 40'd0);
    pick = pick ^ {40{digit[2]}};
    return pick << (2 * weight);
  endfunction

  // The ones owed by the negative digits, each at its digit's weight
  function automatic logic [13:0] booth_ones(input logic [20:0] digits);
    logic [13:0] ones;
    ones = 14'd0;
    for (int j = 0; j < 7; j++) begin
      ones[2*j] = digits[3*j+2];
    end
    return ones;
  endfunction

  // carry-save adder, {carry, sum}
  function automatic logic [79:0] compress(
    input logic [39:0] a,
    input logic [39:0] b,
    input logic [39:0] c
  );
    logic [39:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Sixteen rows down to a sum and a carry row in six levels
  function automatic logic [79:0] reduce_rows(input logic [15:0][39:0] rows);
    logic [10:0][39:0] level_1;
    logic [7:0][39:0]  level_2;
    logic [5:0][39:0]  level_3;
    logic [3:0][39:0]  level_4;
    logic [2:0][39:0]  level_5;
    for (int g = 0; g < 5; g++) begin
      {level_1[2*g+1], level_1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level_1[10] = rows[15];
    for (int g = 0; g < 3; g++) begin
      {level_2[2*g+1], level_2[2*g]} = compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[6] = level_1[9];
    level_2[7] = level_1[10];
    for (int g = 0; g < 2; g++) begin
      {level_3[2*g+1], level_3[2*g]} = compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int g = 0; g < 2; g++) begin
      {level_4[2*g+1], level_4[2*g]} = compress(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end
    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    return compress(level_5[0], level_5[1], level_5[2]);
  endfunction

  // sat16 of a sum already shifted right by 15
  function automatic logic [15:0] saturate_word(input logic signed [24:0] scaled);
    if (scaled > 25'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -25'sd32767) begin
      return 16'h8001;
    end
    return scaled[15:0];
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // Frame and reply sequencing

  logic        frame_pending_q;
  logic        running_q;
  logic        copying_q;
  logic        reply_pending_q;
  logic        request_waiting_q;
  logic [2:0]  slot_q;
  logic [11:0] carrier_q;
  logic [2:0]  copy_word_q;
  logic [3:0]  outstanding_q;
  logic        idle;
  logic        start_reply;
  logic        start_frame;
  logic        issue;
  logic        reserve;
  logic        snapshot_load;
  logic        fifo_empty;
  logic        out_load;

  logic [3:0]  path_flags_q [STAGES];

  assign idle = ~running_q & ~copying_q;
  // A read that waits for the end of a copy does not hold a waiting frame back. Its snapshot
  // is taken in the frame's first cycle and its reply follows the frame, so status reads at
  // any rate delay a frame by one reply at most.
  assign start_reply = idle & reply_pending_q & (outstanding_q == 4'd0);
  assign start_frame = idle & frame_pending_q & ~reply_pending_q;
  assign issue = running_q & ((slot_q != 3'd0) | (outstanding_q < 4'(FIFO_DEPTH)));
  assign reserve = (issue & (slot_q == 3'd0)) | copying_q;
  assign snapshot_load = (status_request | request_waiting_q) & ~copying_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_pending_q <= 1'b0;
      running_q <= 1'b0;
      slot_q <= 3'd0;
      carrier_q <= 12'd0;
    end else begin
      if (response_start) begin
        frame_pending_q <= 1'b1;
      end else if (start_frame) begin
        frame_pending_q <= 1'b0;
      end

      if (start_frame) begin
        running_q <= 1'b1;
        slot_q <= 3'd0;
        carrier_q <= 12'd0;
      end else if (issue) begin
        slot_q <= slot_q + 3'd1;
        if (slot_q == 3'd7) begin
          carrier_q <= carrier_q + 12'd1;
          if (carrier_q == 12'(CARRIERS - 1)) begin
            running_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_waiting_q <= 1'b0;
      reply_pending_q <= 1'b0;
      copying_q <= 1'b0;
      copy_word_q <= 3'd0;
      status_sent <= 1'b0;
    end else begin
      if (snapshot_load) begin
        request_waiting_q <= 1'b0;
      end else if (status_request) begin
        request_waiting_q <= 1'b1;
      end

      if (snapshot_load) begin
        reply_pending_q <= 1'b1;
      end else if (start_reply) begin
        reply_pending_q <= 1'b0;
      end

      if (start_reply) begin
        copying_q <= 1'b1;
        copy_word_q <= 3'd0;
      end else if (copying_q) begin
        copy_word_q <= copy_word_q + 3'd1;
        if (copy_word_q == 3'd7) begin
          copying_q <= 1'b0;
        end
      end

      status_sent <= start_reply;
    end
  end

  // Words reserved in the output FIFO, queued or still in the pipeline
  always_ff @(posedge clk) begin
    if (reset_q) begin
      outstanding_q <= 4'd0;
    end else if (reserve && !out_load) begin
      outstanding_q <= outstanding_q + 4'd1;
    end else if (out_load && !reserve) begin
      outstanding_q <= outstanding_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_busy <= 1'b0;
    end else if (response_start) begin
      response_busy <= 1'b1;
    end else if (path_flags_q[0][FLAG_FINAL]) begin
      response_busy <= 1'b0;
    end
  end

  // Status snapshot

  // The snapshot is taken when the request comes, unless a reply is still being copied out
  // of it, in which case we take it as soon as the copy ends, at most seven cycles later.
  logic [255:0] snapshot_q;

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_q <= status_words;
    end
  end

  // Datapath clock

  logic datapath_enable;
  logic datapath_clk;
  logic pipeline_active;

  always_comb begin
    pipeline_active = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      pipeline_active = pipeline_active | path_flags_q[i][FLAG_VALID];
    end
  end

  assign datapath_enable = response_start | frame_pending_q | running_q | pipeline_active;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Delays, gains and phases

  logic [7:0]         delay_q [SLOTS];
  logic signed [23:0] gain_real_q [SLOTS];
  logic signed [23:0] gain_imag_q [SLOTS];
  logic [1:0]         quadrant_q [SLOTS];
  logic [9:0]         remainder_q [SLOTS];
  logic [10:0]        step_sum;
  logic [9:0]         step_wrapped;
  logic               step_wraps;

  always_ff @(posedge datapath_clk) begin
    if (response_start) begin
      for (int i = 0; i < SLOTS; i++) begin
        delay_q[i] <= response_delay[8*i +: 8];
        gain_real_q[i] <= response_gain[48*i +: 24];
        gain_imag_q[i] <= response_gain[48*i+24 +: 24];
      end
    end
  end

  // (k + 1) * d mod 3780 from k * d, with d below 945
  assign step_sum = {1'b0, remainder_q[slot_q]} + {3'd0, delay_q[slot_q]};
  assign step_wrapped = step_sum[9:0] - 10'(QUARTER);
  assign step_wraps = (step_sum >= 11'(QUARTER));

  always_ff @(posedge datapath_clk) begin
    if (start_frame) begin
      for (int i = 0; i < SLOTS; i++) begin
        quadrant_q[i] <= 2'd0;
        remainder_q[i] <= 10'd0;
      end
    end else if (issue) begin
      quadrant_q[slot_q] <= quadrant_q[slot_q] + {1'b0, step_wraps};
      remainder_q[slot_q] <= step_wraps ? step_wrapped : step_sum[9:0];
    end
  end

  // Path issue and flags

  logic [2:0] path_slot_q [3];
  logic [1:0] path_quadrant_q [3];
  logic [9:0] read_address_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < STAGES; i++) begin
        path_flags_q[i] <= 4'd0;
      end
    end else begin
      path_flags_q[0][FLAG_VALID] <= issue;
      path_flags_q[0][FLAG_FIRST] <= issue & (slot_q == 3'd0);
      path_flags_q[0][FLAG_DONE] <= issue & (slot_q == 3'd7);
      path_flags_q[0][FLAG_FINAL] <= issue & (slot_q == 3'd7)
                                   & (carrier_q == 12'(CARRIERS - 1));
      for (int i = 1; i < STAGES; i++) begin
        path_flags_q[i] <= path_flags_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_address_q <= 10'd0;
    end else if (issue) begin
      read_address_q <= remainder_q[slot_q];
    end
  end

  always_ff @(posedge datapath_clk) begin
    path_slot_q[0] <= slot_q;
    path_quadrant_q[0] <= quadrant_q[slot_q];
    for (int i = 1; i < 3; i++) begin
      path_slot_q[i] <= path_slot_q[i-1];
      path_quadrant_q[i] <= path_quadrant_q[i-1];
    end
  end

  assign phasor_read_enable = path_flags_q[0][FLAG_VALID];
  assign phasor_read_address = read_address_q;

  // Rotate by the quadrant

  // ph = (-j)^q (c - js): the real part is c, -s, -c, s and the imaginary part -s, -c, s, c.
  // We negate a value by flipping the sign of every Booth digit, which stays exact for -2048.
  logic [1:0]  data_quadrant;
  logic [20:0] cos_digits;
  logic [20:0] sin_digits;
  logic [20:0] real_digits;
  logic [20:0] imag_digits;
  logic [20:0] real_flip;
  logic [20:0] imag_flip;

  assign data_quadrant = path_quadrant_q[2];
  assign cos_digits = booth_digits(phasor_read_data[23:12]);
  assign sin_digits = booth_digits(phasor_read_data[11:0]);
  assign real_flip = {7{data_quadrant[1] ^ data_quadrant[0], 2'b00}};
  assign imag_flip = {7{~data_quadrant[1], 2'b00}};
  assign real_digits = (data_quadrant[0] ? sin_digits : cos_digits) ^ real_flip;
  assign imag_digits = (data_quadrant[0] ? cos_digits : sin_digits) ^ imag_flip;

  logic [20:0]        real_digits_q;
  logic [20:0]        imag_digits_q;
  logic signed [23:0] path_gain_real_q;
  logic signed [23:0] path_gain_imag_q;

  always_ff @(posedge datapath_clk) begin
    real_digits_q <= real_digits;
    imag_digits_q <= imag_digits;
    path_gain_real_q <= gain_real_q[path_slot_q[2]];
    path_gain_imag_q <= gain_imag_q[path_slot_q[2]];
  end

  // Partial products

  // real: g.re * ph.re - g.im * ph.im, imaginary: g.re * ph.im + g.im * ph.re
  logic [20:0] real_negated_digits;
  logic [15:0][39:0] real_rows;
  logic [15:0][39:0] imag_rows;

  assign real_negated_digits = imag_digits_q ^ {7{3'b100}};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      real_rows[2*j] = booth_row(real_digits_q[3*j +: 3], path_gain_real_q, j);
      real_rows[2*j+1] = booth_row(real_negated_digits[3*j +: 3], path_gain_imag_q, j);
      imag_rows[2*j] = booth_row(imag_digits_q[3*j +: 3], path_gain_real_q, j);
      imag_rows[2*j+1] = booth_row(real_digits_q[3*j +: 3], path_gain_imag_q, j);
    end
    real_rows[14] = {26'd0, booth_ones(real_digits_q)};
    real_rows[15] = {26'd0, booth_ones(real_negated_digits)};
    imag_rows[14] = {26'd0, booth_ones(imag_digits_q)};
    imag_rows[15] = {26'd0, booth_ones(real_digits_q)};
  end

  logic [39:0] real_partial_q;
  logic [39:0] real_carry_q;
  logic [39:0] imag_partial_q;
  logic [39:0] imag_carry_q;

  always_ff @(posedge datapath_clk) begin
    {real_carry_q, real_partial_q} <= reduce_rows(real_rows);
    {imag_carry_q, imag_partial_q} <= reduce_rows(imag_rows);
  end

  logic signed [39:0] real_product_q;
  logic signed [39:0] imag_product_q;

  always_ff @(posedge datapath_clk) begin
    real_product_q <= real_partial_q + real_carry_q;
    imag_product_q <= imag_partial_q + imag_carry_q;
  end

  // Accumulate the eight paths

  logic signed [39:0] real_sum_q;
  logic signed [39:0] imag_sum_q;

  always_ff @(posedge datapath_clk) begin
    if (path_flags_q[5][FLAG_FIRST]) begin
      real_sum_q <= real_product_q;
      imag_sum_q <= imag_product_q;
    end else begin
      real_sum_q <= real_sum_q + real_product_q;
      imag_sum_q <= imag_sum_q + imag_product_q;
    end
  end

  // Output FIFO and port register

  logic        fifo_push;
  logic [33:0] fifo_push_data;
  logic [33:0] fifo_head;
  logic [3:0]  fifo_count;
  logic        out_valid_q;

  assign fifo_push = copying_q | path_flags_q[6][FLAG_DONE];

  always_comb begin
    if (copying_q) begin
      fifo_push_data = {1'b1, copy_word_q == 3'd7, snapshot_q[32*copy_word_q +: 32]};
    end else begin
      fifo_push_data = {1'b0, path_flags_q[6][FLAG_FINAL], saturate_word(real_sum_q[39:15]),
                        saturate_word(imag_sum_q[39:15])};
    end
  end

  word_fifo #(
    .WIDTH(34),
    .DEPTH(FIFO_DEPTH)
  ) u_word_fifo (
    .clk(clk),
    .reset(reset_q),
    .push(fifo_push),
    .push_data(fifo_push_data),
    .pop(out_load),
    .pop_data(fifo_head),
    .empty(fifo_empty),
    .count(fifo_count)
  );

  assign out_load = ~fifo_empty & (~out_valid_q | response_out_ready);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q <= 1'b0;
      response_out_tag <= 1'b0;
      response_out_last <= 1'b0;
      response_out_data <= 32'd0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      {response_out_tag, response_out_last, response_out_data} <= fifo_head;
    end else if (response_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign response_out_valid = out_valid_q & ~reset_q;

  // Sequencing hazards
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(response_start && (response_busy || pipeline_active)));
      assert (!(copying_q && path_flags_q[6][FLAG_DONE]));
      assert (outstanding_q <= 4'(FIFO_DEPTH));
      assert (fifo_count <= outstanding_q);
      assert (!(snapshot_load && reply_pending_q));
    end
  end

endmodule
