// Delay tracker
//
// Each correlation result is folded into its lag's running average in the profile RAM by a
// read-modify-write, and the new average streams past the slot and candidate checks in lag
// order. After lag 255 we walk the slots once for the weakest level and then publish the whole
// table in one cycle. The first frame after reset writes the profile without reading it,
// because the RAM powers up with any value.

module delay_tracker
  import channel_estimator_pkg::*;
(
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [7:0]  result_lag,
  input  logic [31:0] result_power,
  input  logic        correlation_done,
  input  logic        correlation_abort,
  input  logic [31:0] threshold,
  input  logic [2:0]  average_shift,
  input  logic [2:0]  margin_shift,
  output logic        pr_enable,
  output logic        pr_write,
  output logic [7:0]  pr_address,
  output logic [31:0] pr_write_data,
  input  logic [31:0] pr_read_data,
  output logic        publish,
  output logic [7:0]  slot_valid,
  output logic [63:0] slot_delay,
  output logic [7:0]  slot_new
);

  (* keep *) logic tracker_reset;
  (* keep *) logic tracker_update;
  (* keep *) logic [SLOTS-1:0] slot_drop;
  (* keep *) logic [SLOTS-1:0] slot_load;

  logic primed;
  logic tracker_busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    tracker_reset <= reset_in;
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (tracker_busy),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // We hold the configuration of the latest result, because a frame mark can change the active
  // registers while a frame's last results are still in flight.
  logic [31:0] frame_threshold;
  logic [2:0] frame_average_shift;
  logic [2:0] frame_margin_shift;

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      frame_threshold <= threshold;
      frame_average_shift <= average_shift;
      frame_margin_shift <= margin_shift;
    end
  end

  // Profile read, data back three cycles after the result
  logic [2:0] pending_valid;
  logic [2:0] pending_read;
  logic [7:0] pending_lag [3];
  logic [31:0] pending_power [3];
  logic read_request;

  assign read_request = result_valid && primed;

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[1:0], result_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_read <= {pending_read[1:0], read_request};
    pending_lag[0] <= result_lag;
    pending_lag[1] <= pending_lag[0];
    pending_lag[2] <= pending_lag[1];
    pending_power[0] <= result_power;
    pending_power[1] <= pending_power[0];
    pending_power[2] <= pending_power[1];
  end

  // Averaging, A + ((P - A) >>> w) over three stages
  logic difference_valid;
  logic increment_valid;
  logic average_valid;
  logic [31:0] old_average;
  logic signed [32:0] difference;
  logic signed [32:0] increment;
  logic [31:0] difference_base;
  logic [31:0] increment_base;
  logic [7:0] difference_lag;
  logic [7:0] increment_lag;
  logic [7:0] average_lag;
  logic [31:0] average;

  // An unread lag averages against its own power, which leaves A = P.
  assign old_average = pending_read[2] ? pr_read_data : pending_power[2];

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      difference_valid <= 1'b0;
      increment_valid <= 1'b0;
      average_valid <= 1'b0;
    end else begin
      difference_valid <= pending_valid[2];
      increment_valid <= difference_valid;
      average_valid <= increment_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    difference <= $signed({1'b0, pending_power[2]}) - $signed({1'b0, old_average});
    difference_base <= old_average;
    difference_lag <= pending_lag[2];
    increment <= difference >>> frame_average_shift;
    increment_base <= difference_base;
    increment_lag <= difference_lag;
    average <= 32'($signed({1'b0, increment_base}) + increment);
    average_lag <= increment_lag;
  end

  // Profile port. Reads go out one cycle after their result and writes six cycles after, so
  // they could only meet for results five cycles apart, and the correlator sends results two
  // cycles apart in bursts that are hundreds of cycles apart.
  assign pr_write_data = average;

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      pr_enable <= 1'b0;
      pr_write <= 1'b0;
    end else begin
      pr_enable <= read_request || increment_valid;
      pr_write <= increment_valid;
    end
  end

  always_ff @(posedge clk) begin
    pr_address <= increment_valid ? increment_lag : result_lag;
  end

  // Slot levels as their lags stream past
  logic [SLOTS-1:0] slot_hit;
  logic [31:0] level [SLOTS];
  logic [SLOTS-1:0] below;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_hit[i] = slot_valid[i] && slot_delay[8*i +: 8] == average_lag;

    always_ff @(posedge gated_clk) begin
      if (average_valid && slot_hit[i]) begin
        level[i] <= average;
        below[i] <= average < frame_threshold;
      end
    end
  end

  // Local maximum test, one lag behind the stream
  logic [31:0] previous;
  logic [31:0] before_previous;
  logic [7:0] previous_lag;
  logic previous_hit;
  logic [31:0] following;
  logic test_previous;
  logic done_seen;
  logic closing;
  logic pipeline_empty;
  logic candidate_valid;
  logic [31:0] candidate_power;
  logic [7:0] candidate_lag;

  assign pipeline_empty = !result_valid && pending_valid == 3'b000 && !difference_valid && !increment_valid && !average_valid;
  assign closing = done_seen && pipeline_empty;

  // Past lag 255 the following average is 0.
  assign following = average_valid ? average : 32'd0;
  assign test_previous = (average_valid && average_lag != 8'd0) || closing;

  always_ff @(posedge gated_clk) begin
    if (average_valid) begin
      before_previous <= average_lag == 8'd0 ? 32'd0 : previous;
      previous <= average;
      previous_lag <= average_lag;
      previous_hit <= slot_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= test_previous && previous >= frame_threshold && previous > before_previous && previous >= following && !previous_hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    candidate_power <= previous;
    candidate_lag <= previous_lag;
  end

  // Candidate list, strongest first, an equal newcomer goes behind
  logic [SLOTS-1:0] list_valid;
  logic [SLOTS-1:0] list_keep;
  logic [31:0] list_power [SLOTS];
  logic [7:0] list_lag [SLOTS];

  for (genvar e = 0; e < SLOTS; e++) begin : g_list
    assign list_keep[e] = list_valid[e] && list_power[e] >= candidate_power;

    if (e == 0) begin : g_head
      always_ff @(posedge gated_clk) begin
        if (candidate_valid && !list_keep[0]) begin
          list_power[0] <= candidate_power;
          list_lag[0] <= candidate_lag;
        end
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        if (candidate_valid && !list_keep[e]) begin
          list_power[e] <= list_keep[e-1] ? candidate_power : list_power[e-1];
          list_lag[e] <= list_keep[e-1] ? candidate_lag : list_lag[e-1];
        end
      end
    end
  end

  // Lag 0 opens a frame, so an aborted frame leaves nothing behind.
  always_ff @(posedge clk) begin
    if (tracker_reset || (average_valid && average_lag == 8'd0)) begin
      list_valid <= '0;
    end else if (candidate_valid) begin
      list_valid <= {list_valid[SLOTS-2:0], 1'b1};
    end
  end

  // Publication sequence
  logic publishing;
  logic [3:0] publish_step;
  logic [2:0] walk_slot;
  logic [31:0] weakest_level;
  logic [2:0] weakest_slot;
  logic [32:0] limit;
  logic replace;
  logic update_next;

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      done_seen <= 1'b0;
    end else if (correlation_done) begin
      done_seen <= 1'b1;
    end else if (closing) begin
      done_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      publishing <= 1'b0;
      tracker_update <= 1'b0;
    end else begin
      if (closing) begin
        publishing <= 1'b1;
      end else if (tracker_update) begin
        publishing <= 1'b0;
      end
      tracker_update <= update_next;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      publish_step <= 4'd0;
    end else if (publishing) begin
      publish_step <= publish_step + 4'd1;
    end
  end

  assign update_next = publishing && publish_step == 4'd9;

  // weakest slot, ties to the higher index
  assign walk_slot = publish_step[2:0];

  always_ff @(posedge gated_clk) begin
    if (publishing && !publish_step[3] && (walk_slot == 3'd0 || level[walk_slot] <= weakest_level)) begin
      weakest_level <= level[walk_slot];
      weakest_slot <= walk_slot;
    end
    limit <= {1'b0, weakest_level} + 33'(weakest_level >> frame_margin_shift);
  end

  assign replace = list_valid[0] && {1'b0, list_power[0]} > limit;

  // We register the drop term so that synthesis cannot fold it into the selection logic, which
  // must read this net alone.
  always_ff @(posedge clk) begin
    slot_drop <= slot_valid & below;
  end

  // Table update
  logic [SLOTS-1:0] slot_free;
  logic [2:0] rank [SLOTS];
  logic [SLOTS-1:0] slot_fill;
  logic [SLOTS-1:0] slot_swap;
  logic table_full;

  assign slot_free = ~slot_valid | slot_drop;
  assign table_full = slot_free == '0;

  // We decide the load strobe one cycle before the update and register it, for the same reason
  // as the drop term. Its inputs have settled by then and hold through the update.
  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      slot_load <= '0;
    end else begin
      slot_load <= {SLOTS{update_next}} & (slot_fill | slot_swap);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_select
    if (i == 0) begin : g_first
      assign rank[0] = 3'd0;
    end else begin : g_next
      assign rank[i] = rank[i-1] + 3'(slot_free[i-1]);
    end

    assign slot_fill[i] = slot_free[i] && list_valid[rank[i]];
    assign slot_swap[i] = table_full && replace && weakest_slot == 3'(i);

    always_ff @(posedge clk) begin
      if (tracker_reset) begin
        slot_valid[i] <= 1'b0;
        slot_delay[8*i +: 8] <= 8'd0;
        slot_new[i] <= 1'b0;
      end else if (tracker_update) begin
        slot_valid[i] <= !slot_free[i] || slot_fill[i];
        slot_new[i] <= slot_load[i];
        if (slot_load[i]) begin
          slot_delay[8*i +: 8] <= slot_fill[i] ? list_lag[rank[i]] : list_lag[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_reset) begin
      publish <= 1'b0;
      primed <= 1'b0;
    end else begin
      publish <= tracker_update;
      if (tracker_update) begin
        primed <= 1'b1;
      end
    end
  end

  // clock for the datapath while anything is in flight
  assign tracker_busy = !pipeline_empty || candidate_valid || done_seen || publishing || tracker_update;

  // A frame without correlation_done never publishes, so an abort needs no action here.
  always_ff @(posedge clk) begin
    if (!tracker_reset) begin
      assert (!(correlation_abort && correlation_done));
      assert (!(read_request && increment_valid));
    end
  end

endmodule
