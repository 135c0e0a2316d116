// Sequencer column and the selected term, which the divider cannot reach
assign same_extra =
    u_rtl.column == u_mutant.column &&
    u_rtl.candidate == u_mutant.candidate;
