// Divider, reciprocals and multiplier path, which the column cannot reach
assign same_extra =
    u_rtl.u_divider.busy == u_mutant.u_divider.busy &&
    u_rtl.u_divider.done == u_mutant.u_divider.done &&
    u_rtl.u_divider.count == u_mutant.u_divider.count &&
    u_rtl.u_divider.divisor_q == u_mutant.u_divider.divisor_q &&
    u_rtl.u_divider.remainder == u_mutant.u_divider.remainder &&
    u_rtl.u_divider.quotient == u_mutant.u_divider.quotient &&
    u_rtl.divider_column == u_mutant.divider_column &&
    u_rtl.reciprocal == u_mutant.reciprocal &&
    u_rtl.operand_a_re == u_mutant.operand_a_re &&
    u_rtl.operand_a_im == u_mutant.operand_a_im &&
    u_rtl.u_multiplier.piece_rr == u_mutant.u_multiplier.piece_rr &&
    u_rtl.u_multiplier.piece_ii == u_mutant.u_multiplier.piece_ii &&
    u_rtl.u_multiplier.piece_ri == u_mutant.u_multiplier.piece_ri &&
    u_rtl.u_multiplier.piece_ir == u_mutant.u_multiplier.piece_ir &&
    u_rtl.u_multiplier.conjugate_1 == u_mutant.u_multiplier.conjugate_1 &&
    u_rtl.u_multiplier.rows_sum_re == u_mutant.u_multiplier.rows_sum_re &&
    u_rtl.u_multiplier.rows_carry_re == u_mutant.u_multiplier.rows_carry_re &&
    u_rtl.u_multiplier.rows_sum_im == u_mutant.u_multiplier.rows_sum_im &&
    u_rtl.u_multiplier.rows_carry_im == u_mutant.u_multiplier.rows_carry_im &&
    u_rtl.u_multiplier.low_re == u_mutant.u_multiplier.low_re &&
    u_rtl.u_multiplier.low_im == u_mutant.u_multiplier.low_im &&
    u_rtl.u_multiplier.high_sum_re == u_mutant.u_multiplier.high_sum_re &&
    u_rtl.u_multiplier.high_carry_re == u_mutant.u_multiplier.high_carry_re &&
    u_rtl.u_multiplier.high_sum_im == u_mutant.u_multiplier.high_sum_im &&
    u_rtl.u_multiplier.high_carry_im == u_mutant.u_multiplier.high_carry_im &&
    u_rtl.product_re == u_mutant.product_re &&
    u_rtl.product_im == u_mutant.product_im;
