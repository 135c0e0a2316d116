// Least-squares fit of the eight path gains to a bank of 128 pilots. We first run
// pilot by pilot through the 36 products conj(P_i) * P_j and conj(P_i) * y on one
// complex multiplier, each landing in its own accumulator of a rotating ring, then
// factor the normalised matrix as L D L^H, substitute forward and back, and scale
// the gains for the canceller. Each term is selected a cycle before it issues, and a
// scoreboard holds any term whose operand is still in the multiplier.
module gain_solver
  import channel_estimator_pkg::*;
(
  input  logic          clk,
  input  logic          reset_in,
  input  logic          scan_en,
  input  logic          bank_ready,
  input  logic          bank_index,
  output logic          bank_release,
  output logic          pilot_read_enable,
  output logic [7:0]    pilot_read_address,
  input  logic [31:0]   pilot_read_data,
  output logic          phasor_read_enable,
  output logic [9:0]    phasor_read_address,
  input  logic [23:0]   phasor_read_data,
  input  logic          publish,
  input  logic [7:0]    slot_valid,
  input  logic [63:0]   slot_delay,
  input  logic [7:0]    slot_new,
  input  logic [15:0]   gain_mantissa,
  input  logic [4:0]    gain_shift,
  input  logic          response_busy,
  input  logic          table_write_busy,
  (* keep *)
  output logic          solve_busy,
  output logic          solve_done,
  output logic [3:0]    solve_excluded,
  output logic [255:0]  cancel_gain,
  output logic          response_start,
  output logic [63:0]   response_delay,
  output logic [383:0]  response_gain
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    ACCUMULATE,
    DRAIN,
    DIAGONAL,
    ELIMINATE,
    PIVOT_WAIT,
    LOWER,
    FORWARD,
    SCALE,
    BACK,
    CANCEL,
    FINISH
  } phase_t;

  typedef enum logic [2:0] {
    A_PHASOR,
    A_POWER16,
    A_POWER14,
    A_SUM,
    A_FACTOR,
    A_RECIPROCAL,
    A_MANTISSA
  } a_source_t;

  typedef enum logic [2:0] {
    B_PHASOR,
    B_PILOT,
    B_POWER14,
    B_RIGHT,
    B_FACTOR,
    B_VECTOR
  } b_source_t;

  typedef enum logic [2:0] {
    TO_PIVOT,
    TO_ELIMINATED,
    TO_FACTOR,
    TO_SOLUTION,
    TO_SCALED,
    TO_CANCEL
  } target_t;

  typedef struct packed {
    logic       valid;
    logic       normal_sum;
    logic       right_side;
    logic       first_pilot;
    logic       first;
    logic       last;
    target_t    target;
    logic [4:0] index;
  } tag_t;

  // index of (row, column) in the packed lower triangle
  function automatic logic [4:0] pair(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] base;
    unique case (row)
      3'd0: base = 5'd0;
      3'd1: base = 5'd0;
      3'd2: base = 5'd1;
      3'd3: base = 5'd3;
      3'd4: base = 5'd6;
      3'd5: base = 5'd10;
      3'd6: base = 5'd15;
      3'd7: base = 5'd21;
    endcase
    return base + 5'(column);
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [45:0] value);
    if (value > 46'sd131071) begin
      return 18'sd131071;
    end
    if (value < -46'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [45:0] value);
    if (value > 46'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -46'sd8388607) begin
      return -24'sd8388607;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [45:0] value);
    if (value > 46'sd32767) begin
      return 16'sd32767;
    end
    if (value < -46'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // Bank queue

  // The decoder fills the other bank while we solve, so up to two banks can wait.
  logic [1:0] queue_valid;
  logic [1:0] queue_bank;
  logic       response_pending;
  logic       solve_start;
  logic       solve_bank;
  phase_t     phase;

  assign solve_start = (phase == IDLE) && queue_valid[0] && !response_busy && !table_write_busy && !response_pending;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_valid <= '0;
    end else if (solve_start) begin
      queue_valid[0] <= queue_valid[1] || bank_ready;
      queue_valid[1] <= queue_valid[1] && bank_ready;
      queue_bank[0] <= queue_valid[1] ? queue_bank[1] : bank_index;
      queue_bank[1] <= bank_index;
    end else if (bank_ready) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
      if (queue_valid[0]) begin
        queue_bank[1] <= bank_index;
      end else begin
        queue_bank[0] <= bank_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && bank_ready) begin
      assert (!queue_valid[1]);
    end
  end

  // Datapath clock

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (solve_busy || publish || reset_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Snapshot

  logic [7:0]  snap_valid;
  logic [7:0]  snap_delay [8];
  logic [15:0] mantissa;
  logic [4:0]  shift;
  logic [3:0]  setup_count;

  always_ff @(posedge datapath_clk) begin
    if (phase == SETUP && setup_count == 4'd0) begin
      snap_valid <= slot_valid;
      for (int i = 0; i < SLOTS; i++) begin
        snap_delay[i] <= slot_delay[8*i +: 8];
      end
      mantissa <= gain_mantissa;
      shift <= gain_shift;
    end
  end

  // Phasor steps

  // We step each slot's carrier index 29 * d mod 3780 once per pilot, kept as a
  // quadrant and a remainder below 945. The step itself takes three setup cycles.
  logic [7:0]  step_delay;
  logic [12:0] step_product;
  logic [2:0]  step_slot;
  logic [2:0]  step_quotient;
  logic [9:0]  step_remainder;
  logic [1:0]  step_quadrant [8];
  logic [9:0]  step_offset [8];
  logic [1:0]  phase_quadrant [8];
  logic [9:0]  phase_offset [8];

  always_comb begin
    step_quotient = '0;
    for (int k = 1; k < 8; k++) begin
      if (step_product >= 13'(k * QUARTER)) begin
        step_quotient = 3'(k);
      end
    end
    step_remainder = 10'(step_product - 13'(step_quotient) * 13'(QUARTER));
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == SETUP) begin
      step_delay <= snap_delay[setup_count[2:0] - 3'd1];
      step_product <= 13'(step_delay) * 13'(PILOT_SPACING);
      step_slot <= setup_count[2:0] - 3'd2;
      if (setup_count >= 4'd3) begin
        step_quadrant[step_slot] <= step_quotient[1:0];
        step_offset[step_slot] <= step_remainder;
      end
    end
  end

  // Pilot windows

  // Window w multiplies pilot w - 1 and fetches pilot w. The fetch runs in the last
  // eight products, after each slot's phasor has had its last use in the window.
  logic [7:0] window;
  logic [5:0] product_index;
  logic [2:0] pair_row;
  logic [3:0] pair_column;
  logic       window_issue;
  logic       window_fetch;
  logic       fetch_phasor;
  logic       fetch_pilot;
  logic [2:0] fetch_slot;

  assign window_issue = (phase == ACCUMULATE) && (window != 8'd0);
  assign window_fetch = (phase == ACCUMULATE) && (window != 8'd128);
  assign fetch_phasor = window_fetch && (product_index >= 6'd27) && (product_index <= 6'd34);
  assign fetch_pilot = window_fetch && (product_index == 6'd34);
  assign fetch_slot = 3'(product_index - 6'd27);

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      window <= 8'd0;
      product_index <= 6'd26;
      pair_row <= 3'd0;
      pair_column <= 4'd1;
    end else if (phase == ACCUMULATE) begin
      if (product_index == 6'd35) begin
        product_index <= 6'd0;
        window <= window + 8'd1;
        pair_row <= 3'd0;
        pair_column <= 4'd1;
      end else begin
        product_index <= product_index + 6'd1;
        if (window_issue && pair_column == 4'd8) begin
          pair_row <= pair_row + 3'd1;
          pair_column <= 4'(pair_row) + 4'd2;
        end else if (window_issue) begin
          pair_column <= pair_column + 4'd1;
        end
      end
    end
  end

  // Phasor and pilot fetch

  logic       phasor_wait;
  logic       phasor_return;
  logic [2:0] phasor_wait_slot;
  logic [2:0] phasor_return_slot;
  logic [1:0] phasor_request_quadrant;
  logic [1:0] phasor_wait_quadrant;
  logic [1:0] phasor_return_quadrant;
  logic [2:0] phasor_request_slot;
  logic       pilot_wait;
  logic       pilot_return;
  logic [2:0] prefetch_slot;
  logic [10:0] offset_sum;
  logic [1:0] quadrant_sum;
  logic       offset_wrap;

  assign prefetch_slot = 3'(product_index - 6'd26);
  assign offset_wrap = offset_sum >= 11'(QUARTER);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      phasor_read_enable <= 1'b0;
      phasor_wait <= 1'b0;
      phasor_return <= 1'b0;
      pilot_read_enable <= 1'b0;
      pilot_wait <= 1'b0;
      pilot_return <= 1'b0;
    end else begin
      phasor_read_enable <= fetch_phasor;
      phasor_wait <= phasor_read_enable;
      phasor_return <= phasor_wait;
      pilot_read_enable <= fetch_pilot;
      pilot_wait <= pilot_read_enable;
      pilot_return <= pilot_wait;
    end
  end

  always_ff @(posedge clk) begin
    phasor_read_address <= phase_offset[fetch_slot];
    phasor_request_quadrant <= phase_quadrant[fetch_slot];
    phasor_request_slot <= fetch_slot;
    phasor_wait_quadrant <= phasor_request_quadrant;
    phasor_wait_slot <= phasor_request_slot;
    phasor_return_quadrant <= phasor_wait_quadrant;
    phasor_return_slot <= phasor_wait_slot;
    pilot_read_address <= {solve_bank, window[6:0]};
  end

  // Carrier index advance

  // The step of slot s is added in the cycle before its fetch and wrapped at the fetch.
  always_ff @(posedge datapath_clk) begin
    offset_sum <= 11'(phase_offset[prefetch_slot]) + 11'(step_offset[prefetch_slot]);
    quadrant_sum <= phase_quadrant[prefetch_slot] + step_quadrant[prefetch_slot];
    if (phase == SETUP) begin
      for (int i = 0; i < SLOTS; i++) begin
        phase_quadrant[i] <= 2'd0;
        phase_offset[i] <= 10'd0;
      end
    end else if (fetch_phasor) begin
      phase_quadrant[fetch_slot] <= quadrant_sum + 2'(offset_wrap);
      phase_offset[fetch_slot] <= 10'(offset_wrap ? offset_sum - 11'(QUARTER) : offset_sum);
    end
  end

  // Phasors of the current pilot

  logic signed [12:0] phasor_re [8];
  logic signed [12:0] phasor_im [8];
  logic signed [15:0] pilot_re;
  logic signed [15:0] pilot_im;
  logic signed [12:0] table_cos;
  logic signed [12:0] table_sin;

  assign table_cos = 13'(signed'(phasor_read_data[23:12]));
  assign table_sin = 13'(signed'(phasor_read_data[11:0]));

  always_ff @(posedge datapath_clk) begin
    if (phasor_return) begin
      unique case (phasor_return_quadrant)
        2'd0: begin
          phasor_re[phasor_return_slot] <= table_cos;
          phasor_im[phasor_return_slot] <= -table_sin;
        end
        2'd1: begin
          phasor_re[phasor_return_slot] <= -table_sin;
          phasor_im[phasor_return_slot] <= -table_cos;
        end
        2'd2: begin
          phasor_re[phasor_return_slot] <= -table_cos;
          phasor_im[phasor_return_slot] <= table_sin;
        end
        2'd3: begin
          phasor_re[phasor_return_slot] <= table_sin;
          phasor_im[phasor_return_slot] <= table_cos;
        end
      endcase
    end
    if (pilot_return) begin
      pilot_re <= pilot_read_data[31:16];
      pilot_im <= pilot_read_data[15:0];
    end
  end

  // Solve sequencer state

  logic [7:0] active;
  logic [2:0] row;
  logic [2:0] column;
  logic       op_open;
  logic [7:0] term_mask;
  logic [27:0] pending_eliminated;
  logic [27:0] pending_factor;
  logic [7:0]  pending_vector;
  logic [7:0]  pending_reciprocal;
  logic        pipeline_empty;

  // Operand decode

  a_source_t  a_source;
  b_source_t  b_source;
  logic       a_conjugate;
  logic [4:0] a_pair;
  logic [4:0] b_pair;
  logic [2:0] a_slot;
  logic [2:0] b_slot;
  logic       op_needed;
  logic       op_wanted;
  logic       op_takes_terms;
  logic [7:0] term_range;
  logic [7:0] term_pick;
  logic [2:0] term_slot;
  logic       term_last;
  logic       op_skip;
  logic       op_done;
  target_t    target;
  logic [4:0] target_index;

  always_comb begin
    term_pick = '0;
    term_slot = '0;
    for (int k = 0; k < 8; k++) begin
      if (term_mask[k] && (phase == BACK || term_pick == 8'd0)) begin
        term_pick = 8'(1 << k);
        term_slot = 3'(k);
      end
    end
  end

  always_comb begin
    a_source = A_POWER14;
    b_source = B_POWER14;
    a_conjugate = 1'b0;
    a_pair = pair(column, term_slot);
    b_pair = pair(row, column);
    a_slot = row;
    b_slot = row;
    op_needed = 1'b0;
    op_takes_terms = 1'b0;
    term_range = '0;
    target = TO_SOLUTION;
    target_index = 5'(row);
    unique case (phase)
      IDLE, SETUP, DRAIN, PIVOT_WAIT, FINISH: begin
      end
      ACCUMULATE: begin
        a_source = A_PHASOR;
        a_slot = pair_row;
        if (pair_column == 4'd8) begin
          b_source = B_PILOT;
        end
        else begin
          b_source = B_PHASOR;
        end
        b_slot = pair_column[2:0];
        a_conjugate = 1'b1;
        op_needed = window_issue;
      end
      DIAGONAL: begin
        op_needed = active[column];
        op_takes_terms = 1'b1;
        term_range = active & 8'((1 << column) - 1);
        target = TO_PIVOT;
        target_index = 5'(column);
        if (op_open) begin
          a_source = A_FACTOR;
          b_source = B_FACTOR;
          a_conjugate = 1'b1;
          b_pair = pair(column, term_slot);
        end else begin
          a_source = A_POWER16;
        end
      end
      ELIMINATE: begin
        op_needed = active[row] && active[column];
        op_takes_terms = 1'b1;
        term_range = active & 8'((1 << column) - 1);
        target = TO_ELIMINATED;
        target_index = pair(row, column);
        a_conjugate = 1'b1;
        if (op_open) begin
          a_source = A_FACTOR;
          b_source = B_FACTOR;
          b_pair = pair(row, term_slot);
        end else begin
          a_source = A_SUM;
        end
      end
      LOWER: begin
        op_needed = active[row] && active[column];
        a_source = A_RECIPROCAL;
        a_slot = column;
        b_source = B_FACTOR;
        target = TO_FACTOR;
        target_index = pair(row, column);
      end
      FORWARD: begin
        op_needed = active[row];
        op_takes_terms = 1'b1;
        term_range = active & 8'((1 << row) - 1);
        if (op_open) begin
          a_source = A_FACTOR;
          a_pair = pair(row, term_slot);
          b_source = B_VECTOR;
          b_slot = term_slot;
        end else begin
          b_source = B_RIGHT;
        end
      end
      SCALE: begin
        op_needed = active[row];
        a_source = A_RECIPROCAL;
        b_source = B_VECTOR;
        target = TO_SCALED;
      end
      BACK: begin
        op_needed = active[row];
        op_takes_terms = 1'b1;
        term_range = active & ~8'((2 << row) - 1);
        b_source = B_VECTOR;
        if (op_open) begin
          a_source = A_FACTOR;
          a_conjugate = 1'b1;
          a_pair = pair(term_slot, row);
          b_slot = term_slot;
        end
      end
      CANCEL: begin
        op_needed = active[row];
        a_source = A_MANTISSA;
        b_source = B_VECTOR;
        target = TO_CANCEL;
      end
    endcase
  end

  // Term selection

  // A selected term waits in the candidate register, and the select stage holds
  // while the scoreboard stalls it. The scoreboard lookups and claims are decoded
  // here, so the issue cycle only ands them with the pending bits.
  typedef struct packed {
    logic        rotate_sums;
    logic        rotate_right;
    a_source_t   a_source;
    b_source_t   b_source;
    logic        a_conjugate;
    logic [4:0]  a_pair;
    logic [4:0]  b_pair;
    logic [2:0]  a_slot;
    logic [2:0]  b_slot;
    logic [27:0] need_factor;
    logic [27:0] need_eliminated;
    logic [7:0]  need_vector;
    logic [27:0] claim_eliminated;
    logic [27:0] claim_factor;
    logic [7:0]  claim_vector;
    logic [7:0]  claim_reciprocal;
    tag_t        tag;
  } candidate_t;

  candidate_t selected;
  candidate_t candidate;
  logic       candidate_valid;
  logic       stall;
  logic       issue;
  logic       advance;
  logic       emit;
  logic       op_starts;
  logic       sums_turning;
  logic       right_turning;

  // An op once opened runs to its last term even if a pivot test drops its column.
  assign op_wanted = op_open || op_needed;
  assign advance = !candidate_valid || !stall;
  assign emit = advance && op_wanted;
  assign op_skip = advance && !op_wanted && phase >= DIAGONAL && phase != PIVOT_WAIT && phase != FINISH;
  assign term_last = op_open ? (term_mask & ~term_pick) == 8'd0 : !op_takes_terms || term_range == 8'd0;
  assign op_done = op_skip || (emit && term_last);
  assign op_starts = op_wanted && !op_open && phase != ACCUMULATE;

  // Ops in ELIMINATE and FORWARD turn their ring once each, skipped ones included.
  always_comb begin
    selected.rotate_sums = phase == ELIMINATE && !op_open;
    selected.rotate_right = phase == FORWARD && !op_open;
    selected.a_source = a_source;
    selected.b_source = b_source;
    selected.a_conjugate = a_conjugate;
    selected.a_pair = a_pair;
    selected.b_pair = b_pair;
    selected.a_slot = a_slot;
    selected.b_slot = b_slot;
    selected.need_factor = (a_source == A_FACTOR) ? 28'd1 << a_pair : '0;
    selected.need_eliminated = (b_source == B_FACTOR) ? 28'd1 << b_pair : '0;
    selected.need_vector = (b_source == B_VECTOR) ? 8'd1 << b_slot : '0;
    selected.claim_eliminated = (op_starts && target == TO_ELIMINATED) ? 28'd1 << target_index : '0;
    selected.claim_factor = (op_starts && target == TO_FACTOR) ? 28'd1 << target_index : '0;
    selected.claim_vector = (op_starts && (target == TO_SOLUTION || target == TO_SCALED)) ? 8'd1 << target_index[2:0] : '0;
    selected.claim_reciprocal = (op_starts && target == TO_PIVOT) ? 8'd1 << target_index[2:0] : '0;
    selected.tag.valid = op_wanted;
    selected.tag.normal_sum = phase == ACCUMULATE;
    selected.tag.right_side = pair_column == 4'd8;
    selected.tag.first_pilot = window == 8'd1;
    selected.tag.first = !op_open;
    selected.tag.last = term_last;
    selected.tag.target = target;
    selected.tag.index = target_index;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      candidate_valid <= 1'b0;
    end else if (advance) begin
      candidate_valid <= emit || (op_skip && (selected.rotate_sums || selected.rotate_right));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate <= selected;
    end
  end

  // Issue

  // A ring turns in the cycle after the issue that read its head, so the next
  // term that reads the same ring waits that one cycle.
  assign stall = (candidate.need_factor & pending_factor) != '0
              || (candidate.need_eliminated & pending_eliminated) != '0
              || (candidate.need_vector & pending_vector) != '0
              || (candidate.rotate_sums && sums_turning)
              || (candidate.rotate_right && right_turning);
  assign issue = candidate_valid && !stall;

  // Tags

  tag_t issue_tag;
  tag_t operand_tag;
  tag_t stage1_tag;
  tag_t stage2_tag;
  tag_t stage3_tag;
  logic       landed_valid;
  logic       landed_normal_sum;
  logic       landed_first;
  logic       landed_last;
  target_t    landed_target;
  logic [4:0] landed_index;
  logic       flush_valid;
  target_t    flush_target;
  logic [4:0] flush_index;
  logic       finish_valid;
  target_t    finish_target;
  logic [4:0] finish_index;

  always_comb begin
    issue_tag = candidate.tag;
    issue_tag.valid = issue && candidate.tag.valid;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      operand_tag.valid <= 1'b0;
      stage1_tag.valid <= 1'b0;
      stage2_tag.valid <= 1'b0;
      stage3_tag.valid <= 1'b0;
      landed_valid <= 1'b0;
      flush_valid <= 1'b0;
      finish_valid <= 1'b0;
      sums_turning <= 1'b0;
      right_turning <= 1'b0;
    end else begin
      operand_tag <= issue_tag;
      stage1_tag <= operand_tag;
      stage2_tag <= stage1_tag;
      stage3_tag <= stage2_tag;
      landed_valid <= stage3_tag.valid;
      flush_valid <= landed_valid && !landed_normal_sum && landed_last;
      finish_valid <= flush_valid;
      sums_turning <= issue && candidate.rotate_sums;
      right_turning <= issue && candidate.rotate_right;
    end
  end

  always_ff @(posedge clk) begin
    landed_normal_sum <= stage3_tag.normal_sum;
    landed_first <= stage3_tag.first;
    landed_last <= stage3_tag.last;
    landed_target <= stage3_tag.target;
    landed_index <= stage3_tag.index;
    flush_target <= landed_target;
    flush_index <= landed_index;
    finish_target <= flush_target;
    finish_index <= flush_index;
  end

  assign pipeline_empty = !candidate_valid && !operand_tag.valid && !stage1_tag.valid && !stage2_tag.valid && !stage3_tag.valid && !landed_valid && !flush_valid && !finish_valid;

  // Operand registers

  logic signed [17:0] eliminated_re [28];
  logic signed [17:0] eliminated_im [28];
  logic signed [17:0] factor_re [28];
  logic signed [17:0] factor_im [28];
  logic        [16:0] reciprocal [8];
  logic signed [23:0] vector_re [8];
  logic signed [23:0] vector_im [8];
  logic signed [31:0] ring_sum_re [28];
  logic signed [31:0] ring_sum_im [28];
  logic signed [36:0] ring_right_re [8];
  logic signed [36:0] ring_right_im [8];
  logic signed [17:0] normal_re;
  logic signed [17:0] normal_im;
  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [23:0] operand_b_re;
  logic signed [23:0] operand_b_im;
  logic               operand_conjugate;

  assign normal_re = saturate18(46'(ring_sum_re[0] >>> 13));
  assign normal_im = saturate18(46'(ring_sum_im[0] >>> 13));

  always_ff @(posedge datapath_clk) begin
    operand_conjugate <= candidate.a_conjugate;
    unique case (candidate.a_source)
      A_PHASOR: begin
        operand_a_re <= 18'(phasor_re[candidate.a_slot]);
        operand_a_im <= 18'(phasor_im[candidate.a_slot]);
      end
      A_POWER16: begin
        operand_a_re <= 18'sd65536;
        operand_a_im <= '0;
      end
      A_POWER14: begin
        operand_a_re <= 18'sd16384;
        operand_a_im <= '0;
      end
      A_SUM: begin
        operand_a_re <= normal_re;
        operand_a_im <= normal_im;
      end
      A_FACTOR: begin
        operand_a_re <= factor_re[candidate.a_pair];
        operand_a_im <= factor_im[candidate.a_pair];
      end
      A_RECIPROCAL: begin
        operand_a_re <= {1'b0, reciprocal[candidate.a_slot]};
        operand_a_im <= '0;
      end
      A_MANTISSA: begin
        operand_a_re <= {2'b00, mantissa};
        operand_a_im <= '0;
      end
    endcase
    unique case (candidate.b_source)
      B_PHASOR: begin
        operand_b_re <= 24'(phasor_re[candidate.b_slot]);
        operand_b_im <= 24'(phasor_im[candidate.b_slot]);
      end
      B_PILOT: begin
        operand_b_re <= 24'(pilot_re);
        operand_b_im <= 24'(pilot_im);
      end
      B_POWER14: begin
        operand_b_re <= 24'sd16384;
        operand_b_im <= '0;
      end
      // The right-hand sums stay below 2^35 in magnitude, so after the shift by 14
      // they always fit and need no saturation.
      B_RIGHT: begin
        operand_b_re <= 24'(ring_right_re[0] >>> 14);
        operand_b_im <= 24'(ring_right_im[0] >>> 14);
      end
      B_FACTOR: begin
        operand_b_re <= 24'(eliminated_re[candidate.b_pair]);
        operand_b_im <= 24'(eliminated_im[candidate.b_pair]);
      end
      B_VECTOR: begin
        operand_b_re <= vector_re[candidate.b_slot];
        operand_b_im <= vector_im[candidate.b_slot];
      end
    endcase
  end

  // Multiplier

  logic signed [42:0] product_re;
  logic signed [42:0] product_im;

  complex_multiplier u_multiplier (
    .clk        (datapath_clk),
    .conjugate  (operand_conjugate),
    .a_re       (operand_a_re),
    .a_im       (operand_a_im),
    .b_re       (operand_b_re),
    .b_im       (operand_b_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // Normal equation rings

  // Every product of a window lands in the accumulator at the head of its ring,
  // and the ring turns once per product, so each sum comes round again 36 cycles on.
  // An entry adds in two halves and keeps the low half's carry beside it until its
  // next turn. After the last product, DRAIN turns both rings once more with a zero
  // product to fold every kept carry in, because the solve reads the totals.
  // The step and add controls are registered a cycle ahead from the tags and the
  // issue, so the enables of the rings start at flip-flops.
  logic        sum_step;
  logic        right_step;
  logic        ring_first;
  logic        ring_add;
  logic        fold;
  logic        fold_request;
  logic [4:0]  fold_count;
  logic        landing;
  logic [31:0] sum_addend_re;
  logic [31:0] sum_addend_im;
  logic [36:0] right_addend_re;
  logic [36:0] right_addend_im;
  logic [16:0] sum_low_re;
  logic [16:0] sum_low_im;
  logic [19:0] right_low_re;
  logic [19:0] right_low_im;
  logic        ring_sum_carry_re [28];
  logic        ring_sum_carry_im [28];
  logic        ring_right_carry_re [8];
  logic        ring_right_carry_im [8];
  logic signed [31:0] sum_in_re;
  logic signed [31:0] sum_in_im;
  logic signed [36:0] right_in_re;
  logic signed [36:0] right_in_im;
  logic        sum_carry_in_re;
  logic        sum_carry_in_im;
  logic        right_carry_in_re;
  logic        right_carry_in_im;

  assign fold_request = phase == DRAIN && pipeline_empty && fold_count != 5'd28;
  assign landing = stage3_tag.valid && stage3_tag.normal_sum;

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      fold_count <= '0;
    end else if (fold_request) begin
      fold_count <= fold_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sum_step <= 1'b0;
      right_step <= 1'b0;
      ring_first <= 1'b0;
      ring_add <= 1'b0;
      fold <= 1'b0;
    end else begin
      sum_step <= (landing && !stage3_tag.right_side) || (issue && candidate.rotate_sums) || fold_request;
      right_step <= (landing && stage3_tag.right_side) || (issue && candidate.rotate_right) || (fold_request && fold_count < 5'd8);
      ring_first <= landing && stage3_tag.first_pilot;
      ring_add <= landing || fold_request;
      fold <= fold_request;
    end
  end

  assign sum_addend_re = fold ? 32'd0 : product_re[31:0];
  assign sum_addend_im = fold ? 32'd0 : product_im[31:0];
  assign right_addend_re = fold ? 37'd0 : product_re[36:0];
  assign right_addend_im = fold ? 37'd0 : product_im[36:0];
  assign sum_low_re = 17'(ring_sum_re[0][15:0]) + 17'(sum_addend_re[15:0]);
  assign sum_low_im = 17'(ring_sum_im[0][15:0]) + 17'(sum_addend_im[15:0]);
  assign right_low_re = 20'(ring_right_re[0][18:0]) + 20'(right_addend_re[18:0]);
  assign right_low_im = 20'(ring_right_im[0][18:0]) + 20'(right_addend_im[18:0]);

  always_comb begin
    sum_in_re = ring_sum_re[0];
    sum_in_im = ring_sum_im[0];
    right_in_re = ring_right_re[0];
    right_in_im = ring_right_im[0];
    sum_carry_in_re = ring_sum_carry_re[0];
    sum_carry_in_im = ring_sum_carry_im[0];
    right_carry_in_re = ring_right_carry_re[0];
    right_carry_in_im = ring_right_carry_im[0];
    if (ring_first) begin
      sum_in_re = product_re[31:0];
      sum_in_im = product_im[31:0];
      right_in_re = product_re[36:0];
      right_in_im = product_im[36:0];
      sum_carry_in_re = 1'b0;
      sum_carry_in_im = 1'b0;
      right_carry_in_re = 1'b0;
      right_carry_in_im = 1'b0;
    end else if (ring_add) begin
      sum_in_re = {ring_sum_re[0][31:16] + sum_addend_re[31:16] + 16'(ring_sum_carry_re[0]), sum_low_re[15:0]};
      sum_in_im = {ring_sum_im[0][31:16] + sum_addend_im[31:16] + 16'(ring_sum_carry_im[0]), sum_low_im[15:0]};
      right_in_re = {ring_right_re[0][36:19] + right_addend_re[36:19] + 18'(ring_right_carry_re[0]), right_low_re[18:0]};
      right_in_im = {ring_right_im[0][36:19] + right_addend_im[36:19] + 18'(ring_right_carry_im[0]), right_low_im[18:0]};
      sum_carry_in_re = sum_low_re[16];
      sum_carry_in_im = sum_low_im[16];
      right_carry_in_re = right_low_re[19];
      right_carry_in_im = right_low_im[19];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (sum_step) begin
      for (int k = 0; k < 27; k++) begin
        ring_sum_re[k] <= ring_sum_re[k + 1];
        ring_sum_im[k] <= ring_sum_im[k + 1];
        ring_sum_carry_re[k] <= ring_sum_carry_re[k + 1];
        ring_sum_carry_im[k] <= ring_sum_carry_im[k + 1];
      end
      ring_sum_re[27] <= sum_in_re;
      ring_sum_im[27] <= sum_in_im;
      ring_sum_carry_re[27] <= sum_carry_in_re;
      ring_sum_carry_im[27] <= sum_carry_in_im;
    end
    if (right_step) begin
      for (int k = 0; k < 7; k++) begin
        ring_right_re[k] <= ring_right_re[k + 1];
        ring_right_im[k] <= ring_right_im[k + 1];
        ring_right_carry_re[k] <= ring_right_carry_re[k + 1];
        ring_right_carry_im[k] <= ring_right_carry_im[k + 1];
      end
      ring_right_re[7] <= right_in_re;
      ring_right_im[7] <= right_in_im;
      ring_right_carry_re[7] <= right_carry_in_re;
      ring_right_carry_im[7] <= right_carry_in_im;
    end
  end

  // Solve accumulator

  // We hold the complement of init - sum: the first term goes in inverted and every
  // later term is a plain add, so the loop has no subtract and the result step
  // inverts once more. The loop adds in two 23-bit halves, and the low half's carry
  // reaches the high half one cycle later, so the flush cycle after the last term
  // folds the last carry in before the total is shifted.
  logic [45:0]        product_wide_re;
  logic [45:0]        product_wide_im;
  logic [23:0]        low_sum_re;
  logic [23:0]        low_sum_im;
  logic [22:0]        accumulator_low_re;
  logic [22:0]        accumulator_low_im;
  logic [22:0]        accumulator_high_re;
  logic [22:0]        accumulator_high_im;
  logic               accumulator_carry_re;
  logic               accumulator_carry_im;
  logic signed [45:0] total_re;
  logic signed [45:0] total_im;

  assign product_wide_re = 46'(product_re);
  assign product_wide_im = 46'(product_im);
  assign low_sum_re = 24'(accumulator_low_re) + 24'(product_wide_re[22:0]);
  assign low_sum_im = 24'(accumulator_low_im) + 24'(product_wide_im[22:0]);

  always_ff @(posedge datapath_clk) begin
    if (landed_valid && !landed_normal_sum) begin
      if (landed_first) begin
        accumulator_low_re <= ~product_wide_re[22:0];
        accumulator_low_im <= ~product_wide_im[22:0];
        accumulator_high_re <= ~product_wide_re[45:23];
        accumulator_high_im <= ~product_wide_im[45:23];
        accumulator_carry_re <= 1'b0;
        accumulator_carry_im <= 1'b0;
      end else begin
        accumulator_low_re <= low_sum_re[22:0];
        accumulator_low_im <= low_sum_im[22:0];
        accumulator_high_re <= accumulator_high_re + product_wide_re[45:23] + 23'(accumulator_carry_re);
        accumulator_high_im <= accumulator_high_im + product_wide_im[45:23] + 23'(accumulator_carry_im);
        accumulator_carry_re <= low_sum_re[23];
        accumulator_carry_im <= low_sum_im[23];
      end
    end
  end

  assign total_re = {accumulator_high_re + 23'(accumulator_carry_re), accumulator_low_re};
  assign total_im = {accumulator_high_im + 23'(accumulator_carry_im), accumulator_low_im};

  // Result shift

  logic [4:0]         result_shift;
  logic signed [45:0] result_re;
  logic signed [45:0] result_im;

  always_comb begin
    result_shift = 5'd14;
    if (flush_target == TO_SCALED) begin
      result_shift = 5'd12;
    end
    if (flush_target == TO_CANCEL) begin
      result_shift = shift;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (flush_valid) begin
      result_re <= ~(total_re >>> result_shift);
      result_im <= ~(total_im >>> result_shift);
    end
  end

  // Result write

  logic               pivot_small;
  logic               divider_start;
  logic               divider_done;
  logic [16:0]        divider_quotient;
  logic [2:0]         divider_column;

  assign pivot_small = result_re < 46'sd4096;
  assign divider_start = finish_valid && finish_target == TO_PIVOT && !pivot_small;

  reciprocal_divider u_divider (
    .clk      (clk),
    .reset    (reset_q),
    .start    (divider_start),
    .divisor  (result_re[17:0]),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  always_ff @(posedge datapath_clk) begin
    if (finish_valid) begin
      unique case (finish_target)
        TO_PIVOT: begin
        end
        TO_ELIMINATED: begin
          eliminated_re[finish_index] <= saturate18(result_re);
          eliminated_im[finish_index] <= saturate18(result_im);
        end
        TO_FACTOR: begin
          factor_re[finish_index] <= saturate18(result_re);
          factor_im[finish_index] <= saturate18(result_im);
        end
        TO_SOLUTION, TO_SCALED: begin
          vector_re[finish_index[2:0]] <= saturate24(result_re);
          vector_im[finish_index[2:0]] <= saturate24(result_im);
        end
        // the canceller gains wait in E entries 0 to 7, which the factor no longer needs
        TO_CANCEL: begin
          eliminated_re[finish_index] <= 18'(saturate16(result_re));
          eliminated_im[finish_index] <= 18'(saturate16(result_im));
        end
      endcase
    end
    if (divider_start) begin
      divider_column <= finish_index[2:0];
    end
    if (divider_done) begin
      reciprocal[divider_column] <= divider_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && divider_start) begin
      assert (result_re <= 46'sd65536);
    end
  end

  // Scoreboard

  // Reciprocals need no lookup, because PIVOT_WAIT holds a column until its divide ends.
  logic [27:0] eliminated_done;
  logic [27:0] factor_done;
  logic [7:0]  vector_done;
  logic [7:0]  reciprocal_done;

  always_comb begin
    for (int k = 0; k < 28; k++) begin
      eliminated_done[k] = finish_valid && finish_target == TO_ELIMINATED && finish_index == 5'(k);
      factor_done[k] = finish_valid && finish_target == TO_FACTOR && finish_index == 5'(k);
    end
    for (int k = 0; k < 8; k++) begin
      vector_done[k] = finish_valid && (finish_target == TO_SOLUTION || finish_target == TO_SCALED) && finish_index == 5'(k);
      reciprocal_done[k] = (finish_valid && finish_target == TO_PIVOT && pivot_small && finish_index == 5'(k))
                        || (divider_done && divider_column == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_eliminated <= '0;
      pending_factor <= '0;
      pending_vector <= '0;
      pending_reciprocal <= '0;
    end else begin
      pending_eliminated <= (pending_eliminated & ~eliminated_done) | (issue ? candidate.claim_eliminated : '0);
      pending_factor <= (pending_factor & ~factor_done) | (issue ? candidate.claim_factor : '0);
      pending_vector <= (pending_vector & ~vector_done) | (issue ? candidate.claim_vector : '0);
      pending_reciprocal <= (pending_reciprocal & ~reciprocal_done) | (issue ? candidate.claim_reciprocal : '0);
    end
  end

  // Sequencer

  logic [3:0] excluded_count;
  logic       commit;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      phase <= IDLE;
      solve_busy <= 1'b0;
      op_open <= 1'b0;
      commit <= 1'b0;
    end else begin
      commit <= phase == FINISH && pipeline_empty && !commit;
      unique case (phase)
        IDLE: begin
          if (solve_start) begin
            phase <= SETUP;
            solve_busy <= 1'b1;
            solve_bank <= queue_bank[0];
            setup_count <= '0;
          end
        end
        SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (setup_count == 4'd10) begin
            phase <= ACCUMULATE;
            active <= snap_valid;
            excluded_count <= '0;
          end
        end
        ACCUMULATE: begin
          if (product_index == 6'd35 && window == 8'd128) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (fold && fold_count == 5'd28) begin
            phase <= DIAGONAL;
            column <= 3'd0;
          end
        end
        DIAGONAL: begin
          if (op_done && column == 3'd7) begin
            phase <= PIVOT_WAIT;
          end else if (op_done) begin
            phase <= ELIMINATE;
            row <= column + 3'd1;
          end
        end
        ELIMINATE: begin
          if (op_done && row == 3'd7) begin
            phase <= PIVOT_WAIT;
          end else if (op_done) begin
            row <= row + 3'd1;
          end
        end
        // the pivot's claim is made at its issue, so the candidate must be gone first
        PIVOT_WAIT: begin
          if (!candidate_valid && !pending_reciprocal[column] && column == 3'd7) begin
            phase <= FORWARD;
            row <= 3'd0;
          end else if (!candidate_valid && !pending_reciprocal[column]) begin
            phase <= LOWER;
            row <= column + 3'd1;
          end
        end
        LOWER: begin
          if (op_done && row == 3'd7) begin
            phase <= DIAGONAL;
            column <= column + 3'd1;
          end else if (op_done) begin
            row <= row + 3'd1;
          end
        end
        FORWARD: begin
          if (op_done && row == 3'd7) begin
            phase <= SCALE;
            row <= 3'd0;
          end else if (op_done) begin
            row <= row + 3'd1;
          end
        end
        SCALE: begin
          if (op_done && row == 3'd7) begin
            phase <= BACK;
          end else if (op_done) begin
            row <= row + 3'd1;
          end
        end
        BACK: begin
          if (op_done && row == 3'd0) begin
            phase <= CANCEL;
            row <= 3'd7;
          end else if (op_done) begin
            row <= row - 3'd1;
          end
        end
        CANCEL: begin
          if (op_done && row == 3'd0) begin
            phase <= FINISH;
          end else if (op_done) begin
            row <= row - 3'd1;
          end
        end
        FINISH: begin
          if (commit) begin
            phase <= IDLE;
            solve_busy <= 1'b0;
          end
        end
      endcase

      // term walk
      if (op_done) begin
        op_open <= 1'b0;
      end else if (emit && !op_open) begin
        op_open <= 1'b1;
        term_mask <= term_range;
      end else if (emit) begin
        term_mask <= term_mask & ~term_pick;
      end

      // pivot test
      if (finish_valid && finish_target == TO_PIVOT && pivot_small) begin
        active[finish_index[2:0]] <= 1'b0;
        excluded_count <= excluded_count + 4'd1;
      end
    end
  end

  // Handover

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_pending <= 1'b0;
      response_start <= 1'b0;
      solve_done <= 1'b0;
      bank_release <= 1'b0;
      solve_excluded <= '0;
    end else begin
      response_start <= commit;
      solve_done <= commit;
      bank_release <= commit;
      if (commit) begin
        solve_excluded <= excluded_count;
        response_pending <= 1'b1;
      end else if (response_busy) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Gain table

  // A publication zeroes new slots first, and a solve ending in the same cycle then
  // writes over the slots whose path still matches its snapshot. A slot excluded for
  // its pivot keeps the entry it had.
  always_ff @(posedge datapath_clk) begin
    if (reset_q) begin
      cancel_gain <= '0;
      response_delay <= '0;
      response_gain <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (commit && active[i] && slot_valid[i] && slot_delay[8*i +: 8] == snap_delay[i]) begin
          cancel_gain[32*i +: 32] <= {eliminated_im[i][15:0], eliminated_re[i][15:0]};
        end else if (publish && slot_new[i]) begin
          cancel_gain[32*i +: 32] <= 32'd0;
        end
        if (commit) begin
          response_delay[8*i +: 8] <= snap_delay[i];
          response_gain[48*i +: 48] <= active[i] ? {vector_im[i], vector_re[i]} : 48'd0;
        end
      end
    end
  end

endmodule
