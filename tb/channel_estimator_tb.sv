// Top-level testbench of the channel estimator

`timescale 1ns / 1ps

module channel_estimator_tb;

  import channel_estimator_pkg::*;

  localparam int SLOT_CYCLES = 10;
  localparam int LATENCY = 10240;
  localparam int WINDOW_SAMPLES = 512;
  localparam int STATUS_WORDS = 8;
  localparam int RESPONSE_LIMIT = 42000;
  localparam int DELAYS_READY_LIMIT = 10240;
  localparam int DELAYS_READY_CYCLES = 7802;
  localparam int INITIAL_RESET = 16;
  localparam int MESSAGE_LIMIT = 40;

  typedef struct packed {
    int cycle;
    bit mark;
    logic [23:0] data;
  } sample_event_t;

  typedef struct packed {
    int earliest;
    bit tag;
    bit last;
    logic [31:0] data;
  } pilot_word_t;

  typedef struct packed {
    int entry_cycle;
    int exit_cycle;
    bit first;
    bit optional;
    logic [23:0] data;
  } body_entry_t;

  // Design under test
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic sample_in_valid = 1'b0;
  logic sample_in_frame = 1'b0;
  logic [23:0] sample_in_data = '0;
  logic body_out_valid;
  logic body_out_frame;
  logic [23:0] body_out_data;
  logic pilot_in_valid = 1'b0;
  logic pilot_in_ready;
  logic pilot_in_tag = 1'b0;
  logic pilot_in_last = 1'b0;
  logic [31:0] pilot_in_data = '0;
  logic response_out_valid;
  logic response_out_ready = 1'b0;
  logic response_out_tag;
  logic response_out_last;
  logic [31:0] response_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  channel_estimator dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .sample_in_valid(sample_in_valid),
    .sample_in_frame(sample_in_frame),
    .sample_in_data(sample_in_data),
    .body_out_valid(body_out_valid),
    .body_out_frame(body_out_frame),
    .body_out_data(body_out_data),
    .pilot_in_valid(pilot_in_valid),
    .pilot_in_ready(pilot_in_ready),
    .pilot_in_tag(pilot_in_tag),
    .pilot_in_last(pilot_in_last),
    .pilot_in_data(pilot_in_data),
    .response_out_valid(response_out_valid),
    .response_out_ready(response_out_ready),
    .response_out_tag(response_out_tag),
    .response_out_last(response_out_last),
    .response_out_data(response_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run description
  string run_name = "";
  bit from_files = 1'b0;
  int end_cycle = 0;
  sample_event_t samples[$];
  pilot_word_t pilot_words[$];
  logic [23:0] body_expected[$];
  logic [33:0] response_expected[$];
  logic [33:0] response_mask[$];
  int reset_start[$];
  int reset_length[$];
  bit ready_random = 1'b0;
  int ready_percent = 100;
  int unsigned ready_state = 32'h1;
  bit gaps_random = 1'b0;
  int gap_percent = 100;
  int unsigned gap_state = 32'h1;
  bit stepping_b = 1'b0;
  int stall_after_words[$];
  int stall_until[$];
  int response_stall_start[$];
  int response_stall_length[$];
  int quiet_from[$];
  int quiet_until[$];
  logic [63:0] hex_lines[$];

  // Cases played in one run, each from its own reset
  string segment_name[$];
  int segment_begin[$];
  int segment_end[$];
  int segment_body[$];
  int segment_responses[$];
  int segment_pilots[$];
  bit segment_ready_random[$];
  int segment_ready_percent[$];
  int unsigned segment_ready_seed[$];
  bit segment_gaps_random[$];
  int segment_gap_percent[$];
  int unsigned segment_gap_seed[$];
  bit segment_stepping_b[$];
  int segment_free_frames[$];

  // Clock
  real period_ns = 13.227;
  int cycle = -INITIAL_RESET;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 13.227;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Messages and errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    else if (errors == MESSAGE_LIMIT + 1) begin
      $display("ERROR cycle %0d: further errors not shown", cycle);
    end
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit roll(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // Case files
  task automatic load_hex(input string path);
    int fd;
    string line;
    logic [63:0] value;
    hex_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h", value) == 1) hex_lines.push_back(value);
    end
    $fclose(fd);
  endtask

  // Case cycle 0 of this case falls in run cycle offset.
  task automatic load_case(input string name, input int offset);
    string folder;
    string line;
    string key;
    string mode;
    int fd;
    int first;
    int second;
    int seed;
    int sample_start = 0;
    int samples_before;
    int pilots_before;
    int body_before;
    int responses_before;
    int masks_before;
    int counts[string];
    bit ready_mode = 1'b0;
    int ready_level = 100;
    int unsigned ready_seed = 32'h1;
    bit gaps_mode = 1'b0;
    int gap_level = 100;
    int unsigned gap_seed = 32'h1;
    bit stepping_mode = 1'b0;
    folder = {"tests/cases/", name, "/"};
    from_files = 1'b1;

    fd = $fopen({folder, "case.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %scase.txt", folder));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%s", key) != 1) continue;
      if (key == "reset") begin
        void'($sscanf(line, "%s %d %d", key, first, second));
        reset_start.push_back(first + offset);
        reset_length.push_back(second);
      end
      else if (key == "response_stall") begin
        void'($sscanf(line, "%s %d %d", key, first, second));
        response_stall_start.push_back(first + offset);
        response_stall_length.push_back(second);
      end
      else if (key == "response_ready" || key == "pilot_gaps") begin
        mode = "";
        first = 100;
        seed = 1;
        void'($sscanf(line, "%s %s %d %d", key, mode, first, seed));
        if (key == "response_ready") begin
          ready_mode = (mode == "random");
          ready_level = first;
          ready_seed = 32'(seed) * 32'd2654435761 + 32'd1;
        end
        else begin
          gaps_mode = (mode == "random");
          gap_level = first;
          gap_seed = 32'(seed) * 32'd2654435761 + 32'd7;
        end
      end
      else if (key == "stepping") begin
        mode = "";
        void'($sscanf(line, "%s %s", key, mode));
        if (mode != "A" && mode != "B") fail($sformatf("%s case.txt gives stepping %s", name, mode));
        stepping_mode = (mode == "B");
      end
      else if (key != "about") begin
        if ($sscanf(line, "%s %d", key, first) == 2) counts[key] = first;
      end
    end
    $fclose(fd);

    if (counts.exists("sample_start")) sample_start = counts["sample_start"];
    if (counts.exists("end_cycle")) end_cycle = counts["end_cycle"] + offset;
    else fail("case.txt has no end_cycle");

    samples_before = samples.size();
    pilots_before = pilot_words.size();
    body_before = body_expected.size();
    responses_before = response_expected.size();
    masks_before = response_mask.size();

    // Samples on the ten-cycle grid
    load_hex({folder, "samples.hex"});
    foreach (hex_lines[k]) begin
      samples.push_back('{offset + sample_start + SLOT_CYCLES * k, hex_lines[k][24], hex_lines[k][23:0]});
    end

    load_hex({folder, "pilots.hex"});
    foreach (hex_lines[k]) begin
      pilot_words.push_back('{offset + int'(hex_lines[k][63:40]), hex_lines[k][33], hex_lines[k][32], hex_lines[k][31:0]});
    end

    load_hex({folder, "body.hex"});
    foreach (hex_lines[k]) body_expected.push_back(hex_lines[k][23:0]);

    load_hex({folder, "response.hex"});
    foreach (hex_lines[k]) response_expected.push_back(hex_lines[k][33:0]);

    load_hex({folder, "response_mask.hex"});
    foreach (hex_lines[k]) response_mask.push_back(hex_lines[k][33:0]);

    // Line counts against case.txt
    if (counts.exists("sample_count") && counts["sample_count"] != samples.size() - samples_before)
      fail($sformatf("%s samples.hex has %0d lines, case.txt says %0d", name, samples.size() - samples_before, counts["sample_count"]));
    if (counts.exists("pilot_word_count") && counts["pilot_word_count"] != pilot_words.size() - pilots_before)
      fail($sformatf("%s pilots.hex has %0d lines, case.txt says %0d", name, pilot_words.size() - pilots_before, counts["pilot_word_count"]));
    if (counts.exists("body_count") && counts["body_count"] != body_expected.size() - body_before)
      fail($sformatf("%s body.hex has %0d lines, case.txt says %0d", name, body_expected.size() - body_before, counts["body_count"]));
    if (counts.exists("response_word_count") && counts.exists("status_word_count")
        && counts["response_word_count"] + counts["status_word_count"] != response_expected.size() - responses_before)
      fail($sformatf("%s response.hex has %0d lines, case.txt says %0d response and %0d status words", name,
                     response_expected.size() - responses_before, counts["response_word_count"], counts["status_word_count"]));
    if (response_mask.size() - masks_before != response_expected.size() - responses_before)
      fail($sformatf("%s response_mask.hex has %0d lines, response.hex %0d", name, response_mask.size() - masks_before,
                     response_expected.size() - responses_before));

    segment_name.push_back(name);
    segment_begin.push_back(offset - INITIAL_RESET);
    segment_end.push_back(end_cycle);
    segment_body.push_back(body_expected.size());
    segment_responses.push_back(response_expected.size());
    segment_pilots.push_back(pilot_words.size());
    segment_ready_random.push_back(ready_mode);
    segment_ready_percent.push_back(ready_level);
    segment_ready_seed.push_back(ready_seed);
    segment_gaps_random.push_back(gaps_mode);
    segment_gap_percent.push_back(gap_level);
    segment_gap_seed.push_back(gap_seed);
    segment_stepping_b.push_back(stepping_mode);
    segment_free_frames.push_back(0);
  endtask

  // A list of cases plays them one after another, each after a reset as long
  // as the initial one, so that each sees the block as it is after power-up.
  task automatic load_cases(input string names);
    string name;
    int offset;
    int from;
    from = 0;
    offset = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names.substr(i, i) != ",") continue;
      name = names.substr(from, i - 1);
      from = i + 1;
      if (segment_name.size() > 0) begin
        reset_start.push_back(end_cycle + 1);
        reset_length.push_back(INITIAL_RESET);
        offset = end_cycle + 1 + INITIAL_RESET;
      end
      load_case(name, offset);
    end
  endtask

  int segment_next = 0;
  int segment_checked = 0;

  // Response frames whose place among the status replies is left to the
  // design. They have no lines among the expected words, and their data is
  // not checked.
  int free_frames = 0;
  int free_frames_built = 0;

  function automatic void apply_segment(int c);
    if (segment_next >= segment_begin.size() || c != segment_begin[segment_next]) return;
    ready_random = segment_ready_random[segment_next];
    ready_percent = segment_ready_percent[segment_next];
    ready_state = segment_ready_seed[segment_next];
    gaps_random = segment_gaps_random[segment_next];
    gap_percent = segment_gap_percent[segment_next];
    gap_state = segment_gap_seed[segment_next];
    stepping_b = segment_stepping_b[segment_next];
    free_frames = segment_free_frames[segment_next];
    segment_next++;
  endfunction

  // Directed stimulus
  int unsigned stimulus_state = 32'h2545F491;

  function automatic logic [11:0] random_component(int limit);
    int value;
    value = int'(next_random(stimulus_state) % (2 * limit + 1)) - limit;
    return value[11:0];
  endfunction

  // Samples 0 to 511 are kept to a few LSBs, so no lag reaches the default
  // threshold and the body leaves unchanged because no slot ever becomes valid.
  task automatic add_frame(input int start, input int count);
    logic [23:0] data;
    int limit;
    for (int i = 0; i < count; i++) begin
      limit = (i < WINDOW_SAMPLES) ? 7 : 2047;
      data = {random_component(limit), random_component(limit)};
      samples.push_back('{start + SLOT_CYCLES * i, i == 0, data});
    end
  endtask

  task automatic add_sample(input int at, input bit mark);
    samples.push_back('{at, mark, {random_component(2047), random_component(2047)}});
  endtask

  task automatic add_word(input int earliest, input bit tag, input bit last, input logic [31:0] data);
    pilot_words.push_back('{earliest, tag, last, data});
  endtask

  task automatic add_status_read(input int earliest);
    add_word(earliest, 1'b1, 1'b1, 32'h3000_0000);
  endtask

  task automatic expect_word(input logic [33:0] word, input logic [33:0] mask);
    response_expected.push_back(word);
    response_mask.push_back(mask);
  endtask

  localparam logic [31:0] DEFAULT_REGISTERS = 32'h0100_0812;

  // Register write of no registers, the word that opens traffic after a reset
  localparam logic [31:0] FLUSH_WORD = 32'h1000_0000;

  // Word 6 is masked here, because the status checks hold it to its exact value.
  task automatic expect_reply(input int published, input logic [31:0] errors_word, input logic [31:0] registers, input int words);
    logic [31:0] reply [STATUS_WORDS];
    reply[0] = {16'h5C00, 16'(published)};
    reply[1] = '0;
    reply[2] = '0;
    reply[3] = '0;
    reply[4] = errors_word;
    reply[5] = '0;
    reply[6] = '0;
    reply[7] = registers;
    for (int w = 0; w < words; w++) begin
      expect_word({w == STATUS_WORDS - 1, 1'b1, reply[w]}, (w == 6) ? 34'h3_0000_0000 : 34'h3_FFFF_FFFF);
    end
  endtask

  // An off-grid valid closes frame B, then the counters are cleared by a reset.
  // Frame C1 is cut short by an on-grid mark, C2 is flushed by an off-grid mark,
  // and C3 stops early. After another reset, the full frame D pauses for two
  // slots and then sends a sample without the mark.
  task automatic build_framing_errors();
    int b0;
    int reset_cycle;
    int c0;
    int c2;
    int c3;
    int d0;

    b0 = 20;
    add_status_read(0);
    add_frame(b0, 570);
    add_sample(b0 + 5695, 1'b0);
    add_status_read(b0 + 16200);
    expect_reply(1, 32'h0100_0000, DEFAULT_REGISTERS, STATUS_WORDS);

    reset_cycle = b0 + 16800;
    reset_start.push_back(reset_cycle);
    reset_length.push_back(5);

    c0 = reset_cycle + 20;
    c2 = c0 + 4700;
    c3 = c2 + 14003;
    add_status_read(reset_cycle + 8);
    add_frame(c0, 470);
    add_frame(c2, 1401);
    add_frame(c3, 520);
    add_status_read(c3 + 16000);
    expect_reply(2, 32'h0201_0000, DEFAULT_REGISTERS, STATUS_WORDS);

    reset_cycle = c3 + 16500;
    reset_start.push_back(reset_cycle);
    reset_length.push_back(4);

    d0 = reset_cycle + 17;
    add_status_read(reset_cycle + 7);
    add_frame(d0, FRAME_SAMPLES);
    add_sample(d0 + SLOT_CYCLES * (FRAME_SAMPLES + 2), 1'b0);
    add_status_read(d0 + 52400);
    expect_reply(1, 32'h0001_0000, DEFAULT_REGISTERS, STATUS_WORDS);

    end_cycle = d0 + 52800;
  endtask

  // Reset lands while body samples leave, a status reply waits on
  // response_out_ready and a pilot frame is half sent. Each interface is used
  // again in the first cycle after the reset.
  task automatic build_reset_alone();
    int reset_cycle;
    int reset_cycles;
    int resume;

    reset_cycle = 14997;
    reset_cycles = 6;
    resume = reset_cycle + reset_cycles + 3;
    reset_start.push_back(reset_cycle);
    reset_length.push_back(reset_cycles);

    // frame A runs into the reset, frame B starts on the first cycle after it
    add_frame(20, (reset_cycle + 3 - 20) / SLOT_CYCLES + 1);
    add_frame(resume, 720);

    // register write, two replies before the reset, pilots across it
    add_status_read(0);
    add_word(2, 1'b1, 1'b0, 32'h1002_0001);
    add_word(2, 1'b1, 1'b0, 32'h0000_0005);
    add_word(2, 1'b1, 1'b1, 32'h0000_0003);
    add_status_read(13600);
    add_status_read(14300);
    for (int n = 0; n < PILOTS; n++) begin
      int earliest;
      earliest = (n < 60) ? 14400 : (n == 60) ? reset_cycle : reset_cycle + 3;
      add_word(earliest, 1'b0, n == PILOTS - 1, {random_component(2047), 4'h0, random_component(2047), 4'h0});
    end
    add_status_read(32600);

    expect_reply(1, 32'h0000_0000, 32'h0100_0835, STATUS_WORDS);
    expect_reply(1, 32'h0000_0000, 32'h0100_0835, 3);
    expect_reply(1, 32'h0100_0000, DEFAULT_REGISTERS, STATUS_WORDS);
    stall_after_words.push_back(STATUS_WORDS + 3);
    stall_until.push_back(resume - 1);

    // second reset with the last word of a reply held on the port
    reset_cycle = 33100;
    reset_cycles = 4;
    resume = reset_cycle + reset_cycles + 3;
    reset_start.push_back(reset_cycle);
    reset_length.push_back(reset_cycles);
    add_status_read(33000);
    add_word(resume, 1'b1, 1'b1, FLUSH_WORD);
    add_status_read(resume);
    expect_reply(1, 32'h0100_0000, DEFAULT_REGISTERS, STATUS_WORDS - 1);
    expect_reply(0, 32'h0000_0000, DEFAULT_REGISTERS, STATUS_WORDS);
    stall_after_words.push_back(2 * STATUS_WORDS + 3 + STATUS_WORDS - 1);
    stall_until.push_back(resume - 1);

    // Third reset with the sender idle, which sends no flush word. Its status
    // read ends the discard and must go unanswered, and the read after it is
    // answered. A flush word that arrives outside the discard changes nothing.
    reset_cycle = 33300;
    reset_cycles = 4;
    resume = reset_cycle + reset_cycles + 3;
    reset_start.push_back(reset_cycle);
    reset_length.push_back(reset_cycles);
    add_status_read(resume);
    quiet_from.push_back(resume);
    quiet_until.push_back(resume + 200);
    add_status_read(resume + 200);
    expect_reply(0, 32'h0000_0000, DEFAULT_REGISTERS, STATUS_WORDS);
    add_word(resume + 300, 1'b1, 1'b1, FLUSH_WORD);
    add_status_read(resume + 300);
    expect_reply(0, 32'h0000_0000, DEFAULT_REGISTERS, STATUS_WORDS);

    end_cycle = 33800;
  endtask

  localparam int STREAM_READS = 1000;
  localparam int PILOT_SCALE = 8192;
  localparam logic [31:0] STREAM_REGISTERS = 32'h0100_0810;

  // Standard phasor table. The two entries that fall on a half take the
  // values that the specification gives for them.
  task automatic add_phasor_table(input int earliest);
    real angle;
    int cosine;
    int sine;
    add_word(earliest, 1'b1, 1'b0, {4'h2, 12'(QUARTER), 16'h0000});
    for (int r = 0; r < QUARTER; r++) begin
      angle = 2.0 * 3.141592653589793 * r / CARRIERS;
      cosine = int'(2047.0 * $cos(angle));
      sine = int'(2047.0 * $sin(angle));
      if (r == 315) sine = 1024;
      if (r == 630) cosine = 1023;
      add_word(earliest + 1 + r, 1'b1, r == QUARTER - 1, {8'h00, cosine[11:0], sine[11:0]});
    end
  endtask

  // One frame through two echoes publishes delays 40 and 170. Its pilot frame
  // follows the publication, and the solve ends after body sample 255 has
  // left, so the canceller's gains are still zero and the body leaves
  // unchanged. Back-to-back status reads start about 1,000 cycles before the
  // solve ends and go on for some 8,000 cycles of replies. No reply that
  // counts the solve may go ahead of the response frame.
  task automatic build_status_stream();
    int delays [2] = '{40, 170};
    real gain_real [2];
    real gain_imaginary [2];
    int chip;
    real angle;
    real sum_real;
    real sum_imaginary;
    int value_real;
    int value_imaginary;
    int mark;
    int pilot_start;
    int reads_start;
    logic [31:0] reply [STATUS_WORDS];
    logic [33:0] mask;

    gain_real[0] = 0.8 * $cos(0.7);
    gain_imaginary[0] = 0.8 * $sin(0.7);
    gain_real[1] = 0.5 * $cos(-2.2);
    gain_imaginary[1] = 0.5 * $sin(-2.2);

    // flush, threshold 3,000,000 and average shift 0, phasor table
    add_word(0, 1'b1, 1'b1, FLUSH_WORD);
    add_word(1, 1'b1, 1'b0, 32'h1002_0000);
    add_word(1, 1'b1, 1'b0, 32'd3_000_000);
    add_word(1, 1'b1, 1'b1, 32'h0000_0000);
    add_phasor_table(4);

    // frame of header chips at 600 through the echoes, random body
    mark = 1000;
    for (int n = 0; n < FRAME_SAMPLES; n++) begin
      sum_real = 0.0;
      sum_imaginary = 0.0;
      for (int p = 0; p < 2; p++) begin
        if (n - delays[p] >= 0 && n - delays[p] < HEADER_SAMPLES) begin
          chip = HEADER_CHIPS[n - delays[p]] ? -600 : 600;
          sum_real += chip * gain_real[p];
          sum_imaginary += chip * gain_imaginary[p];
        end
      end
      value_real = int'(sum_real);
      value_imaginary = int'(sum_imaginary);
      if (n >= HEADER_SAMPLES) begin
        value_real += int'($signed(random_component(700)));
        value_imaginary += int'($signed(random_component(700)));
      end
      samples.push_back('{mark + SLOT_CYCLES * n, n == 0, {value_real[11:0], value_imaginary[11:0]}});
    end

    // pilots of the same channel at K = 2^13
    pilot_start = mark + 12500;
    for (int n = 0; n < PILOTS; n++) begin
      sum_real = 0.0;
      sum_imaginary = 0.0;
      for (int p = 0; p < 2; p++) begin
        angle = -2.0 * 3.141592653589793 * PILOT_SPACING * n * delays[p] / CARRIERS;
        sum_real += PILOT_SCALE * (gain_real[p] * $cos(angle) - gain_imaginary[p] * $sin(angle));
        sum_imaginary += PILOT_SCALE * (gain_real[p] * $sin(angle) + gain_imaginary[p] * $cos(angle));
      end
      value_real = int'(sum_real);
      value_imaginary = int'(sum_imaginary);
      add_word(pilot_start + n, 1'b0, n == PILOTS - 1, {value_real[15:0], value_imaginary[15:0]});
    end
    free_frames_built = 1;

    // Every reply shows the publication, slots 0 and 1 and no error. Word 5
    // reads 0 solves in the first reply and 1 in the last, and between them
    // the bench only holds it to the response frames already sent.
    reads_start = pilot_start + PILOTS + 3800;
    reply[0] = 32'h5C00_0001;
    reply[1] = 32'h0000_0003;
    reply[2] = {8'd0, 8'd0, 8'(delays[1]), 8'(delays[0])};
    reply[3] = '0;
    reply[4] = '0;
    reply[5] = '0;
    reply[6] = '0;
    reply[7] = STREAM_REGISTERS;
    for (int r = 0; r < STREAM_READS; r++) begin
      add_status_read(reads_start);
      reply[5] = (r == STREAM_READS - 1) ? 32'h0001_0000 : 32'h0000_0000;
      for (int w = 0; w < STATUS_WORDS; w++) begin
        mask = 34'h3_FFFF_FFFF;
        if (w == 6) mask = 34'h3_0000_0000;
        if (w == 5 && r != 0 && r != STREAM_READS - 1) mask = 34'h3_0000_FFFF;
        expect_word({w == STATUS_WORDS - 1, 1'b1, reply[w]}, mask);
      end
    end

    end_cycle = 60000;
  endtask

  task automatic build_test(input string name);
    if (name == "framing_errors") build_framing_errors();
    else if (name == "reset_alone") build_reset_alone();
    else if (name == "status_stream") build_status_stream();
    else fail($sformatf("no directed test named %s", name));
  endtask

  // A list of directed tests plays like a list of cases. Each test is built
  // from its own cycle 0 and then moved to its place in the run.
  task automatic load_tests(input string names);
    string name;
    int offset;
    int from;
    int samples_before;
    int pilots_before;
    int responses_before;
    int resets_before;
    int stalls_before;
    int response_stalls_before;
    int quiet_before;
    from = 0;
    offset = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names.substr(i, i) != ",") continue;
      name = names.substr(from, i - 1);
      from = i + 1;
      if (segment_name.size() > 0) begin
        reset_start.push_back(end_cycle + 1);
        reset_length.push_back(INITIAL_RESET);
        offset = end_cycle + 1 + INITIAL_RESET;
      end
      samples_before = samples.size();
      pilots_before = pilot_words.size();
      responses_before = response_expected.size();
      resets_before = reset_start.size();
      stalls_before = stall_after_words.size();
      response_stalls_before = response_stall_start.size();
      quiet_before = quiet_from.size();
      free_frames_built = 0;
      build_test(name);

      // move the test to its offset
      for (int k = samples_before; k < samples.size(); k++) samples[k].cycle += offset;
      for (int k = pilots_before; k < pilot_words.size(); k++) pilot_words[k].earliest += offset;
      for (int k = resets_before; k < reset_start.size(); k++) reset_start[k] += offset;
      for (int k = stalls_before; k < stall_after_words.size(); k++) begin
        stall_after_words[k] += responses_before;
        stall_until[k] += offset;
      end
      for (int k = response_stalls_before; k < response_stall_start.size(); k++) response_stall_start[k] += offset;
      for (int k = quiet_before; k < quiet_from.size(); k++) begin
        quiet_from[k] += offset;
        quiet_until[k] += offset;
      end
      end_cycle += offset;

      segment_name.push_back(name);
      segment_begin.push_back(offset - INITIAL_RESET);
      segment_end.push_back(end_cycle);
      segment_body.push_back(0);
      segment_responses.push_back(response_expected.size());
      segment_pilots.push_back(pilot_words.size());
      segment_ready_random.push_back(1'b0);
      segment_ready_percent.push_back(100);
      segment_ready_seed.push_back(32'h1);
      segment_gaps_random.push_back(1'b0);
      segment_gap_percent.push_back(100);
      segment_gap_seed.push_back(32'h1);
      segment_stepping_b.push_back(1'b0);
      segment_free_frames.push_back(free_frames_built);
    end
  endtask

  // Run state
  int sample_next = 0;
  int pilot_next = 0;
  int body_seen = 0;
  int response_seen = 0;

  function automatic bit reset_driven(int c);
    if (c < 0) return 1'b1;
    foreach (reset_start[r]) begin
      if (c >= reset_start[r] && c < reset_start[r] + reset_length[r]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Outputs mean nothing until the initial reset has reached every unit
  localparam int FIRST_JUDGED = -INITIAL_RESET + 4;

  // Cycles in which the design is in reset and every port is closed
  function automatic bit reset_window(int c);
    if (c >= FIRST_JUDGED && c <= 2) return 1'b1;
    foreach (reset_start[r]) begin
      if (c >= reset_start[r] + 3 && c <= reset_start[r] + reset_length[r] + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Samples from the first low rst_n to the last reset cycle never reach a frame
  function automatic bit samples_dropped(int c);
    if (c <= 2) return 1'b1;
    foreach (reset_start[r]) begin
      if (c >= reset_start[r] && c <= reset_start[r] + reset_length[r] + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Cycles from the second reset cycle on, when every register holds its reset value
  function automatic bit registers_reset(int c);
    if (c >= FIRST_JUDGED && c <= 2) return 1'b1;
    foreach (reset_start[r]) begin
      if (c >= reset_start[r] + 4 && c <= reset_start[r] + reset_length[r] + 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit reset_begins(int c);
    foreach (reset_start[r]) begin
      if (c == reset_start[r]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit gating_begins(int c);
    foreach (reset_start[r]) begin
      if (c == reset_start[r] + 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ready_due(int c);
    if (c == 4) return 1'b1;
    foreach (reset_start[r]) begin
      if (c == reset_start[r] + reset_length[r] + 4) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sample input, as the specification frames it
  typedef enum int {NO_GRID, OPEN, COMPLETE, CLOSED} input_state_t;

  input_state_t input_state = NO_GRID;
  int grid_origin = 0;
  int frame_index = 0;
  bit previous_frame = 1'b0;
  int cadence_count = 0;
  int framing_count = 0;
  body_entry_t in_flight[$];

  function automatic void accept_sample(int c, logic [23:0] data);
    if (frame_index >= HEADER_SAMPLES) begin
      in_flight.push_back('{c, c + LATENCY, frame_index == HEADER_SAMPLES, 1'b0, data});
    end
    frame_index++;
    if (frame_index == FRAME_SAMPLES) input_state = COMPLETE;
  endfunction

  function automatic void start_frame(int c, logic [23:0] data);
    input_state = OPEN;
    previous_frame = 1'b1;
    frame_index = 0;
    accept_sample(c, data);
  endfunction

  // Samples that would have left within three cycles of the mark may still
  // appear, because the mark reaches the flush through the input register.
  function automatic void flush_in_flight(int c);
    while (in_flight.size() > 0 && in_flight[$].exit_cycle > c + 3) void'(in_flight.pop_back());
    foreach (in_flight[k]) begin
      if (in_flight[k].exit_cycle > c) in_flight[k].optional = 1'b1;
    end
  endfunction

  function automatic void track_input(int c, bit valid, bit mark, logic [23:0] data);
    bit on_grid;

    if (reset_begins(c)) begin
      while (in_flight.size() > 0 && in_flight[$].exit_cycle >= c + 3) void'(in_flight.pop_back());
      input_state = NO_GRID;
      previous_frame = 1'b0;
      cadence_count = 0;
      framing_count = 0;
    end
    if (samples_dropped(c)) return;

    if (input_state == NO_GRID) begin
      if (valid && mark) begin
        grid_origin = c;
        start_frame(c, data);
      end
      return;
    end

    on_grid = ((c - grid_origin) % SLOT_CYCLES) == 0;
    if (valid && mark && on_grid) begin
      if (previous_frame && input_state != COMPLETE && frame_index != FRAME_SAMPLES) framing_count++;
      start_frame(c, data);
    end
    else if (valid && mark) begin
      cadence_count++;
      flush_in_flight(c);
      grid_origin = c;
      start_frame(c, data);
    end
    else if (valid && !on_grid) begin
      cadence_count++;
      input_state = CLOSED;
    end
    else if (on_grid && input_state == OPEN) begin
      if (valid) begin
        accept_sample(c, data);
      end
      else begin
        cadence_count++;
        input_state = CLOSED;
      end
    end
    else if (on_grid && input_state == COMPLETE && valid) begin
      framing_count++;
      input_state = CLOSED;
    end
  endfunction

  // Pilot interface, as the decoder frames it
  bit pilot_discard = 1'b1;
  int frame_words = 0;
  bit frame_tag = 1'b0;
  bit frame_mixed = 1'b0;
  int pilot_frame_done[$];
  bit pilot_frame_queued[$];

  function automatic void track_pilot(int c, pilot_word_t word);
    if (pilot_discard) begin
      if (word.last) pilot_discard = 1'b0;
      return;
    end
    if (frame_words == 0) begin
      frame_tag = word.tag;
      frame_mixed = 1'b0;
    end
    else if (word.tag != frame_tag) begin
      frame_mixed = 1'b1;
    end
    frame_words++;
    if (word.last) begin
      if (!frame_tag && !frame_mixed && frame_words == PILOTS) begin
        pilot_frame_queued.push_back(pilot_frame_done.size() > 0);
        pilot_frame_done.push_back(c);
      end
      frame_words = 0;
    end
  endfunction

  // Drivers
  bit offering = 1'b0;
  int last_accept = -1000000;

  task automatic drive_inputs(int c);
    apply_segment(c);
    rst_n = !reset_driven(c);

    while (sample_next < samples.size() && samples[sample_next].cycle < c) sample_next++;
    if (sample_next < samples.size() && samples[sample_next].cycle == c) begin
      sample_in_valid = 1'b1;
      sample_in_frame = samples[sample_next].mark;
      sample_in_data = samples[sample_next].data;
    end
    else begin
      sample_in_valid = 1'b0;
      sample_in_frame = 1'b0;
      sample_in_data = '0;
    end

    if (!offering && pilot_next < pilot_words.size()) begin
      if (c >= pilot_words[pilot_next].earliest && c > last_accept) begin
        offering = gaps_random ? roll(gap_state, gap_percent) : 1'b1;
      end
    end
    if (offering) begin
      pilot_in_valid = 1'b1;
      pilot_in_tag = pilot_words[pilot_next].tag;
      pilot_in_last = pilot_words[pilot_next].last;
      pilot_in_data = pilot_words[pilot_next].data;
    end
    else begin
      pilot_in_valid = 1'b0;
      pilot_in_tag = 1'b0;
      pilot_in_last = 1'b0;
      pilot_in_data = '0;
    end

    if (ready_random) response_out_ready = roll(ready_state, ready_percent);
    else response_out_ready = 1'b1;
    foreach (stall_after_words[s]) begin
      if (response_seen >= stall_after_words[s] && c <= stall_until[s]) response_out_ready = 1'b0;
    end
    foreach (response_stall_start[s]) begin
      if (c >= response_stall_start[s] && c < response_stall_start[s] + response_stall_length[s]) response_out_ready = 1'b0;
    end
  endtask

  // Checks
  int latency_figure = 0;
  bit latency_seen = 1'b0;
  int delays_ready_max = 0;
  bit delays_ready_seen = 1'b0;
  int response_cycles_max = 0;
  bit response_cycles_seen = 1'b0;
  int queued_cycles_max = 0;
  int queued_frames = 0;
  int frame_position = 0;
  int reply_position = 0;
  int last_stall = -1000000;
  bit held = 1'b0;
  logic [33:0] held_word = '0;
  int replies_seen = 0;
  int frames_seen = 0;
  int frames_since_reset = 0;
  int replies_ahead = 0;
  int reply_published = 0;

  function automatic void check_pilot_transfer(int c);
    if (!(pilot_in_valid && pilot_in_ready)) return;
    track_pilot(c, pilot_words[pilot_next]);
    pilot_next++;
    offering = 1'b0;
    last_accept = c;
  endfunction

  function automatic void check_status_word(int position, logic [31:0] data);
    case (position)
      0: begin
        if (data[31:16] != 16'h5C00) fail($sformatf("status word 0 is %08h, expected 5C00xxxx", data));
        reply_published = int'(data[15:0]);
      end
      1: begin
        // Bit 31 is the late pilot flag of the B stepping and reads 0 in A0
        if (stepping_b && data[30:8] != '0) fail($sformatf("status word 1 is %08h, bits 30:8 must read 0", data));
        if (!stepping_b && data[31:8] != '0) fail($sformatf("status word 1 is %08h, bits 31:8 must read 0", data));
      end
      6: begin
        if (data[31:16] != '0) fail($sformatf("status word 6 is %08h, bits 31:16 must read 0", data));
        if (int'(data[15:0]) > DELAYS_READY_LIMIT) fail($sformatf("delays_ready_cycles %0d over %0d", data[15:0], DELAYS_READY_LIMIT));

        // The correlator and the tracker run fixed schedules, so every publication
        // comes the same number of cycles after its body_start.
        if (reply_published == 0 && data[15:0] != '0) fail($sformatf("status word 6 is %08h before any publication", data));
        if (reply_published != 0 && int'(data[15:0]) != DELAYS_READY_CYCLES) begin
          fail($sformatf("delays_ready_cycles %0d, expected %0d", data[15:0], DELAYS_READY_CYCLES));
        end
        delays_ready_seen = 1'b1;
        if (int'(data[15:0]) > delays_ready_max) delays_ready_max = int'(data[15:0]);
      end
      // A reply whose state shows a solve done goes after that solve's response frame
      5: if (int'(data[31:16]) > frames_since_reset) begin
        replies_ahead++;
        if (replies_ahead == 1) begin
          fail($sformatf("status word 5 is %08h, %0d solves done but %0d response frames sent since reset", data, data[31:16],
                         frames_since_reset));
        end
      end
      7: if (data[15:13] != '0 || data[7] || data[3]) fail($sformatf("status word 7 is %08h, unused bits must read 0", data));
      default: ;
    endcase
  endfunction

  function automatic void check_response(int c);
    logic [33:0] word;
    int start;
    bit queued;
    bit free_word;

    word = {response_out_last, response_out_tag, response_out_data};
    foreach (quiet_from[q]) begin
      if (response_out_valid && c >= quiet_from[q] && c <= quiet_until[q]) begin
        fail($sformatf("response_out_valid in cycle %0d, where no word may be offered (cycles %0d to %0d)", c, quiet_from[q], quiet_until[q]));
      end
    end
    if (held && !reset_window(c)) begin
      if (!response_out_valid) fail("response_out_valid fell before the word was accepted");
      else if (word != held_word) fail($sformatf("response word changed while held: %09h to %09h", held_word, word));
    end
    held = response_out_valid && !response_out_ready && !reset_window(c);
    held_word = word;
    if (response_out_valid && !response_out_ready) last_stall = c;
    if (!(response_out_valid && response_out_ready)) return;

    if ($isunknown(response_out_data)) fail("response_out_data unknown in a transfer");
    // Frames in free order have no place in response.hex
    free_word = !response_out_tag && free_frames > 0;
    if (!free_word) begin
      if (response_seen < response_expected.size()) begin
        if (((word ^ response_expected[response_seen]) & response_mask[response_seen]) != '0) begin
          fail($sformatf("response word %0d is %09h, expected %09h (mask %09h)", response_seen, word,
                         response_expected[response_seen], response_mask[response_seen]));
        end
      end
      else begin
        fail($sformatf("response word %0d (%09h) beyond the %0d expected", response_seen, word, response_expected.size()));
      end
      response_seen++;
    end

    if (!response_out_tag) begin
      if (reply_position != 0) fail($sformatf("response word inside a status reply at reply word %0d", reply_position));
      reply_position = 0;
      if (response_out_last != (frame_position == CARRIERS - 1)) begin
        fail($sformatf("response_out_last is %0d on response word %0d", response_out_last, frame_position));
      end
      if (response_out_last || frame_position == CARRIERS - 1) begin
        frames_seen++;
        frames_since_reset++;
        if (free_word) free_frames--;
        if (replies_ahead > 1) fail($sformatf("%0d status replies in all went ahead of this response frame", replies_ahead));
        replies_ahead = 0;
        frame_position = 0;
        if (pilot_frame_done.size() == 0) begin
          fail("response frame completed without a pilot frame to answer");
        end
        else begin
          start = pilot_frame_done.pop_front();
          queued = pilot_frame_queued.pop_front();

          // The limit holds for frames that found the response path idle. A frame
          // whose pilots came while an earlier response was still due waits for it
          // by design, so we only report its time.
          if (queued) queued_frames++;
          if (queued && c - start > queued_cycles_max) queued_cycles_max = c - start;
          if (last_stall < start && !queued) begin
            if (c - start > RESPONSE_LIMIT) fail($sformatf("response took %0d cycles from its last pilot", c - start));
            response_cycles_seen = 1'b1;
            if (c - start > response_cycles_max) response_cycles_max = c - start;
          end
        end
      end
      else begin
        frame_position++;
      end
    end
    else begin
      if (frame_position != 0) fail($sformatf("status word inside a response frame at word %0d", frame_position));
      frame_position = 0;
      check_status_word(reply_position, response_out_data);
      if (response_out_last != (reply_position == STATUS_WORDS - 1)) begin
        fail($sformatf("response_out_last is %0d on status word %0d", response_out_last, reply_position));
      end
      if (response_out_last || reply_position == STATUS_WORDS - 1) begin
        replies_seen++;
        reply_position = 0;
      end
      else begin
        reply_position++;
      end
    end
  endfunction

  function automatic void check_body(int c);
    body_entry_t entry;
    logic [23:0] expected;
    int latency;

    if (body_out_valid) begin
      if ($isunknown(body_out_data)) fail("body_out_data unknown in a transfer");
      while (in_flight.size() > 0 && in_flight[0].optional && in_flight[0].exit_cycle < c) void'(in_flight.pop_front());
      if (in_flight.size() == 0) begin
        fail($sformatf("body_out transfer %0d with no body sample in flight", body_seen));
      end
      else begin
        entry = in_flight.pop_front();
        latency = c - entry.entry_cycle;
        if (!latency_seen || (latency - LATENCY) * (latency - LATENCY) > (latency_figure - LATENCY) * (latency_figure - LATENCY)) begin
          latency_figure = latency;
        end
        latency_seen = 1'b1;
        if (latency != LATENCY) fail($sformatf("body sample from cycle %0d left after %0d cycles", entry.entry_cycle, latency));
        if (body_out_frame != entry.first) fail($sformatf("body_out_frame is %0d on the sample from cycle %0d", body_out_frame, entry.entry_cycle));
        expected = entry.data;
      end
      if (from_files) begin
        if (body_seen < body_expected.size()) expected = body_expected[body_seen];
        else fail($sformatf("body word %0d beyond the %0d expected", body_seen, body_expected.size()));
      end
      if (body_out_data != expected) fail($sformatf("body word %0d is %06h, expected %06h", body_seen, body_out_data, expected));
      body_seen++;
    end

    while (in_flight.size() > 0 && in_flight[0].exit_cycle < c - SLOT_CYCLES + 1) begin
      entry = in_flight.pop_front();
      if (!entry.optional) fail($sformatf("body sample from cycle %0d never left", entry.entry_cycle));
    end
  endfunction

  function automatic void check_reset(int c);
    if (reset_window(c)) begin
      if (pilot_in_ready !== 1'b0) fail("pilot_in_ready not low in reset");
      if (body_out_valid !== 1'b0) fail("body_out_valid not low in reset");
      if (response_out_valid !== 1'b0) fail("response_out_valid not low in reset");
    end
    if (registers_reset(c)) begin
      if (response_out_tag !== 1'b0 || response_out_last !== 1'b0) begin
        fail($sformatf("response_out_tag %0d and response_out_last %0d in reset, expected 0", response_out_tag, response_out_last));
      end
      if (body_out_frame !== 1'b0) fail("body_out_frame not low in reset");
    end
    if (c > 2 && $isunknown({body_out_valid, body_out_frame, pilot_in_ready, response_out_valid, response_out_tag, response_out_last})) begin
      fail("control output unknown after reset");
    end
    if (ready_due(c) && pilot_in_ready !== 1'b1) fail("pilot_in_ready still low one cycle after reset");
    if (gating_begins(c)) begin
      pilot_discard = 1'b1;
      frame_words = 0;
      pilot_frame_done.delete();
      pilot_frame_queued.delete();
      frame_position = 0;
      reply_position = 0;
      frames_since_reset = 0;
      replies_ahead = 0;
      held = 1'b0;
    end
  endfunction

  // End of each case but the last in a list
  function automatic void check_segment(int c);
    if (segment_checked >= segment_end.size() - 1 || c != segment_end[segment_checked]) return;
    if (from_files && body_seen != segment_body[segment_checked]) begin
      fail($sformatf("%s: %0d of %0d expected body words seen by its end", segment_name[segment_checked], body_seen, segment_body[segment_checked]));
    end
    if (response_seen != segment_responses[segment_checked]) begin
      fail($sformatf("%s: %0d of %0d expected response words seen by its end", segment_name[segment_checked], response_seen,
                     segment_responses[segment_checked]));
    end
    if (pilot_next != segment_pilots[segment_checked]) begin
      fail($sformatf("%s: %0d of %0d pilot words accepted by its end", segment_name[segment_checked], pilot_next, segment_pilots[segment_checked]));
    end
    if (free_frames != 0) fail($sformatf("%s: %0d response frames not seen by its end", segment_name[segment_checked], free_frames));
    $display("%s %s ends at cycle %0d with %0d errors so far", from_files ? "case" : "test", segment_name[segment_checked], c, errors);
    segment_checked++;
  endfunction

  // End of run
  task automatic finish_run();
    if (body_seen != body_expected.size() && from_files) begin
      fail($sformatf("%0d of %0d expected body words seen", body_seen, body_expected.size()));
    end
    foreach (in_flight[k]) begin
      if (!in_flight[k].optional && in_flight[k].exit_cycle <= end_cycle) begin
        fail($sformatf("body sample from cycle %0d never left", in_flight[k].entry_cycle));
      end
    end
    if (response_seen != response_expected.size()) begin
      fail($sformatf("%0d of %0d expected response words seen", response_seen, response_expected.size()));
    end
    if (pilot_next != pilot_words.size()) begin
      fail($sformatf("%0d of %0d pilot words accepted", pilot_next, pilot_words.size()));
    end
    if (free_frames != 0) fail($sformatf("%0d response frames not seen", free_frames));
    if (!from_files) begin
      if (!delays_ready_seen || delays_ready_max == 0) fail("no status reply reported a publication time");
    end

    $display("run %s: %0d body words, %0d response frames, %0d status replies, %0d cycles",
             run_name, body_seen, frames_seen, replies_seen, end_cycle);
    if (latency_seen) $display("FIGURE body_latency_cycles %0d", latency_figure);
    if (delays_ready_seen) $display("FIGURE delays_ready_cycles %0d", delays_ready_max);
    if (response_cycles_seen) $display("FIGURE response_cycles %0d", response_cycles_max);
    if (queued_frames > 0) $display("%0d frames queued behind an earlier response took up to %0d cycles", queued_frames, queued_cycles_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Main loop
  string test_name;

  initial begin
    if ($value$plusargs("case=%s", run_name)) begin
      load_cases(run_name);
    end
    else if ($value$plusargs("test=%s", test_name)) begin
      run_name = test_name;
      load_tests(test_name);
    end
    else begin
      fail("give +case=NAME or +test=NAME");
    end
    if (errors != 0) begin
      $display("BENCH FAIL (run not set up)");
      $finish;
    end

    forever begin
      @(negedge clk_core);
      drive_inputs(cycle);
      if (cycle >= FIRST_JUDGED) begin
        check_reset(cycle);
        check_pilot_transfer(cycle);
        check_response(cycle);
        check_body(cycle);
      end
      track_input(cycle, sample_in_valid, sample_in_frame, sample_in_data);
      check_segment(cycle);
      if (cycle == end_cycle) finish_run();
      cycle++;
    end
  end

  // Watchdog
  initial begin
    #1;
    #((real'(end_cycle) + INITIAL_RESET + 1000.0) * period_ns);
    $display("ERROR watchdog: run did not reach cycle %0d", end_cycle);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
