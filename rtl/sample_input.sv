// We register the samples, lock a ten-cycle grid to the first frame mark and count each
// frame's samples against it. Samples 0 to 511 go to the header window, and body samples go
// into a 1,024-entry delay line addressed by the free-running slot count, so each one is read
// back exactly 1,023 slots later and leaves one slot after that. A short queue of run start and
// stop events, stamped with their slot, tells the exit side which slots carry a body sample.

module sample_input
  import channel_estimator_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in,
  input  logic        sample_in_valid,
  input  logic        sample_in_frame,
  input  logic [23:0] sample_in_data,
  output logic        hw_write_enable,
  output logic [8:0]  hw_write_address,
  output logic [23:0] hw_write_data,
  output logic        dl_enable,
  output logic        dl_write,
  output logic [9:0]  dl_address,
  output logic [23:0] dl_write_data,
  input  logic [23:0] dl_read_data,
  output logic        frame_start,
  output logic        window_full,
  output logic        body_start,
  output logic        cadence_error,
  output logic        framing_error,
  output logic        exit_valid,
  output logic        exit_first,
  output logic [23:0] exit_data
);

  localparam int SLOT_CYCLES = 10;
  localparam int WINDOW_SAMPLES = 512;
  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    FRAME_WAIT,
    FRAME_OPEN,
    FRAME_COMPLETE
  } frame_state_t;

  logic        reset_q;
  logic        input_valid_q;
  logic        input_frame_q;
  logic [23:0] input_data_q;

  logic        grid_running;
  logic [3:0]  phase;
  logic [3:0]  phase_now;
  logic [9:0]  slot;
  logic [9:0]  read_slot;
  logic        mark;
  logic        off_grid_mark;
  logic        restart;
  logic        slot_begin;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic [12:0] next_index;
  logic [12:0] sample_index;
  logic        accept;
  logic        cadence_event;
  logic        framing_event;
  logic        header_write;
  logic        body_write;
  logic        run_start;
  logic        run_stop;
  logic        entry_run;
  logic [23:0] accepted_sample;

  logic [9:0]  event_slot [QUEUE_DEPTH];
  logic        event_start [QUEUE_DEPTH];
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;

  logic        exit_check;
  logic        head_due;
  logic        exit_take;
  logic        exit_take_first;
  logic        exit_run;
  logic        pending_exit;
  logic        pending_first;
  logic        exit_capture;

  // port registers
  // A sample is dropped if reset_q is high when it arrives, because the cycle that decides
  // on it may already be out of reset.
  always_ff @(posedge clk) begin
    reset_q <= reset_in;
    input_valid_q <= sample_in_valid & ~reset_q;
    input_frame_q <= sample_in_frame;
    input_data_q <= sample_in_data;
  end

  // sample grid
  assign mark = input_valid_q & input_frame_q;
  assign off_grid_mark = mark & grid_running & (phase != 4'd0);
  assign restart = mark & (~grid_running | (phase != 4'd0));
  assign slot_begin = restart | (grid_running & (phase == 4'd0));
  assign phase_now = restart ? 4'd0 : phase;
  assign read_slot = slot + 10'd1;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      grid_running <= 1'b0;
      phase <= 4'd0;
      slot <= 10'd0;
    end else begin
      if (restart) begin
        grid_running <= 1'b1;
      end
      if (phase_now == 4'(SLOT_CYCLES - 1)) begin
        phase <= 4'd0;
      end else begin
        phase <= phase_now + 4'd1;
      end
      if (grid_running && phase_now == 4'(SLOT_CYCLES - 1)) begin
        slot <= slot + 10'd1;
      end
    end
  end

  // frame tracking
  assign sample_index = mark ? 13'd0 : next_index;

  always_comb begin
    accept = 1'b0;
    cadence_event = off_grid_mark;
    framing_event = 1'b0;
    frame_state_next = frame_state;
    if (mark) begin
      accept = 1'b1;
      framing_event = ~off_grid_mark & (frame_state == FRAME_OPEN);
      frame_state_next = FRAME_OPEN;
    end else if (input_valid_q) begin
      unique case (frame_state)
        FRAME_OPEN: begin
          if (slot_begin) begin
            accept = 1'b1;
            if (next_index == 13'(FRAME_SAMPLES - 1)) begin
              frame_state_next = FRAME_COMPLETE;
            end
          end else begin
            cadence_event = 1'b1;
            frame_state_next = FRAME_WAIT;
          end
        end
        FRAME_COMPLETE: begin
          framing_event = slot_begin;
          cadence_event = ~slot_begin;
          frame_state_next = FRAME_WAIT;
        end
        FRAME_WAIT: begin
        end
      endcase
    end else if (slot_begin && frame_state == FRAME_OPEN) begin
      cadence_event = 1'b1;
      frame_state_next = FRAME_WAIT;
    end
  end

  assign header_write = accept & (sample_index < 13'(WINDOW_SAMPLES));
  assign body_write = accept & (sample_index >= 13'(HEADER_SAMPLES));
  assign run_start = accept & (sample_index == 13'(HEADER_SAMPLES));
  assign run_stop = slot_begin & entry_run & ~body_write;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_state <= FRAME_WAIT;
      next_index <= 13'd0;
    end else begin
      frame_state <= frame_state_next;
      if (accept) begin
        next_index <= sample_index + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_sample <= input_data_q;
    end
  end

  // strobes
  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_start <= 1'b0;
      body_start <= 1'b0;
      cadence_error <= 1'b0;
      framing_error <= 1'b0;
      window_full <= 1'b0;
    end else begin
      frame_start <= mark;
      body_start <= run_start;
      cadence_error <= cadence_event;
      framing_error <= framing_event;
      window_full <= hw_write_enable & (hw_write_address == 9'(WINDOW_SAMPLES - 1));
    end
  end

  // header window write
  always_ff @(posedge clk) begin
    if (reset_q) begin
      hw_write_enable <= 1'b0;
    end else begin
      hw_write_enable <= header_write;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      hw_write_address <= sample_index[8:0];
    end
  end

  assign hw_write_data = accepted_sample;

  // run events, stamped with their entry slot
  assign queue_push = run_start | run_stop;
  assign queue_empty = queue_write_pointer == queue_read_pointer;

  always_ff @(posedge clk) begin
    if (reset_q || off_grid_mark) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      entry_run <= 1'b0;
      exit_run <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
        entry_run <= run_start;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
        exit_run <= event_start[queue_read_pointer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      event_slot[queue_write_pointer] <= slot;
      event_start[queue_write_pointer] <= run_start;
    end
  end

  // Runs are at least 420 slots apart, so at most six events are ever in flight.
  always_ff @(posedge clk) begin
    if (!reset_q && queue_push) begin
      assert (queue_write_pointer - queue_read_pointer != 3'(QUEUE_DEPTH - 1));
    end
  end

  // exit decision, one slot ahead of the exit
  // We decide in phase 4 and read in phase 5, so exit_valid lands in phase 8 of the slot, 10,239
  // cycles after the sample was at the port, and the canceller's register adds the last one.
  assign exit_check = grid_running & (phase_now == 4'd4);
  assign head_due = ~queue_empty & (event_slot[queue_read_pointer] == read_slot);
  assign queue_pop = exit_check & head_due;
  assign exit_take = head_due ? event_start[queue_read_pointer] : exit_run;
  assign exit_take_first = head_due & event_start[queue_read_pointer];

  // delay line port, write in phase 1 and read in phase 5
  always_ff @(posedge clk) begin
    if (reset_q) begin
      dl_enable <= 1'b0;
      dl_write <= 1'b0;
    end else begin
      dl_enable <= body_write | (exit_check & exit_take);
      dl_write <= body_write;
    end
  end

  always_ff @(posedge clk) begin
    if (body_write) begin
      dl_address <= slot;
    end else if (exit_check) begin
      dl_address <= read_slot;
    end
  end

  assign dl_write_data = accepted_sample;

  // exit stream, read data captured in phase 7
  assign exit_capture = pending_exit & (phase_now == 4'd7);

  // An off-grid mark needs no clearing here. The new grid reaches phase 4, which reloads
  // pending_exit from the flushed queue, before it reaches the capture phase.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_exit <= 1'b0;
      exit_valid <= 1'b0;
    end else begin
      if (exit_check) begin
        pending_exit <= exit_take;
      end else if (exit_capture) begin
        pending_exit <= 1'b0;
      end
      exit_valid <= exit_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_check) begin
      pending_first <= exit_take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_capture) begin
      exit_first <= pending_first;
      exit_data <= dl_read_data;
    end
  end

endmodule
