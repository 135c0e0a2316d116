// Frame geometry and the known header sequence

package channel_estimator_pkg;

  localparam int SLOTS = 8;
  localparam int FRAME_SAMPLES = 4200;
  localparam int HEADER_SAMPLES = 420;
  localparam int BODY_SAMPLES = 3780;
  localparam int CANCEL_SAMPLES = 256;
  localparam int LAGS = 256;
  localparam int PN_LENGTH = 255;
  localparam int PREFIX_LENGTH = 82;
  localparam int PILOTS = 128;
  localparam int PILOT_SPACING = 29;
  localparam int CARRIERS = 3780;
  localparam int QUARTER = 945;

  // PN255 from x^8 + x^6 + x^5 + x^4 + 1, seeded with 8'h01, bit 1 is chip -1
  function automatic logic [PN_LENGTH-1:0] pn_sequence();
    logic [7:0] state;
    logic feedback;
    logic [PN_LENGTH-1:0] bits;
    state = 8'h01;
    for (int k = 0; k < PN_LENGTH; k++) begin
      bits[k] = state[0];
      feedback = state[0] ^ state[2] ^ state[3] ^ state[4];
      state = {feedback, state[7:1]};
    end
    return bits;
  endfunction

  // cyclic prefix of 82 chips, PN255, postfix of 83 chips
  function automatic logic [HEADER_SAMPLES-1:0] header_sequence();
    logic [PN_LENGTH-1:0] pn;
    logic [HEADER_SAMPLES-1:0] chips;
    pn = pn_sequence();
    for (int n = 0; n < HEADER_SAMPLES; n++) begin
      chips[n] = pn[(n + PN_LENGTH - PREFIX_LENGTH) % PN_LENGTH];
    end
    return chips;
  endfunction

  localparam logic [HEADER_SAMPLES-1:0] HEADER_CHIPS = header_sequence();

endpackage
