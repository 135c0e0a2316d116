// Words from the pilot interface go into a short FIFO, and a parser takes them from its head,
// types each frame or packet by its first word and acts on it. Pilot words go to the bank being
// filled, register writes are staged until their packet ends correctly, table words are written
// as they come and a status read is passed to the response generator. When we cannot act on the
// head word yet, we leave it there, and pilot_in_ready only drops once the FIFO is full.

module packet_decoder
  import channel_estimator_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  input  logic         pilot_in_valid,
  output logic         pilot_in_ready,
  input  logic         pilot_in_tag,
  input  logic         pilot_in_last,
  input  logic [31:0]  pilot_in_data,
  output logic         pi_enable,
  output logic         pi_write,
  output logic [7:0]   pi_address,
  output logic [31:0]  pi_write_data,
  input  logic [31:0]  pi_read_data,
  input  logic         pilot_read_enable,
  input  logic [7:0]   pilot_read_address,
  output logic [31:0]  pilot_read_data,
  output logic         bank_ready,
  output logic         bank_index,
  input  logic         bank_release,
  output logic         table_write_enable,
  output logic [9:0]   table_write_address,
  output logic [23:0]  table_write_data,
  output logic         table_write_busy,
  input  logic         solve_busy,
  input  logic         response_busy,
  input  logic         frame_start,
  input  logic         body_start,
  input  logic         cadence_error,
  input  logic         framing_error,
  input  logic         publish,
  input  logic [7:0]   slot_valid,
  input  logic [63:0]  slot_delay,
  input  logic         solve_done,
  input  logic [3:0]   solve_excluded,
  output logic [31:0]  threshold,
  output logic [2:0]   average_shift,
  output logic [2:0]   margin_shift,
  output logic [15:0]  gain_mantissa,
  output logic [4:0]   gain_shift,
  output logic         status_request,
  output logic [255:0] status_words,
  input  logic         status_sent
);

  localparam int FIFO_DEPTH = 4;

  localparam logic [3:0] OPCODE_REGISTER = 4'd1;
  localparam logic [3:0] OPCODE_TABLE = 4'd2;
  localparam logic [3:0] OPCODE_STATUS = 4'd3;

  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0010_0000;
  localparam logic [2:0] AVERAGE_SHIFT_DEFAULT = 3'd2;
  localparam logic [2:0] MARGIN_SHIFT_DEFAULT = 3'd1;
  localparam logic [15:0] MANTISSA_DEFAULT = 16'h0100;
  localparam logic [4:0] GAIN_SHIFT_DEFAULT = 5'd8;

  typedef enum logic [1:0] {
    PARSE_DISCARD,
    PARSE_FIRST,
    PARSE_PILOTS,
    PARSE_PACKET
  } parse_state_t;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // Input FIFO

  logic        ready_q;
  logic        accept;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic [33:0] head;
  logic        head_tag;
  logic        head_last;
  logic [31:0] head_data;

  assign pilot_in_ready = ready_q & ~reset_q;
  assign accept = pilot_in_valid & pilot_in_ready;

  word_fifo #(
    .WIDTH(34),
    .DEPTH(FIFO_DEPTH)
  ) u_word_fifo (
    .clk(clk),
    .reset(reset_q),
    .push(accept),
    .push_data({pilot_in_tag, pilot_in_last, pilot_in_data}),
    .pop(fifo_pop),
    .pop_data(head),
    .empty(fifo_empty),
    .count(fifo_count)
  );

  assign {head_tag, head_last, head_data} = head;
  assign fifo_count_next = fifo_count + {2'd0, accept} - {2'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (fifo_count_next < 3'(FIFO_DEPTH));
    end
  end

  // Parser state

  parse_state_t parse_state_q;
  logic [7:0]   pilot_count_q;
  logic         fill_bank_q;
  logic         release_bank_q;
  logic [1:0]   bank_held_q;
  logic [1:0]   packet_opcode_q;
  logic [11:0]  packet_remaining_q;
  logic [16:0]  packet_address_q;
  logic         status_pending_q;
  (* keep *) logic status_read;

  logic         pilot_write_valid_q;
  logic         pilot_write_final_q;
  logic [7:0]   pilot_write_address_q;
  logic [31:0]  pilot_write_data_q;
  logic         pilot_write_drain;
  logic         table_write_pending_q;
  logic         table_packet_q;

  logic [3:0]   header_opcode;
  logic [11:0]  header_count;
  logic         header_known;
  logic         status_header;

  assign header_opcode = head_data[31:28];
  assign header_count = head_data[27:16];
  assign header_known = (header_opcode == OPCODE_REGISTER) | (header_opcode == OPCODE_TABLE)
                      | (header_opcode == OPCODE_STATUS);
  assign status_header = (header_opcode == OPCODE_STATUS) & (header_count == 12'd0);

  // Head word decode

  logic         stall;
  parse_state_t parse_state_next;
  logic         pilot_begin;
  logic         pilot_word;
  logic         pilot_complete;
  logic         pilot_error;
  logic         packet_begin;
  logic         packet_word;
  logic         packet_error;
  logic         register_commit;
  logic         status_read_word;

  always_comb begin
    stall = 1'b0;
    parse_state_next = parse_state_q;
    pilot_begin = 1'b0;
    pilot_word = 1'b0;
    pilot_complete = 1'b0;
    pilot_error = 1'b0;
    packet_begin = 1'b0;
    packet_word = 1'b0;
    packet_error = 1'b0;
    register_commit = 1'b0;
    status_read_word = 1'b0;

    unique case (parse_state_q)
      PARSE_DISCARD: begin
        if (head_last) begin
          parse_state_next = PARSE_FIRST;
        end
      end

      PARSE_FIRST: begin
        if (!head_tag) begin
          stall = bank_held_q[fill_bank_q] | (pilot_write_valid_q & ~pilot_write_drain);
          pilot_begin = 1'b1;
          pilot_word = 1'b1;
          pilot_error = head_last;
          if (!head_last) begin
            parse_state_next = PARSE_PILOTS;
          end
        end else if (!header_known || (header_opcode == OPCODE_STATUS && header_count != 12'd0)
                     || (head_last && header_count != 12'd0)) begin
          packet_error = 1'b1;
          if (!head_last) begin
            parse_state_next = PARSE_DISCARD;
          end
        end else if (head_last) begin
          stall = status_header & (status_pending_q | status_read);
          status_read_word = status_header;
        end else begin
          packet_begin = 1'b1;
          parse_state_next = PARSE_PACKET;
        end
      end

      PARSE_PILOTS: begin
        if (head_tag || pilot_count_q == 8'(PILOTS)) begin
          pilot_error = 1'b1;
          parse_state_next = PARSE_DISCARD;
          if (head_last) begin
            parse_state_next = PARSE_FIRST;
          end
        end else begin
          stall = pilot_write_valid_q & ~pilot_write_drain;
          pilot_word = 1'b1;
          if (head_last) begin
            pilot_complete = (pilot_count_q == 8'(PILOTS - 1));
            pilot_error = ~pilot_complete;
            parse_state_next = PARSE_FIRST;
          end
        end
      end

      PARSE_PACKET: begin
        if (!head_tag || packet_remaining_q == 12'd0) begin
          packet_error = 1'b1;
          parse_state_next = PARSE_DISCARD;
          if (head_last) begin
            parse_state_next = PARSE_FIRST;
          end
        end else begin
          stall = table_packet_q & table_write_pending_q & ~table_write_enable;
          packet_word = 1'b1;
          if (head_last) begin
            register_commit = (packet_remaining_q == 12'd1)
                            & (packet_opcode_q == OPCODE_REGISTER[1:0]);
            packet_error = (packet_remaining_q != 12'd1);
            parse_state_next = PARSE_FIRST;
          end
        end
      end
    endcase
  end

  assign fifo_pop = ~fifo_empty & ~stall;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      parse_state_q <= PARSE_DISCARD;
    end else if (fifo_pop) begin
      parse_state_q <= parse_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && pilot_word) begin
      pilot_count_q <= pilot_begin ? 8'd1 : pilot_count_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && packet_begin) begin
      packet_opcode_q <= header_opcode[1:0];
      packet_remaining_q <= header_count;
      packet_address_q <= {1'b0, head_data[15:0]};
    end else if (fifo_pop && packet_word) begin
      packet_remaining_q <= packet_remaining_q - 12'd1;
      packet_address_q <= packet_address_q + 17'd1;
    end
  end

  // table_write_busy spans the packet and its last buffered write
  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_packet_q <= 1'b0;
    end else if (fifo_pop && packet_begin) begin
      table_packet_q <= (header_opcode == OPCODE_TABLE);
    end else if (fifo_pop && parse_state_next != PARSE_PACKET) begin
      table_packet_q <= 1'b0;
    end
  end

  assign table_write_busy = table_packet_q | table_write_pending_q;

  // Pilot banks

  (* keep *) logic pilot_start;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_bank_q <= 1'b0;
      release_bank_q <= 1'b0;
      bank_held_q <= 2'b00;
    end else begin
      if (fifo_pop && pilot_complete) begin
        fill_bank_q <= ~fill_bank_q;
        bank_held_q[fill_bank_q] <= 1'b1;
      end
      if (bank_release) begin
        release_bank_q <= ~release_bank_q;
        bank_held_q[release_bank_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pilot_start <= 1'b0;
    end else begin
      pilot_start <= fifo_pop & pilot_begin;
    end
  end

  // Pilot RAM write buffer

  assign pilot_write_drain = pilot_write_valid_q & ~pilot_read_enable;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pilot_write_valid_q <= 1'b0;
      pilot_write_final_q <= 1'b0;
    end else if (fifo_pop && pilot_word) begin
      pilot_write_valid_q <= 1'b1;
      pilot_write_final_q <= pilot_complete;
    end else if (pilot_write_drain) begin
      pilot_write_valid_q <= 1'b0;
      pilot_write_final_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && pilot_word) begin
      pilot_write_address_q <= {fill_bank_q, pilot_begin ? 7'd0 : pilot_count_q[6:0]};
      pilot_write_data_q <= head_data;
    end
  end

  // The solver's read takes the port in the cycle it comes, and our write waits.
  assign pi_enable = pilot_read_enable | pilot_write_valid_q;
  assign pi_write = ~pilot_read_enable;
  assign pi_address = pilot_read_enable ? pilot_read_address : pilot_write_address_q;
  assign pi_write_data = pilot_write_data_q;
  assign pilot_read_data = pi_read_data;

  // The bank is handed over only after its last word is in the RAM.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      bank_ready <= 1'b0;
      bank_index <= 1'b0;
    end else begin
      bank_ready <= pilot_write_drain & pilot_write_final_q;
      if (pilot_write_drain && pilot_write_final_q) begin
        bank_index <= pilot_write_address_q[7];
      end
    end
  end

  // Phasor table write buffer

  logic [9:0]  table_address_q;
  logic [23:0] table_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_write_pending_q <= 1'b0;
    end else if (fifo_pop && packet_word && table_packet_q) begin
      table_write_pending_q <= 1'b1;
    end else if (table_write_enable) begin
      table_write_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && packet_word && table_packet_q) begin
      table_address_q <= packet_address_q[9:0];
      table_data_q <= head_data[23:0];
    end
  end

  // The busy inputs are taken in the same cycle, because the solver or the response
  // generator can take the table port in the cycle after we last looked.
  assign table_write_enable = table_write_pending_q & ~solve_busy & ~response_busy;
  assign table_write_address = table_address_q;
  assign table_write_data = table_data_q;

  // Register staging

  logic [3:0]  staged_q;
  logic [31:0] staged_threshold_q;
  logic [2:0]  staged_average_shift_q;
  logic [2:0]  staged_margin_shift_q;
  logic [15:0] staged_mantissa_q;
  logic [4:0]  staged_gain_shift_q;
  logic        commit_q;
  logic        register_word;

  assign register_word = packet_word & (packet_opcode_q == OPCODE_REGISTER[1:0])
                       & (packet_address_q[16:2] == 15'd0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      staged_q <= 4'd0;
    end else if (fifo_pop && packet_begin) begin
      staged_q <= 4'd0;
    end else if (fifo_pop && register_word) begin
      staged_q[packet_address_q[1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && register_word) begin
      unique case (packet_address_q[1:0])
        2'd0: staged_threshold_q <= head_data;
        2'd1: staged_average_shift_q <= head_data[2:0];
        2'd2: staged_margin_shift_q <= head_data[2:0];
        2'd3: begin
          staged_mantissa_q <= head_data[15:0];
          staged_gain_shift_q <= head_data[20:16];
        end
      endcase
    end
  end

  // The commit is a cycle late so that the packet's last word is staged by then.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= fifo_pop & register_commit;
    end
  end

  // Shadow and active registers

  logic [31:0] shadow_threshold_q;
  logic [2:0]  shadow_average_shift_q;
  logic [2:0]  shadow_margin_shift_q;
  logic [15:0] shadow_mantissa_q;
  logic [4:0]  shadow_gain_shift_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      shadow_threshold_q <= THRESHOLD_DEFAULT;
      shadow_average_shift_q <= AVERAGE_SHIFT_DEFAULT;
      shadow_margin_shift_q <= MARGIN_SHIFT_DEFAULT;
      shadow_mantissa_q <= MANTISSA_DEFAULT;
      shadow_gain_shift_q <= GAIN_SHIFT_DEFAULT;
    end else if (commit_q) begin
      if (staged_q[0]) begin
        shadow_threshold_q <= staged_threshold_q;
      end
      if (staged_q[1]) begin
        shadow_average_shift_q <= staged_average_shift_q;
      end
      if (staged_q[2]) begin
        shadow_margin_shift_q <= staged_margin_shift_q;
      end
      if (staged_q[3]) begin
        shadow_mantissa_q <= staged_mantissa_q;
        shadow_gain_shift_q <= staged_gain_shift_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      threshold <= THRESHOLD_DEFAULT;
      average_shift <= AVERAGE_SHIFT_DEFAULT;
      margin_shift <= MARGIN_SHIFT_DEFAULT;
      gain_mantissa <= MANTISSA_DEFAULT;
      gain_shift <= GAIN_SHIFT_DEFAULT;
    end else if (frame_start) begin
      threshold <= shadow_threshold_q;
      average_shift <= shadow_average_shift_q;
      margin_shift <= shadow_margin_shift_q;
      gain_mantissa <= shadow_mantissa_q;
      gain_shift <= shadow_gain_shift_q;
    end
  end

  // Status read

  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_read <= 1'b0;
      status_pending_q <= 1'b0;
    end else begin
      status_read <= fifo_pop & status_read_word;
      if (status_read) begin
        status_pending_q <= 1'b1;
      end else if (status_sent) begin
        status_pending_q <= 1'b0;
      end
    end
  end

  assign status_request = status_read;

  // Status counters

  logic [15:0] frames_published_q;
  logic [7:0]  cadence_errors_q;
  logic [7:0]  framing_errors_q;
  logic [7:0]  pilot_frame_errors_q;
  logic [7:0]  packet_errors_q;
  logic [15:0] solves_done_q;
  logic [15:0] excluded_slots_q;
  logic [16:0] excluded_sum;
  logic [15:0] ready_counter_q;
  logic [15:0] delays_ready_cycles_q;

  assign excluded_sum = {1'b0, excluded_slots_q} + {13'd0, solve_excluded};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frames_published_q <= 16'd0;
      cadence_errors_q <= 8'd0;
      framing_errors_q <= 8'd0;
      pilot_frame_errors_q <= 8'd0;
      packet_errors_q <= 8'd0;
      solves_done_q <= 16'd0;
      excluded_slots_q <= 16'd0;
    end else begin
      if (publish && frames_published_q != 16'hFFFF) begin
        frames_published_q <= frames_published_q + 16'd1;
      end
      if (cadence_error && cadence_errors_q != 8'hFF) begin
        cadence_errors_q <= cadence_errors_q + 8'd1;
      end
      if (framing_error && framing_errors_q != 8'hFF) begin
        framing_errors_q <= framing_errors_q + 8'd1;
      end
      if (fifo_pop && pilot_error && pilot_frame_errors_q != 8'hFF) begin
        pilot_frame_errors_q <= pilot_frame_errors_q + 8'd1;
      end
      if (fifo_pop && packet_error && packet_errors_q != 8'hFF) begin
        packet_errors_q <= packet_errors_q + 8'd1;
      end
      if (solve_done && solves_done_q != 16'hFFFF) begin
        solves_done_q <= solves_done_q + 16'd1;
      end
      if (solve_done) begin
        excluded_slots_q <= excluded_sum[16] ? 16'hFFFF : excluded_sum[15:0];
      end
    end
  end

  // cycles from body_start to publish
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_counter_q <= 16'hFFFF;
      delays_ready_cycles_q <= 16'd0;
    end else begin
      if (body_start) begin
        ready_counter_q <= 16'd1;
      end else if (ready_counter_q != 16'hFFFF) begin
        ready_counter_q <= ready_counter_q + 16'd1;
      end
      if (publish) begin
        delays_ready_cycles_q <= ready_counter_q;
      end
    end
  end

  // Status words

  (* keep *) logic sticky_status_bit;

  assign sticky_status_bit = 1'b0;

  assign status_words[31:0] = {8'h5C, 8'h00, frames_published_q};
  assign status_words[63:32] = {sticky_status_bit, 23'd0, slot_valid};
  assign status_words[95:64] = slot_delay[31:0];
  assign status_words[127:96] = slot_delay[63:32];
  assign status_words[159:128] = {cadence_errors_q, framing_errors_q, pilot_frame_errors_q,
                                  packet_errors_q};
  assign status_words[191:160] = {solves_done_q, excluded_slots_q};
  assign status_words[223:192] = {16'd0, delays_ready_cycles_q};
  assign status_words[255:224] = {gain_mantissa, 3'd0, gain_shift, 1'b0, margin_shift, 1'b0,
                                  average_shift};

  // Port hazards
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(table_write_enable && (solve_busy || response_busy)));
      assert (!(bank_release && !bank_held_q[release_bank_q]));
      assert (!(pilot_start && bank_held_q[fill_bank_q]));
    end
  end

endmodule
