// Channel estimator and header canceller, top level

module channel_estimator #(
  parameter int LANES = 10
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        sample_in_valid,
  input  logic        sample_in_frame,
  input  logic [23:0] sample_in_data,

  output logic        body_out_valid,
  output logic        body_out_frame,
  output logic [23:0] body_out_data,

  input  logic        pilot_in_valid,
  output logic        pilot_in_ready,
  input  logic        pilot_in_tag,
  input  logic        pilot_in_last,
  input  logic [31:0] pilot_in_data,

  output logic        response_out_valid,
  input  logic        response_out_ready,
  output logic        response_out_tag,
  output logic        response_out_last,
  output logic [31:0] response_out_data,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         reset_pin_q;
  logic         reset_tree_q;

  // sample input
  logic         hw_write_enable;
  logic [8:0]   hw_write_address;
  logic [23:0]  hw_write_data;
  logic         dl_enable;
  logic         dl_write;
  logic [9:0]   dl_address;
  logic [23:0]  dl_write_data;
  logic [23:0]  dl_read_data;
  logic         frame_start;
  logic         window_full;
  logic         body_start;
  logic         cadence_error;
  logic         framing_error;
  logic         exit_valid;
  logic         exit_first;
  logic [23:0]  exit_data;

  // header window
  logic         hw_read_enable;
  logic [8:0]   hw_read_address;
  logic [23:0]  hw_read_data;
  logic         header_window_enable;
  logic [8:0]   header_window_address;
  logic [31:0]  header_window_read_data;
  logic [7:0]   header_window_unused;

  // correlator to tracker
  logic         result_valid;
  logic [7:0]   result_lag;
  logic [31:0]  result_power;
  logic         correlation_done;
  logic         correlation_abort;

  // tracker
  logic         pr_enable;
  logic         pr_write;
  logic [7:0]   pr_address;
  logic [31:0]  pr_write_data;
  logic [31:0]  pr_read_data;
  logic         publish;
  logic [7:0]   slot_valid;
  logic [63:0]  slot_delay;
  logic [7:0]   slot_new;

  // solver
  logic         bank_ready;
  logic         bank_index;
  logic         bank_release;
  logic         pilot_read_enable;
  logic [7:0]   pilot_read_address;
  logic [31:0]  pilot_read_data;
  logic         solver_phasor_read_enable;
  logic [9:0]   solver_phasor_read_address;
  (* keep *)
  logic         solve_busy;
  logic         solve_done;
  logic [3:0]   solve_excluded;
  logic [255:0] cancel_gain;
  logic         response_start;
  logic [63:0]  response_delay;
  logic [383:0] response_gain;

  // response generator
  logic         response_phasor_read_enable;
  logic [9:0]   response_phasor_read_address;
  logic         response_busy;
  logic         status_sent;

  // packet decoder
  logic         pi_enable;
  logic         pi_write;
  logic [7:0]   pi_address;
  logic [31:0]  pi_write_data;
  logic [31:0]  pi_read_data;
  logic         table_write_enable;
  logic [9:0]   table_write_address;
  logic [23:0]  table_write_data;
  logic         table_write_busy;
  logic [31:0]  threshold;
  logic [2:0]   average_shift;
  logic [2:0]   margin_shift;
  logic [15:0]  gain_mantissa;
  logic [4:0]   gain_shift;
  logic         status_request;
  logic [255:0] status_words;

  // phasor table
  logic         phasor_enable;
  logic         phasor_write;
  logic [9:0]   phasor_address;
  logic [23:0]  phasor_read_data;

  logic         scan_in_unused;

  // reset tree, levels 0 and 1
  always_ff @(posedge clk_core) begin
    reset_pin_q <= ~rst_n;
    reset_tree_q <= reset_pin_q;
  end

  // Scan chains are stitched in the flow, which also drives scan_out.
  assign scan_out = 8'd0;
  assign scan_in_unused = ^scan_in;

  sample_input u_sample_input (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .sample_in_valid(sample_in_valid),
    .sample_in_frame(sample_in_frame),
    .sample_in_data(sample_in_data),
    .hw_write_enable(hw_write_enable),
    .hw_write_address(hw_write_address),
    .hw_write_data(hw_write_data),
    .dl_enable(dl_enable),
    .dl_write(dl_write),
    .dl_address(dl_address),
    .dl_write_data(dl_write_data),
    .dl_read_data(dl_read_data),
    .frame_start(frame_start),
    .window_full(window_full),
    .body_start(body_start),
    .cadence_error(cadence_error),
    .framing_error(framing_error),
    .exit_valid(exit_valid),
    .exit_first(exit_first),
    .exit_data(exit_data)
  );

  sram_1024x24 u_delay_line (
    .clk(clk_core),
    .enable(dl_enable),
    .write(dl_write),
    .address(dl_address),
    .write_data(dl_write_data),
    .read_data(dl_read_data)
  );

  // header window, the sample write wins over a correlator read
  assign header_window_enable = hw_write_enable | hw_read_enable;
  assign header_window_address = hw_write_enable ? hw_write_address : hw_read_address;

  sram_512x32 u_header_window (
    .clk(clk_core),
    .enable(header_window_enable),
    .write(hw_write_enable),
    .address(header_window_address),
    .write_data({8'h00, hw_write_data}),
    .read_data(header_window_read_data)
  );

  assign hw_read_data = header_window_read_data[23:0];
  assign header_window_unused = header_window_read_data[31:24];

  header_correlator #(
    .LANES(LANES)
  ) u_header_correlator (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .window_full(window_full),
    .hw_read_enable(hw_read_enable),
    .hw_read_address(hw_read_address),
    .hw_read_data(hw_read_data),
    .result_valid(result_valid),
    .result_lag(result_lag),
    .result_power(result_power),
    .correlation_done(correlation_done),
    .correlation_abort(correlation_abort)
  );

  delay_tracker u_delay_tracker (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_lag(result_lag),
    .result_power(result_power),
    .correlation_done(correlation_done),
    .correlation_abort(correlation_abort),
    .threshold(threshold),
    .average_shift(average_shift),
    .margin_shift(margin_shift),
    .pr_enable(pr_enable),
    .pr_write(pr_write),
    .pr_address(pr_address),
    .pr_write_data(pr_write_data),
    .pr_read_data(pr_read_data),
    .publish(publish),
    .slot_valid(slot_valid),
    .slot_delay(slot_delay),
    .slot_new(slot_new)
  );

  sram_256x32 u_profile_ram (
    .clk(clk_core),
    .enable(pr_enable),
    .write(pr_write),
    .address(pr_address),
    .write_data(pr_write_data),
    .read_data(pr_read_data)
  );

  gain_solver u_gain_solver (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .scan_en(scan_en),
    .bank_ready(bank_ready),
    .bank_index(bank_index),
    .bank_release(bank_release),
    .pilot_read_enable(pilot_read_enable),
    .pilot_read_address(pilot_read_address),
    .pilot_read_data(pilot_read_data),
    .phasor_read_enable(solver_phasor_read_enable),
    .phasor_read_address(solver_phasor_read_address),
    .phasor_read_data(phasor_read_data),
    .publish(publish),
    .slot_valid(slot_valid),
    .slot_delay(slot_delay),
    .slot_new(slot_new),
    .gain_mantissa(gain_mantissa),
    .gain_shift(gain_shift),
    .response_busy(response_busy),
    .table_write_busy(table_write_busy),
    .solve_busy(solve_busy),
    .solve_done(solve_done),
    .solve_excluded(solve_excluded),
    .cancel_gain(cancel_gain),
    .response_start(response_start),
    .response_delay(response_delay),
    .response_gain(response_gain)
  );

  header_canceller u_header_canceller (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .exit_valid(exit_valid),
    .exit_first(exit_first),
    .exit_data(exit_data),
    .publish(publish),
    .slot_valid(slot_valid),
    .slot_delay(slot_delay),
    .cancel_gain(cancel_gain),
    .body_out_valid(body_out_valid),
    .body_out_frame(body_out_frame),
    .body_out_data(body_out_data)
  );

  response_generator u_response_generator (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .scan_en(scan_en),
    .response_start(response_start),
    .response_delay(response_delay),
    .response_gain(response_gain),
    .phasor_read_enable(response_phasor_read_enable),
    .phasor_read_address(response_phasor_read_address),
    .phasor_read_data(phasor_read_data),
    .status_request(status_request),
    .status_words(status_words),
    .response_busy(response_busy),
    .status_sent(status_sent),
    .response_out_valid(response_out_valid),
    .response_out_ready(response_out_ready),
    .response_out_tag(response_out_tag),
    .response_out_last(response_out_last),
    .response_out_data(response_out_data)
  );

  packet_decoder u_packet_decoder (
    .clk(clk_core),
    .reset_in(reset_tree_q),
    .pilot_in_valid(pilot_in_valid),
    .pilot_in_ready(pilot_in_ready),
    .pilot_in_tag(pilot_in_tag),
    .pilot_in_last(pilot_in_last),
    .pilot_in_data(pilot_in_data),
    .pi_enable(pi_enable),
    .pi_write(pi_write),
    .pi_address(pi_address),
    .pi_write_data(pi_write_data),
    .pi_read_data(pi_read_data),
    .pilot_read_enable(pilot_read_enable),
    .pilot_read_address(pilot_read_address),
    .pilot_read_data(pilot_read_data),
    .bank_ready(bank_ready),
    .bank_index(bank_index),
    .bank_release(bank_release),
    .table_write_enable(table_write_enable),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_busy(table_write_busy),
    .solve_busy(solve_busy),
    .response_busy(response_busy),
    .frame_start(frame_start),
    .body_start(body_start),
    .cadence_error(cadence_error),
    .framing_error(framing_error),
    .publish(publish),
    .slot_valid(slot_valid),
    .slot_delay(slot_delay),
    .solve_done(solve_done),
    .solve_excluded(solve_excluded),
    .threshold(threshold),
    .average_shift(average_shift),
    .margin_shift(margin_shift),
    .gain_mantissa(gain_mantissa),
    .gain_shift(gain_shift),
    .status_request(status_request),
    .status_words(status_words),
    .status_sent(status_sent)
  );

  sram_256x32 u_pilot_ram (
    .clk(clk_core),
    .enable(pi_enable),
    .write(pi_write),
    .address(pi_address),
    .write_data(pi_write_data),
    .read_data(pi_read_data)
  );

  // phasor table: solver, then response generator, then configuration writes
  always_comb begin
    if (solve_busy) begin
      phasor_enable = solver_phasor_read_enable;
      phasor_write = 1'b0;
      phasor_address = solver_phasor_read_address;
    end else if (response_busy) begin
      phasor_enable = response_phasor_read_enable;
      phasor_write = 1'b0;
      phasor_address = response_phasor_read_address;
    end else begin
      phasor_enable = table_write_enable;
      phasor_write = table_write_enable;
      phasor_address = table_write_address;
    end
  end

  sram_1024x24 u_phasor_table (
    .clk(clk_core),
    .enable(phasor_enable),
    .write(phasor_write),
    .address(phasor_address),
    .write_data(table_write_data),
    .read_data(phasor_read_data)
  );

  // A read or write that loses the mux would be dropped without a trace.
  always_ff @(posedge clk_core) begin
    if (!reset_tree_q) begin
      assert (!(table_write_enable && (solve_busy || response_busy)));
      assert (!(solver_phasor_read_enable && !solve_busy));
      assert (!(response_phasor_read_enable && (solve_busy || !response_busy)));
    end
  end

endmodule
