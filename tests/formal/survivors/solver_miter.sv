// Miter of the gain solver (u_rtl) against one mutant of it (u_mutant). Both see the same
// arbitrary inputs in every cycle.
module solver_miter (
  input  logic         reset_in,
  input  logic         scan_en,
  input  logic         bank_ready,
  input  logic         bank_index,
  input  logic [31:0]  pilot_read_data,
  input  logic [23:0]  phasor_read_data,
  input  logic         publish,
  input  logic [7:0]   slot_valid,
  input  logic [63:0]  slot_delay,
  input  logic [7:0]   slot_new,
  input  logic [15:0]  gain_mantissa,
  input  logic [4:0]   gain_shift,
  input  logic         response_busy,
  input  logic         table_write_busy
);

  // encodings of the solver's own enums
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SETUP = 4'd1;
  localparam logic [3:0] ACCUMULATE = 4'd2;
  localparam logic [3:0] DRAIN = 4'd3;
  localparam logic [3:0] DIAGONAL = 4'd4;
  localparam logic [3:0] ELIMINATE = 4'd5;
  localparam logic [3:0] PIVOT_WAIT = 4'd6;
  localparam logic [3:0] LOWER = 4'd7;
  localparam logic [3:0] FORWARD = 4'd8;
  localparam logic [3:0] SCALE = 4'd9;
  localparam logic [3:0] BACK = 4'd10;
  localparam logic [3:0] CANCEL = 4'd11;
  localparam logic [3:0] FINISH = 4'd12;
  localparam logic [2:0] A_FACTOR = 3'd4;
  localparam logic [2:0] A_RECIPROCAL = 3'd5;
  localparam logic [2:0] A_MANTISSA = 3'd6;
  localparam logic [2:0] B_FACTOR = 3'd4;
  localparam logic [2:0] B_VECTOR = 3'd5;
  localparam logic [2:0] TO_PIVOT = 3'd0;
  localparam logic [2:0] TO_CANCEL = 3'd5;

  logic clk;
  logic first;

  formal_clock u_formal_clock (
    .clk  (clk),
    .first(first)
  );

  // outputs of each copy
  logic          bank_release_rtl, bank_release_mutant;
  logic          pilot_read_enable_rtl, pilot_read_enable_mutant;
  logic [7:0]    pilot_read_address_rtl, pilot_read_address_mutant;
  logic          phasor_read_enable_rtl, phasor_read_enable_mutant;
  logic [9:0]    phasor_read_address_rtl, phasor_read_address_mutant;
  logic          solve_busy_rtl, solve_busy_mutant;
  logic          solve_done_rtl, solve_done_mutant;
  logic [3:0]    solve_excluded_rtl, solve_excluded_mutant;
  logic [255:0]  cancel_gain_rtl, cancel_gain_mutant;
  logic          response_start_rtl, response_start_mutant;
  logic [63:0]   response_delay_rtl, response_delay_mutant;
  logic [383:0]  response_gain_rtl, response_gain_mutant;

  gain_solver u_rtl (
    .clk, .reset_in, .scan_en, .bank_ready, .bank_index, .pilot_read_data, .phasor_read_data,
    .publish, .slot_valid, .slot_delay, .slot_new, .gain_mantissa, .gain_shift, .response_busy,
    .table_write_busy,
    .bank_release(bank_release_rtl), .pilot_read_enable(pilot_read_enable_rtl),
    .pilot_read_address(pilot_read_address_rtl), .phasor_read_enable(phasor_read_enable_rtl),
    .phasor_read_address(phasor_read_address_rtl), .solve_busy(solve_busy_rtl),
    .solve_done(solve_done_rtl), .solve_excluded(solve_excluded_rtl), .cancel_gain(cancel_gain_rtl),
    .response_start(response_start_rtl), .response_delay(response_delay_rtl),
    .response_gain(response_gain_rtl)
  );

  gain_solver_mutant u_mutant (
    .clk, .reset_in, .scan_en, .bank_ready, .bank_index, .pilot_read_data, .phasor_read_data,
    .publish, .slot_valid, .slot_delay, .slot_new, .gain_mantissa, .gain_shift, .response_busy,
    .table_write_busy,
    .bank_release(bank_release_mutant), .pilot_read_enable(pilot_read_enable_mutant),
    .pilot_read_address(pilot_read_address_mutant), .phasor_read_enable(phasor_read_enable_mutant),
    .phasor_read_address(phasor_read_address_mutant), .solve_busy(solve_busy_mutant),
    .solve_done(solve_done_mutant), .solve_excluded(solve_excluded_mutant),
    .cancel_gain(cancel_gain_mutant), .response_start(response_start_mutant),
    .response_delay(response_delay_mutant), .response_gain(response_gain_mutant)
  );

  logic same_outputs;

  assign same_outputs = bank_release_rtl == bank_release_mutant &&
    pilot_read_enable_rtl == pilot_read_enable_mutant &&
    pilot_read_address_rtl == pilot_read_address_mutant &&
    phasor_read_enable_rtl == phasor_read_enable_mutant &&
    phasor_read_address_rtl == phasor_read_address_mutant &&
    solve_busy_rtl == solve_busy_mutant && solve_done_rtl == solve_done_mutant &&
    solve_excluded_rtl == solve_excluded_mutant && cancel_gain_rtl == cancel_gain_mutant &&
    response_start_rtl == response_start_mutant && response_delay_rtl == response_delay_mutant &&
    response_gain_rtl == response_gain_mutant;

  logic same_state;
  logic same_pipeline;
  logic same_tables;
`include "solver_state.svh"

  // Registers that the mutant cannot reach
  logic same_extra;
`ifdef COLUMN_MUTANT
`include "column_state.svh"
`else
`include "divider_state.svh"
`endif

  logic [3:0] phase;
  logic [2:0] column;
  logic [2:0] row;
  logic [7:0] active;
  logic [7:0] pending;

  assign phase = u_rtl.phase;
  assign column = u_rtl.column;
  assign row = u_rtl.row;
  assign active = u_rtl.active;
  assign pending = u_rtl.pending_reciprocal;

  // A unique case with no match, or a read past the 28 entries of a factor array, is left
  // free by the tools and would let the two copies part, so every encoding must be legal.
  logic legal;

  assign legal = phase <= FINISH &&
    u_rtl.candidate.a_source <= A_MANTISSA && u_rtl.candidate.b_source <= B_VECTOR &&
    (u_rtl.candidate.a_source != A_FACTOR || u_rtl.candidate.a_pair < 5'd28) &&
    (u_rtl.candidate.b_source != B_FACTOR || u_rtl.candidate.b_pair < 5'd28) &&
    u_rtl.candidate.tag.target <= TO_CANCEL &&
    (!u_rtl.operand_tag.valid || u_rtl.operand_tag.target <= TO_CANCEL) &&
    (!u_rtl.stage1_tag.valid || u_rtl.stage1_tag.target <= TO_CANCEL) &&
    (!u_rtl.stage2_tag.valid || u_rtl.stage2_tag.target <= TO_CANCEL) &&
    (!u_rtl.stage3_tag.valid || u_rtl.stage3_tag.target <= TO_CANCEL) &&
    (!u_rtl.landed_valid || u_rtl.landed_target <= TO_CANCEL) &&
    (!u_rtl.flush_valid || u_rtl.flush_target <= TO_CANCEL) &&
    (!u_rtl.finish_valid || u_rtl.finish_target <= TO_CANCEL);

  // Term walk, which keeps every pair below 28
  logic walk_legal;

  assign walk_legal =
    (!u_rtl.op_open || phase == DIAGONAL || phase == ELIMINATE || phase == FORWARD || phase == BACK) &&
    (phase != ELIMINATE && phase != LOWER || row > column) &&
    (!u_rtl.op_open || phase != DIAGONAL && phase != ELIMINATE || (u_rtl.term_mask >> column) == 8'd0) &&
    (!u_rtl.op_open || phase != FORWARD || (u_rtl.term_mask >> row) == 8'd0) &&
    (!u_rtl.op_open || phase != BACK || (u_rtl.term_mask & ((8'd2 << row) - 8'd1)) == 8'd0);

  // The copies are compared from their first reset on, and are equal when it arrives. The
  // registers that the reset leaves alone must then hold values that the logic can write.
  logic armed;

  always_ff @(posedge clk) begin
    armed <= armed || u_rtl.reset_q;
  end

  always_comb begin
    if (first) begin
`ifdef FROM_PROPERTIES
      assume (armed);
`else
      assume (!armed);
`endif
    end
    if (!armed && u_rtl.reset_q) begin
      assume (legal && walk_legal);
      assume (same_state && same_extra);
`ifdef COLUMN_MUTANT
      assume (u_rtl.column == u_mutant.column && u_rtl.candidate == u_mutant.candidate);
`else
      assume (u_rtl.u_divider.busy == u_mutant.u_divider.busy &&
        u_rtl.u_divider.done == u_mutant.u_divider.done &&
        u_rtl.u_divider.count == u_mutant.u_divider.count &&
        u_rtl.u_divider.divisor_q == u_mutant.u_divider.divisor_q &&
        u_rtl.u_divider.remainder == u_mutant.u_divider.remainder &&
        u_rtl.u_divider.quotient == u_mutant.u_divider.quotient &&
        u_rtl.divider_column == u_mutant.divider_column && u_rtl.reciprocal == u_mutant.reciprocal &&
        u_rtl.operand_a_re == u_mutant.operand_a_re && u_rtl.operand_a_im == u_mutant.operand_a_im);
`endif
    end
  end

`ifdef COLUMN_MUTANT
  // The column is read only from DIAGONAL to LOWER, and a pair only with a factor operand.
  logic column_unread;
  logic same_candidate_rest;

  assign column_unread = phase == IDLE || phase == SETUP || phase == ACCUMULATE || phase == DRAIN;

  assign same_candidate_rest = u_rtl.candidate.rotate_sums == u_mutant.candidate.rotate_sums &&
    u_rtl.candidate.rotate_right == u_mutant.candidate.rotate_right &&
    u_rtl.candidate.a_source == u_mutant.candidate.a_source &&
    u_rtl.candidate.b_source == u_mutant.candidate.b_source &&
    u_rtl.candidate.a_conjugate == u_mutant.candidate.a_conjugate &&
    u_rtl.candidate.a_slot == u_mutant.candidate.a_slot &&
    u_rtl.candidate.b_slot == u_mutant.candidate.b_slot &&
    u_rtl.candidate.need_factor == u_mutant.candidate.need_factor &&
    u_rtl.candidate.need_eliminated == u_mutant.candidate.need_eliminated &&
    u_rtl.candidate.need_vector == u_mutant.candidate.need_vector &&
    u_rtl.candidate.claim_eliminated == u_mutant.candidate.claim_eliminated &&
    u_rtl.candidate.claim_factor == u_mutant.candidate.claim_factor &&
    u_rtl.candidate.claim_vector == u_mutant.candidate.claim_vector &&
    u_rtl.candidate.claim_reciprocal == u_mutant.candidate.claim_reciprocal &&
    u_rtl.candidate.tag == u_mutant.candidate.tag;

  logic [8:0] holds;

  always_comb begin
    holds[0] = same_outputs;
    holds[1] = legal;
    holds[2] = walk_legal;
    holds[3] = same_state;
    holds[4] = same_extra;
    holds[5] = same_candidate_rest;
    holds[6] = u_rtl.column == u_mutant.column || column_unread;
    holds[7] = u_rtl.candidate.a_source != A_FACTOR || u_rtl.candidate.a_pair == u_mutant.candidate.a_pair;
    holds[8] = u_rtl.candidate.b_source != B_FACTOR || u_rtl.candidate.b_pair == u_mutant.candidate.b_pair;
  end

  // A negative run starts anywhere the properties hold, to show that they can fail.
  always_comb begin
    for (int i = 0; i < $bits(holds); i++) begin
`ifdef FROM_PROPERTIES
      if (first) begin
        assume (holds[i]);
      end else begin
        assert (holds[i]);
      end
`else
      if (armed) begin
        assert (holds[i]);
      end
`endif
    end
  end

`endif

`ifdef DIVIDER_MUTANT
  // Term stages, youngest first: candidate, operand, stage1, stage2, stage3, landed, flush
  // and finish
  logic [7:0] stage_valid;
  logic [2:0] stage_target [8];
  logic [4:0] stage_index [8];
  logic [7:0] stage_last;
  logic [7:0] stage_pivot;

  assign stage_valid = {u_rtl.finish_valid, u_rtl.flush_valid, u_rtl.landed_valid, u_rtl.stage3_tag.valid,
    u_rtl.stage2_tag.valid, u_rtl.stage1_tag.valid, u_rtl.operand_tag.valid,
    u_rtl.candidate_valid && u_rtl.candidate.tag.valid};
  assign stage_target = '{u_rtl.candidate.tag.target, u_rtl.operand_tag.target, u_rtl.stage1_tag.target,
    u_rtl.stage2_tag.target, u_rtl.stage3_tag.target, u_rtl.landed_target, u_rtl.flush_target,
    u_rtl.finish_target};
  assign stage_index = '{u_rtl.candidate.tag.index, u_rtl.operand_tag.index, u_rtl.stage1_tag.index,
    u_rtl.stage2_tag.index, u_rtl.stage3_tag.index, u_rtl.landed_index, u_rtl.flush_index,
    u_rtl.finish_index};
  assign stage_last = {1'b1, 1'b1, u_rtl.landed_last, u_rtl.stage3_tag.last, u_rtl.stage2_tag.last,
    u_rtl.stage1_tag.last, u_rtl.operand_tag.last, u_rtl.candidate.tag.last};

  for (genvar s = 0; s < 8; s++) begin : g_stage
    assign stage_pivot[s] = stage_valid[s] && stage_target[s] == TO_PIVOT;
  end

  // Divisions of the two copies
  logic rtl_dividing;
  logic mutant_dividing;
  logic extra;
  logic [2:0] extra_column;
  logic [4:0] extra_count;

  assign rtl_dividing = u_rtl.u_divider.busy || u_rtl.u_divider.done;
  assign mutant_dividing = u_mutant.u_divider.busy || u_mutant.u_divider.done;
  assign extra = mutant_dividing && !rtl_dividing;
  assign extra_column = u_mutant.divider_column;
  assign extra_count = u_mutant.u_divider.count;

  logic same_divider;

  assign same_divider = u_rtl.u_divider.busy == u_mutant.u_divider.busy &&
    u_rtl.u_divider.done == u_mutant.u_divider.done &&
    u_rtl.u_divider.count == u_mutant.u_divider.count &&
    u_rtl.u_divider.divisor_q == u_mutant.u_divider.divisor_q &&
    u_rtl.u_divider.remainder == u_mutant.u_divider.remainder &&
    u_rtl.u_divider.quotient == u_mutant.u_divider.quotient &&
    u_rtl.divider_column == u_mutant.divider_column;

  // The extra division ends before the solve can reach FINISH, counted in the fewest cycles
  // that the remaining phases take.
  logic extra_window;

  always_comb begin
    unique case (phase)
      DIAGONAL: extra_window = column > extra_column;
      ELIMINATE, PIVOT_WAIT, LOWER: extra_window = column >= extra_column;
      FORWARD: extra_window = 1'b1;
      SCALE: extra_window = extra_count <= 5'd23 - 5'(row);
      BACK: extra_window = extra_count <= 5'(row) + 5'd8;
      CANCEL: extra_window = extra_count <= 5'(row);
      default: extra_window = 1'b0;
    endcase
  end

  // A reciprocal that the copies disagree on is rewritten before it is read.
  logic [7:0] reciprocal_differs;
  logic [7:0] reciprocal_unread;

  for (genvar k = 0; k < 8; k++) begin : g_reciprocal
    assign reciprocal_differs[k] = u_rtl.reciprocal[k] != u_mutant.reciprocal[k];
    assign reciprocal_unread[k] = !active[k] ||
      phase == IDLE || phase == SETUP || phase == ACCUMULATE || phase == DRAIN ||
      phase == DIAGONAL && column <= 3'(k) ||
      (phase == ELIMINATE || phase == PIVOT_WAIT || phase == LOWER) && column < 3'(k) ||
      (phase == ELIMINATE || phase == PIVOT_WAIT) && column == 3'(k) &&
        (pending[k] || u_rtl.candidate_valid && u_rtl.candidate.claim_reciprocal[k]);
  end

  logic reciprocal_operand;

  assign reciprocal_operand = u_rtl.candidate_valid && u_rtl.candidate.tag.valid &&
    u_rtl.candidate.a_source == A_RECIPROCAL;

  // A pivot term in flight belongs to the current column, and nothing follows its last term.
  logic [7:0] stage_holds;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stage_holds[s] = !stage_pivot[s] ||
        stage_index[s] == 5'(column) && (phase == DIAGONAL || phase == ELIMINATE || phase == PIVOT_WAIT) &&
        (s == 0 || pending[column]) && (!stage_last[s] || phase != DIAGONAL) && !rtl_dividing;
      for (int y = 0; y < s; y++) begin
        if (stage_pivot[s] && stage_last[s] && stage_pivot[y]) begin
          stage_holds[s] = 1'b0;
        end
      end
    end
  end

  // The tables take most of the solver's time in the state comparison, so the divider proof
  // runs as two tasks. Each one asserts its own part of the comparison with every other
  // property and closes by induction without the other part, so the two parts together
  // cover the whole comparison. The negative task asserts all of it.
  logic same_part;

`ifdef TABLES_PART
  assign same_part = same_tables;
`elsif PIPELINE_PART
  assign same_part = same_outputs && same_pipeline;
`else
  assign same_part = same_outputs && same_state;
`endif

  logic [25:0] holds;

  always_comb begin
    holds[0] = same_part;
    holds[1] = legal;
    holds[2] = walk_legal;
    holds[3] = same_extra;

    // sequencer
    holds[4] = !u_rtl.commit || phase == FINISH && u_rtl.pipeline_empty;
    holds[5] = u_rtl.solve_busy == (phase != IDLE);
    holds[6] = u_rtl.pipeline_empty || phase != IDLE && phase != SETUP;
    holds[7] = !u_rtl.ring_first || u_rtl.landed_valid;
    holds[8] = !u_rtl.ring_add || u_rtl.fold || u_rtl.landed_valid;
    holds[9] = phase != DIAGONAL || !u_rtl.op_open || pending[column] ||
      u_rtl.candidate_valid && u_rtl.candidate.claim_reciprocal[column];

    // pivots in flight
    holds[10] = stage_holds == 8'hff;
    holds[11] = !stage_pivot[0] || pending[column] || u_rtl.candidate.claim_reciprocal[column];
    holds[12] = pending == 8'd0 || pending == 8'd1 << column &&
      (phase == DIAGONAL || phase == ELIMINATE || phase == PIVOT_WAIT);
    holds[13] = !u_rtl.candidate_valid || u_rtl.candidate.claim_reciprocal == 8'd0 ||
      u_rtl.candidate.claim_reciprocal == 8'd1 << column && stage_pivot[0] &&
      (phase == DIAGONAL || phase == ELIMINATE || phase == PIVOT_WAIT);

    // divisions
    holds[14] = !u_rtl.u_divider.busy || u_rtl.u_divider.count >= 5'd1 && u_rtl.u_divider.count <= 5'd17;
    holds[15] = !u_mutant.u_divider.busy || extra_count >= 5'd1 && extra_count <= 5'd17;
    holds[16] = !u_rtl.u_divider.done || !u_rtl.u_divider.busy && u_rtl.u_divider.count == 5'd0;
    holds[17] = !u_mutant.u_divider.done || !u_mutant.u_divider.busy && extra_count == 5'd0;
    holds[18] = !rtl_dividing || same_divider;
    holds[19] = !rtl_dividing || (phase == ELIMINATE || phase == PIVOT_WAIT) &&
      column == u_rtl.divider_column && pending[column];
    holds[20] = !extra || !pending[extra_column] && !active[extra_column] && extra_window;
    holds[21] = !extra || stage_pivot == 8'd0 || column != extra_column;

    // reciprocals and the multiplier path
    holds[22] = (reciprocal_differs & ~reciprocal_unread) == 8'd0;
    holds[23] = !reciprocal_operand || active[u_rtl.candidate.a_slot] && !reciprocal_differs[u_rtl.candidate.a_slot];
    holds[24] = !reciprocal_operand || phase == LOWER && u_rtl.candidate.a_slot == column ||
      phase == DIAGONAL && u_rtl.candidate.a_slot + 3'd1 == column || phase == SCALE ||
      phase == BACK && u_rtl.candidate.a_slot == 3'd7;
    holds[25] = !u_rtl.operand_tag.valid || u_rtl.operand_a_re == u_mutant.operand_a_re &&
      u_rtl.operand_a_im == u_mutant.operand_a_im;
  end

  // A negative run starts anywhere the properties hold, to show that they can fail.
  always_comb begin
    for (int i = 0; i < $bits(holds); i++) begin
`ifdef FROM_PROPERTIES
      if (first) begin
        assume (holds[i]);
      end else begin
        assert (holds[i]);
      end
`else
      if (armed) begin
        assert (holds[i]);
      end
`endif
    end
  end

`endif

endmodule
