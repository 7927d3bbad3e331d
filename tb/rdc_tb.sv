// Ankaa-RDC top-level testbench

`timescale 1ns / 1ps

module rdc_tb;

  import rdc_pkg::*;
  import rdc_tb_model_pkg::*;

  typedef logic [FRAME_BITS-1:0] frame_t;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 240.0;
  localparam real WATCHDOG_NS = 12_000_000.0;
  localparam real SLOW_PERIOD_NS = 20.0;
  localparam int OUTPUT_BOUND = 250;
  localparam int SEGMENT_WORDS = SEGMENT_STEPS / WORD_BITS;
  localparam int CASE_CYCLES_MAX = 32768;
  localparam int CASE_WORDS_MAX = 8192;
  localparam int ERROR_LIMIT = 60;

  // Ring commands and result flags
  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ = 4'h2;
  localparam logic [3:0] RESULT_DONE = 4'b1000;
  localparam logic [3:0] RESULT_DROPPED = 4'b0100;
  localparam logic [3:0] RESULT_OVERRUN = 4'b0010;

  // Register map
  localparam logic [ADDR_BITS-1:0] ADDR_ID = 12'h000;
  localparam logic [ADDR_BITS-1:0] ADDR_CTRL = 12'h001;
  localparam logic [ADDR_BITS-1:0] ADDR_STATUS = 12'h002;
  localparam logic [DATA_BITS-1:0] CTRL_RESET = 32'h0000_0033;

  localparam frame_t NO_REQUEST = '0;

  // Responses loaded by the neighbour nodes at each update
  localparam frame_t UPSTREAM_MARK = 48'h5A5A_0123_4567;
  localparam frame_t DOWNSTREAM_MARK = 48'hA5A5_89AB_CDEF;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real clk_period_ns = 7.04;
  real ring_phase_ns = 0.0;
  real last_clk_rise_ns = 0.0;
  real last_ring_rise_ns = 0.0;
  int core_cycle = -2;

  // Pins
  logic in_valid [2];
  logic [SAMPLE_BITS-1:0] in_sample [2];
  logic in_defect [2];
  logic [INDEX_BITS-1:0] in_index [2];
  logic out_valid [2];
  logic [WORD_BITS-1:0] out_word [2];
  logic ring_in;
  logic ring_update;
  logic ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  rdc dut (
    .clk(clk),
    .rst_n(rst_n),
    .a_in_valid(in_valid[0]),
    .a_in_sample(in_sample[0]),
    .a_in_defect(in_defect[0]),
    .a_in_index(in_index[0]),
    .b_in_valid(in_valid[1]),
    .b_in_sample(in_sample[1]),
    .b_in_defect(in_defect[1]),
    .b_in_index(in_index[1]),
    .a_out_valid(out_valid[0]),
    .a_out_word(out_word[0]),
    .b_out_valid(out_valid[1]),
    .b_out_word(out_word[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  bit outputs_watched = 1'b0;
  bit test_started = 1'b0;

  // Stimulus settings per channel
  bit stream_on [2];
  bit gaps_on [2];
  int group_max [2];
  int gap_max [2];
  int group_left [2];
  int gap_left [2];
  logic [INDEX_BITS-1:0] zone [2];
  bit defect_on [2];
  bit idle_defect [2];
  int amplitude [2];
  int bias [2];
  bit dropout_on [2];
  int dropout_level [2];
  int defect_stop [2];
  int asymmetry [2][PATTERNS];
  int noise [2];
  bit periodic_on [2];
  logic [7:0] periodic_bits [2];
  int periodic_length [2];
  int periodic_phase [2];
  logic [14:0] prbs [2];
  logic [15:0] noise_state [2];
  logic [15:0] junk_state = 16'hACE1;
  logic [4:0] history [2];

  // Case replay
  bit replay_on = 1'b0;
  int case_cycles = 0;
  logic [31:0] case_stimulus [CASE_CYCLES_MAX];
  logic [16:0] case_words_a [CASE_WORDS_MAX];
  logic [16:0] case_words_b [CASE_WORDS_MAX];
  logic [31:0] case_counts [4];

  // Models, index 0 checks every word and the others take part in the latency run
  rdc_channel_model models [2][$];

  // Scoreboard per channel
  bit feed [2];
  bit check_on [2];
  bit quiet [2];
  bit deadline_on [2];
  bit ber_on = 1'b0;
  int sample_count [2];
  int segment_end [2][$];
  int words_seen [2];
  int words_compared [2];
  int last_word_cycle [2];
  int burst_delay [2];
  int bit_errors [2];
  int bits_checked [2];
  bit sent_bits [2][$];
  logic [WORD_BITS-1:0] dut_words [2][$];
  logic [WORD_BITS-1:0] dut_log [2][$];
  real burst_times [2][$];
  bit drop_expected [2];

  // Ring driver
  logic ring_in_drive = 1'b0;
  logic ring_update_drive = 1'b0;
  bit ring_chain = 1'b0;
  bit chain_primed = 1'b0;
  bit random_stop = 1'b0;
  bit random_ring_busy = 1'b0;
  int ring_bits = 0;
  frame_t node_frame [2];
  frame_t node_capture [2];
  frame_t node_sent [2];
  localparam int JOB_FRAME = 1;
  localparam int JOB_COLLECT = 2;
  localparam int JOB_IDLE = 3;
  localparam int JOB_UPDATE = 4;
  localparam int JOB_BURST = 5;
  localparam int JOB_READS = 6;
  localparam int JOB_WRITES = 7;
  localparam int JOB_POLL = 8;
  int ring_job = 0;
  bit ring_job_busy = 1'b0;
  int job_count = 0;
  int job_cycles = 0;
  frame_t job_frame;
  frame_t job_response;
  frame_t burst_requests [$];
  frame_t burst_results [$];
  frame_t burst_leftover;
  string ring_label = "";
  logic [ADDR_BITS-1:0] list_addresses [$];
  logic [DATA_BITS-1:0] list_data [$];
  logic [DATA_BITS-1:0] set_words [16];

  // Check jobs
  localparam int CHECK_SET = 1;
  localparam int WRITE_SET = 2;
  localparam int CHECK_ZONE = 3;
  localparam int CHECK_EVENTS = 4;
  localparam int WAIT_STATUS = 5;
  localparam int CHECK_TABLES = 6;
  int check_job = 0;
  bit check_busy = 1'b0;
  int check_channel = 0;
  int check_set_index = 0;
  logic [DATA_BITS-1:0] check_mask = '0;
  logic [DATA_BITS-1:0] check_expected = '0;
  string check_label = "";

  assign ring_in = ring_chain ? node_frame[0][FRAME_BITS-1] : ring_in_drive;
  assign ring_update = ring_update_drive;
  wire ring_seen = ring_chain ? node_frame[1][FRAME_BITS-1] : ring_out;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic string channel_name(int ch);
    return ch ? "B" : "A";
  endfunction

  function automatic void note(string text);
    $display("%12.1f ns  %s", $realtime, text);
  endfunction

  function automatic void error(string text);
    errors++;
    $display("%12.1f ns  ERROR %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("%12.1f ns  stopping after %0d errors", $realtime, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      note($sformatf("%s: all checks passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s: %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clock and cycle tracking

  always @(posedge clk) last_clk_rise_ns = $realtime;

  always @(posedge ring_clk) last_ring_rise_ns = $realtime;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_cycle <= -2;
    else core_cycle <= core_cycle + 1;
  end

  // Move an asynchronous reset edge away from every clock edge, so that the cycle it
  // falls in is the same for the block and the models
  task automatic clear_of_clock_edges();
    for (int i = 0; i < 8; i++) begin
      real clk_phase;
      real ring_phase;
      clk_phase = $realtime - last_clk_rise_ns;
      ring_phase = $realtime - last_ring_rise_ns;
      if (clk_phase > 0.2 && clk_period_ns - clk_phase > 0.2 && (clk_phase - clk_period_ns / 2.0 > 0.2
          || clk_period_ns / 2.0 - clk_phase > 0.2) && ring_phase > 0.2 && RING_PERIOD_NS - ring_phase > 0.2) return;
      #0.3;
    end
  endtask

  // Ring cycles from the core reset release to the first update of a table access in
  // the fill, late enough that the next update comes after the fill at slow clocks
  function automatic int fill_lead();
    int lead;
    lead = int'($ceil(((TABLE_WORDS + 2) * clk_period_ns + 200.0 - (FRAME_BITS + 1) * RING_PERIOD_NS)
                      / RING_PERIOD_NS));
    return (lead > 7) ? lead : 7;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus

  function automatic void setup_channels();
    for (int ch = 0; ch < 2; ch++) begin
      stream_on[ch] = 1'b0;
      gaps_on[ch] = 1'b0;
      group_max[ch] = 8;
      gap_max[ch] = 20;
      group_left[ch] = 1;
      gap_left[ch] = 0;
      zone[ch] = '0;
      defect_on[ch] = 1'b0;
      idle_defect[ch] = 1'b0;
      amplitude[ch] = 12;
      bias[ch] = 0;
      dropout_on[ch] = 1'b0;
      dropout_level[ch] = 0;
      defect_stop[ch] = -1;
      noise[ch] = 2;
      periodic_on[ch] = 1'b0;
      periodic_bits[ch] = '0;
      periodic_length[ch] = 1;
      periodic_phase[ch] = 0;
      history[ch] = '0;
      feed[ch] = 1'b1;
      check_on[ch] = 1'b1;
      quiet[ch] = 1'b0;
      deadline_on[ch] = 1'b1;
      drop_expected[ch] = 1'b0;
      sample_count[ch] = 0;
      words_seen[ch] = 0;
      words_compared[ch] = 0;
      last_word_cycle[ch] = 0;
      burst_delay[ch] = 0;
      bit_errors[ch] = 0;
      bits_checked[ch] = 0;
      in_valid[ch] = 1'b0;
      in_sample[ch] = '0;
      in_defect[ch] = 1'b0;
      in_index[ch] = '0;
      // Marks run longer than spaces, with a small extra term for long marks
      for (int q = 0; q < PATTERNS; q++) begin
        asymmetry[ch][q] = (q[2] ? 3 : -2) + ((q[3] && q[2] && q[1]) ? 1 : 0) - ch * (q[0] ? 1 : 0);
      end
    end
    prbs[0] = 15'h0001;
    prbs[1] = 15'h2B6D;
    noise_state[0] = 16'h1D0F;
    noise_state[1] = 16'hB3C5;
    node_frame[0] = '0;
    node_frame[1] = '0;
    node_capture[0] = '0;
    node_capture[1] = '0;
    node_sent[0] = '0;
    node_sent[1] = '0;
    burst_leftover = '0;
  endfunction

  function automatic logic [15:0] next_junk();
    junk_state = junk_state[0] ? (junk_state >> 1) ^ 16'hB400 : junk_state >> 1;
    return junk_state;
  endfunction

  function automatic int next_noise(int ch);
    for (int i = 0; i < 7; i++) begin
      noise_state[ch] = noise_state[ch][0] ? (noise_state[ch] >> 1) ^ 16'hD008 : noise_state[ch] >> 1;
    end
    if (noise[ch] == 0) return 0;
    return int'(noise_state[ch] % (2 * noise[ch] + 1)) - noise[ch];
  endfunction

  function automatic bit next_data_bit(int ch);
    bit data;
    if (periodic_on[ch]) begin
      data = periodic_bits[ch][periodic_phase[ch]];
      periodic_phase[ch] = (periodic_phase[ch] + 1) % periodic_length[ch];
    end else begin
      data = prbs[ch][14] ^ prbs[ch][13];
      prbs[ch] = {prbs[ch][13:0], data};
    end
    return data;
  endfunction

  // Target 1, 2, 2, 2, 1 from the oldest bit to the newest
  function automatic int target_sum(logic [4:0] pattern);
    return 2 * ($countones(pattern) + $countones(pattern[3:1])) - 8;
  endfunction

  function automatic logic [7:0] clamp_sample(int value);
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value[7:0];
  endfunction

  function automatic logic [7:0] channel_sample(int ch, logic [4:0] pattern);
    return clamp_sample(amplitude[ch] * target_sum(pattern) + asymmetry[ch][pattern] + bias[ch] + next_noise(ch));
  endfunction

  function automatic void set_streams(bit on);
    stream_on[0] = on;
    stream_on[1] = on;
  endfunction

  function automatic bit next_slot(int ch);
    logic [15:0] random;
    if (!gaps_on[ch]) return 1'b1;
    random = next_junk();
    if (group_left[ch] > 0) begin
      group_left[ch]--;
      if (group_left[ch] == 0) gap_left[ch] = 1 + random % gap_max[ch];
      return 1'b1;
    end
    gap_left[ch]--;
    if (gap_left[ch] <= 0) group_left[ch] = 1 + random % group_max[ch];
    return 1'b0;
  endfunction

  function automatic void drive_channel(int ch);
    bit valid;
    bit data;
    bit defect;
    logic [7:0] sample;
    logic [4:0] index;
    logic [15:0] junk;
    logic [14:0] field;

    junk = next_junk();
    data = 1'b0;

    if (replay_on) begin
      field = '0;
      if (core_cycle >= 0 && core_cycle < case_cycles) begin
        field = ch ? case_stimulus[core_cycle][14:0] : case_stimulus[core_cycle][29:15];
      end
      valid = field[14];
      defect = field[13];
      index = field[12:8];
      sample = field[7:0];
    end else begin
      valid = stream_on[ch] && next_slot(ch);
      if (valid) begin
        data = next_data_bit(ch);
        history[ch] = {history[ch][3:0], data};
        sample = channel_sample(ch, history[ch]);
        defect = defect_on[ch];
        index = zone[ch];
        if (defect && dropout_on[ch]) sample = clamp_sample(dropout_level[ch] + next_noise(ch));

        // End the defect in the chosen trellis state
        if (defect && defect_stop[ch] == int'(history[ch][3:0])) begin
          defect_on[ch] = 1'b0;
          defect_stop[ch] = -1;
        end
      end else begin
        sample = junk[7:0];
        defect = idle_defect[ch] | junk[8];
        index = junk[15:11];
      end
    end

    in_valid[ch] = valid;
    in_sample[ch] = sample;
    in_defect[ch] = defect;
    in_index[ch] = index;

    if (core_cycle >= 0) begin
      bit taken;
      taken = valid && feed[ch];
      foreach (models[ch][m]) models[ch][m].cycle(taken, sample, defect, index);
      if (taken) begin
        sample_count[ch]++;
        sent_bits[ch].push_back(data);
        if (sample_count[ch] % SEGMENT_STEPS == 0) segment_end[ch].push_back(core_cycle);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  function automatic void compare_words(int ch);
    logic [WORD_BITS-1:0] expected;
    logic [WORD_BITS-1:0] seen;
    while (dut_words[ch].size() > 0 && models[ch][0].words.size() > 0) begin
      expected = models[ch][0].words.pop_front();
      seen = dut_words[ch].pop_front();
      if (check_on[ch] && seen !== expected) begin
        error($sformatf("channel %s word %0d is %h, expected %h", channel_name(ch),
                        words_compared[ch], seen, expected));
      end
      words_compared[ch]++;
    end
  endfunction

  function automatic void accept_word(int ch, logic [WORD_BITS-1:0] word);
    int segment;
    int slot;
    segment = words_seen[ch] / SEGMENT_WORDS;
    slot = words_seen[ch] % SEGMENT_WORDS;

    if (deadline_on[ch] && check_on[ch]) begin
      if (segment_end[ch].size() < segment + 2) begin
        error($sformatf("channel %s word %0d (segment %0d) came before segment %0d ended",
                        channel_name(ch), words_seen[ch], segment, segment + 1));
      end else if (core_cycle - segment_end[ch][segment + 1] > OUTPUT_BOUND) begin
        error($sformatf("channel %s word %0d came %0d cycles after segment %0d ended",
                        channel_name(ch), words_seen[ch], core_cycle - segment_end[ch][segment + 1],
                        segment + 1));
      end
    end
    if (slot == 0 && segment_end[ch].size() >= segment + 2) begin
      burst_delay[ch] = core_cycle - segment_end[ch][segment + 1];
    end
    if (check_on[ch] && slot != 0 && core_cycle != last_word_cycle[ch] + 1) begin
      error($sformatf("channel %s word %0d is not in the cycle after word %0d", channel_name(ch),
                      words_seen[ch], words_seen[ch] - 1));
    end
    if (slot == 0) burst_times[ch].push_back($realtime);

    // Count bit errors against the sent data
    if (ber_on) begin
      for (int i = 0; i < WORD_BITS; i++) begin
        int position;
        position = words_seen[ch] * WORD_BITS + i;
        if (position >= SEGMENT_STEPS && position < sent_bits[ch].size()) begin
          bits_checked[ch]++;
          if (word[WORD_BITS - 1 - i] !== sent_bits[ch][position]) bit_errors[ch]++;
        end
      end
    end

    last_word_cycle[ch] = core_cycle;
    words_seen[ch]++;
    dut_words[ch].push_back(word);
    dut_log[ch].push_back(word);
  endfunction

  function automatic void check_deadline(int ch);
    int segment;
    segment = words_seen[ch] / SEGMENT_WORDS;
    if (segment_end[ch].size() >= segment + 2 && core_cycle - segment_end[ch][segment + 1] > OUTPUT_BOUND) begin
      error($sformatf("channel %s segment %0d not out %0d cycles after segment %0d ended",
                      channel_name(ch), segment, OUTPUT_BOUND, segment + 1));
      deadline_on[ch] = 1'b0;
    end
  endfunction

  function automatic void collect_output(int ch);
    if (!outputs_watched) return;
    if ($isunknown(out_valid[ch])) begin
      error($sformatf("channel %s out_valid is unknown", channel_name(ch)));
      return;
    end
    if (out_valid[ch]) begin
      if (quiet[ch] || !rst_n) begin
        error($sformatf("channel %s presents a word while disabled or in reset", channel_name(ch)));
      end
      if ($isunknown(out_word[ch])) error($sformatf("channel %s word is unknown", channel_name(ch)));
      if (!quiet[ch] && rst_n) accept_word(ch, out_word[ch]);
    end
  endfunction

  // Drop the words that a reset or clear loses, after comparing the rest
  function automatic void cut_channel(int ch);
    compare_words(ch);
    if (check_on[ch] && dut_words[ch].size() > 0) begin
      error($sformatf("channel %s sent %0d words that the model does not have", channel_name(ch),
                      dut_words[ch].size()));
    end
    dut_words[ch].delete();
    foreach (models[ch][m]) models[ch][m].words.delete();
    sample_count[ch] = 0;
    segment_end[ch].delete();
    sent_bits[ch].delete();
    burst_times[ch].delete();
    words_seen[ch] = 0;
  endfunction

  function automatic void reset_models(int ch);
    cut_channel(ch);
    foreach (models[ch][m]) models[ch][m].reset();
    drop_expected[ch] = 1'b0;
  endfunction

  function automatic void clear_models(int ch);
    compare_words(ch);
    foreach (models[ch][m]) models[ch][m].clear();
    cut_channel(ch);
  endfunction

  always @(negedge clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      collect_output(ch);
      drive_channel(ch);
      compare_words(ch);
      if (outputs_watched && deadline_on[ch] && check_on[ch]) check_deadline(ch);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  always @(negedge rst_n) begin
    reset_models(0);
    reset_models(1);
  end

  task automatic core_reset_assert();
    clear_of_clock_edges();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    clear_of_clock_edges();
    rst_n = 1'b1;
  endtask

  task automatic core_reset();
    core_reset_assert();
    #(RESET_NS);
    core_reset_release();
  endtask

  task automatic ring_reset();
    clear_of_clock_edges();
    ring_rst_n = 1'b0;
    ring_in_drive = 1'b0;
    ring_update_drive = 1'b0;
    #(RESET_NS);
    clear_of_clock_edges();
    ring_rst_n = 1'b1;

    // Wait out the two edges in which the ring node still ignores updates
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  task automatic both_resets_assert();
    clear_of_clock_edges();
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    ring_in_drive = 1'b0;
    ring_update_drive = 1'b0;
  endtask

  task automatic both_resets_release();
    clear_of_clock_edges();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  task automatic both_resets();
    both_resets_assert();
    #(RESET_NS);
    both_resets_release();
  endtask

  // Leave both resets released for a few edges of each clock before asserting them, so
  // that the reset synchronizers hold 1 and every flop behind them sees a falling
  // reset. An event-driven simulator resets no flop whose reset never changes.
  task automatic power_up();
    repeat (3) @(posedge ring_clk);
    #1;
    both_resets();
    outputs_watched = 1'b1;
    note($sformatf("%s: resets released, clk %.3f ns, ring_clk %.1f ns with phase %.3f ns",
                   test_name, clk_period_ns, RING_PERIOD_NS, ring_phase_ns));
  endtask

  // ---------------------------------------------------------------------------
  // Ring frames

  // Neighbour nodes of the multi-node ring, upstream (0) and downstream (1) of the block
  always @(posedge ring_clk) begin
    if (ring_update_drive) begin
      node_capture[0] <= node_frame[0];
      node_capture[1] <= node_frame[1];
      node_frame[0] <= UPSTREAM_MARK;
      node_frame[1] <= DOWNSTREAM_MARK;
    end else begin
      node_frame[0] <= {node_frame[0][FRAME_BITS-2:0], ring_in_drive};
      node_frame[1] <= {node_frame[1][FRAME_BITS-2:0], ring_out};
    end
  end

  // Check the flags of a response frame
  function automatic void check_response(frame_t response);
    case (response[47:44])
      RESULT_DONE: ;
      RESULT_DROPPED: begin
        if (response[31:0] !== '0) error($sformatf("dropped response %h carries data", response));
      end
      RESULT_OVERRUN: begin
        if (response[43:0] !== '0) error($sformatf("overrun response %h carries more than the flag", response));
      end
      4'h0: begin
        if (response[31:0] !== '0) error($sformatf("response %h without a flag carries data", response));
      end
      default: error($sformatf("response %h has flags %b", response, response[47:44]));
    endcase
  endfunction

  task automatic ring_step(input logic bit_in, input logic update, output logic bit_out);
    @(negedge ring_clk);
    bit_out = ring_seen;
    ring_in_drive = bit_in;
    ring_update_drive = update;
    ring_bits++;
  endtask

  task automatic ring_update_pulse();
    logic unused;
    ring_step(1'b0, 1'b1, unused);
    @(posedge ring_clk);
    #1;
    ring_update_drive = 1'b0;
  endtask

  // Shift one frame in MSB first while the previous response comes out, then update
  task automatic shift_frame(input frame_t request, output frame_t response);
    logic [3*FRAME_BITS-1:0] sent;
    logic [3*FRAME_BITS-1:0] seen;
    logic bit_out;
    int length;

    length = ring_chain ? 3 * FRAME_BITS : FRAME_BITS;
    node_sent[0] = {$urandom, $urandom};
    node_sent[1] = {$urandom, $urandom};
    sent = ring_chain ? {node_sent[1], request, node_sent[0]} : {{2 * FRAME_BITS{1'b0}}, request};
    seen = '0;
    for (int i = length - 1; i >= 0; i--) begin
      ring_step(sent[i], 1'b0, bit_out);
      seen[i] = bit_out;
    end
    ring_update_pulse();

    // Skip the first frame through the chain, which the neighbours held before
    if (ring_chain) begin
      if (node_capture[0] !== node_sent[0] || node_capture[1] !== node_sent[1]) begin
        error("neighbour nodes did not receive their frames at the update");
      end
      if (chain_primed && (seen[3*FRAME_BITS-1:2*FRAME_BITS] !== DOWNSTREAM_MARK
                           || seen[FRAME_BITS-1:0] !== UPSTREAM_MARK)) begin
        error($sformatf("neighbour responses are out of place: %h", seen));
      end
      response = seen[2*FRAME_BITS-1:FRAME_BITS];
      if (chain_primed) check_response(response);
      chain_primed = 1'b1;
    end else begin
      chain_primed = 1'b0;
      response = seen[FRAME_BITS-1:0];
      check_response(response);
    end
  endtask

  // Shift the last response out without an update
  task automatic shift_collect(output frame_t response);
    logic [3*FRAME_BITS-1:0] seen;
    logic bit_out;
    int length;
    length = ring_chain ? 3 * FRAME_BITS : FRAME_BITS;
    seen = '0;
    for (int i = length - 1; i >= 0; i--) begin
      ring_step(1'b0, 1'b0, bit_out);
      seen[i] = bit_out;
    end
    if (ring_chain && chain_primed && (seen[3*FRAME_BITS-1:2*FRAME_BITS] !== DOWNSTREAM_MARK
                                       || seen[FRAME_BITS-1:0] !== UPSTREAM_MARK)) begin
      error($sformatf("neighbour responses are out of place: %h", seen));
    end
    response = ring_chain ? seen[2*FRAME_BITS-1:FRAME_BITS] : seen[FRAME_BITS-1:0];
    if (!ring_chain || chain_primed) check_response(response);
    chain_primed = 1'b0;
  endtask

  function automatic frame_t request_frame(logic [3:0] command, logic [ADDR_BITS-1:0] address,
                                           logic [DATA_BITS-1:0] data);
    return {command, address, data};
  endfunction

  function automatic void check_leftover();
    if (burst_leftover[47:44] !== 4'h0 || burst_leftover[31:0] !== '0) begin
      error($sformatf("%s: response before the first result is %h, expected no flags and no data",
                      ring_label, burst_leftover));
    end
  endfunction

  function automatic void check_done(frame_t request, frame_t result);
    if (result[47:44] !== RESULT_DONE) begin
      error($sformatf("%s: request %h ended with flags %b, expected done", ring_label, request, result[47:44]));
    end else if (result[43:32] !== request[43:32]) begin
      error($sformatf("%s: result address %h, expected %h", ring_label, result[43:32], request[43:32]));
    end else if (request[47:44] == COMMAND_WRITE && result[31:0] !== '0) begin
      error($sformatf("%s: write result carries data %h", ring_label, result[31:0]));
    end
  endfunction

  // Update every third ring cycle after the request until the result comes instead of
  // an overrun. The flags of each response are read while the next update is shifted.
  task automatic poll_frame(input frame_t request, input int limit, output int cycles, output frame_t result);
    frame_t response;
    logic bit_out;
    logic [2:0] flags;
    shift_frame(request, response);
    ring_step(1'b0, 1'b0, bit_out);
    ring_step(1'b0, 1'b0, bit_out);
    ring_update_pulse();
    cycles = 3;
    result = '0;
    while (cycles <= limit) begin
      ring_step(1'b0, 1'b0, flags[2]);
      if (!flags[2]) ring_step(1'b0, 1'b0, flags[1]);
      if (flags[2] || flags[1]) begin
        result[47] = flags[2];
        for (int i = (flags[2] ? 46 : 45); i >= 0; i--) begin
          ring_step(1'b0, 1'b0, bit_out);
          result[i] = bit_out;
        end
        if (!flags[2]) result[46] = 1'b1;
        return;
      end
      ring_step(1'b0, 1'b1, flags[0]);
      @(posedge ring_clk);
      #1;
      ring_update_drive = 1'b0;
      if (!flags[0]) error($sformatf("%s: update while the request is pending is not refused", ring_label));
      cycles += 3;
    end
    error($sformatf("%s: request %h not complete %0d ring cycles after its update", ring_label, request, limit));
  endtask

  // Send the queued requests back to back. The result of each request is loaded
  // at the next update and leaves with the frame after that, so two frames follow.
  task automatic run_burst();
    frame_t response;
    int count;
    count = burst_requests.size();
    burst_results.delete();
    burst_leftover = '0;
    for (int i = 0; i < count; i++) begin
      shift_frame(burst_requests[i], response);
      if (i == 1) burst_leftover = response;
      else if (i >= 2) burst_results.push_back(response);
    end
    shift_frame(NO_REQUEST, response);
    if (count == 1) burst_leftover = response;
    else burst_results.push_back(response);
    shift_collect(response);
    burst_results.push_back(response);
  endtask

  // Run every ring job in one process. Verilator inlines a task at each call,
  // so the shifting code would otherwise be copied into every test step.
  initial begin : ring_server
    frame_t response;
    logic bit_out;
    forever begin
      wait (ring_job_busy);
      case (ring_job)
        JOB_FRAME: begin
          shift_frame(job_frame, response);
          job_response = response;
        end
        JOB_COLLECT: begin
          shift_collect(response);
          job_response = response;
        end
        JOB_IDLE: repeat (job_count) ring_step(1'b0, 1'b0, bit_out);
        JOB_UPDATE: ring_update_pulse();
        JOB_BURST: run_burst();
        JOB_POLL: poll_frame(job_frame, job_count, job_cycles, job_response);
        JOB_READS, JOB_WRITES: begin
          burst_requests.delete();
          foreach (list_addresses[i]) begin
            burst_requests.push_back(request_frame(ring_job == JOB_READS ? COMMAND_READ : COMMAND_WRITE,
                                                   list_addresses[i], ring_job == JOB_READS ? '0 : list_data[i]));
          end
          run_burst();
          check_leftover();
          list_data.delete();
          foreach (burst_results[i]) begin
            check_done(burst_requests[i], burst_results[i]);
            list_data.push_back(burst_results[i][31:0]);
          end
        end
        default: error("unknown ring job");
      endcase
      ring_job_busy = 1'b0;
    end
  end

  task automatic ring_job_run(int job);
    ring_job = job;
    ring_job_busy = 1'b1;
    wait (!ring_job_busy);
  endtask

  task automatic ring_frame(input frame_t request, output frame_t response);
    job_frame = request;
    ring_job_run(JOB_FRAME);
    response = job_response;
  endtask

  task automatic ring_collect(output frame_t response);
    ring_job_run(JOB_COLLECT);
    response = job_response;
  endtask

  task automatic ring_idle(int count);
    job_count = count;
    if (count > 0) ring_job_run(JOB_IDLE);
  endtask

  task automatic ring_poll(input frame_t request, input int limit, output int cycles, output frame_t result);
    job_frame = request;
    job_count = limit;
    ring_job_run(JOB_POLL);
    cycles = job_cycles;
    result = job_response;
  endtask

  task automatic ring_run_burst();
    ring_job_run(JOB_BURST);
  endtask

  // Read every address of list_addresses into list_data, back to back
  task automatic ring_read_list(string label);
    ring_label = label;
    ring_job_run(JOB_READS);
  endtask

  // Write list_data to list_addresses, back to back
  task automatic ring_write_list(string label);
    ring_label = label;
    ring_job_run(JOB_WRITES);
  endtask

  task automatic ring_read(input logic [ADDR_BITS-1:0] address, output logic [DATA_BITS-1:0] data);
    list_addresses = '{address};
    ring_read_list("read");
    data = list_data[0];
  endtask

  task automatic ring_write(input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] data);
    list_addresses = '{address};
    list_data = '{data};
    ring_write_list("write");
  endtask

  // Update again a given number of ring cycles after the request and return that response
  task automatic ring_spaced(input frame_t request, input int spacing, output frame_t result);
    frame_t response;
    ring_frame(request, response);
    ring_idle(spacing - 1);
    ring_job_run(JOB_UPDATE);
    ring_collect(result);
  endtask

  // Collect a completed result and check that no second one follows
  task automatic check_single_result(frame_t request, logic [DATA_BITS-1:0] expected, string label);
    burst_requests.delete();
    burst_requests.push_back(NO_REQUEST);
    ring_run_burst();
    if (burst_leftover !== {RESULT_DONE, request[43:32], expected}) begin
      error($sformatf("%s ended %h, expected done with %h", label, burst_leftover, expected));
    end
    if (burst_results[0][47:44] !== 4'h0) error($sformatf("%s: a second result %h follows", label, burst_results[0]));
  endtask

  task automatic expect_register(logic [ADDR_BITS-1:0] address, logic [DATA_BITS-1:0] expected, string label);
    logic [DATA_BITS-1:0] data;
    ring_read(address, data);
    if (data !== expected) error($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Register and table helpers

  function automatic logic [ADDR_BITS-1:0] step_addr(int ch);
    return ch ? 12'h200 : 12'h100;
  endfunction

  function automatic logic [ADDR_BITS-1:0] events_addr(int ch);
    return ch ? 12'h201 : 12'h101;
  endfunction

  function automatic logic [ADDR_BITS-1:0] zone_addr(int ch);
    return ch ? 12'h202 : 12'h102;
  endfunction

  function automatic logic [ADDR_BITS-1:0] table_addr(int ch, int table_index, int word);
    return {2'b01, 1'(ch), 1'(table_index), 8'(word)};
  endfunction

  function automatic logic [9:0] level10(int value);
    return 10'(value);
  endfunction

  // Pack two levels in quarter sample units and their counts
  function automatic logic [31:0] table_word(int low_level, int low_count, int high_level, int high_count);
    return {level10(high_level), 6'(high_count), level10(low_level), 6'(low_count)};
  endfunction

  function automatic logic [31:0] reset_word(int table_index, int word);
    int q;
    logic signed [LEVEL_BITS-1:0] low;
    logic signed [LEVEL_BITS-1:0] high;
    q = 16 * table_index + 2 * (word % 8);
    low = reset_level(q) >>> 4;
    high = reset_level(q + 1) >>> 4;
    return {high[9:0], 6'd0, low[9:0], 6'd0};
  endfunction

  task automatic write_step(int ch, int kmax);
    ring_write(step_addr(ch), kmax);
    foreach (models[ch][m]) models[ch][m].kmax = kmax;
  endtask

  task automatic write_ctrl(logic [DATA_BITS-1:0] value);
    ring_write(ADDR_CTRL, value);
    for (int ch = 0; ch < 2; ch++) begin
      foreach (models[ch][m]) models[ch][m].adapt_enable = value[4 + ch];
    end
  endtask

  task automatic run_wait_status(logic [DATA_BITS-1:0] mask, logic [DATA_BITS-1:0] value, string label);
    logic [DATA_BITS-1:0] data;
    for (int i = 0; i < 6; i++) begin
      ring_read(ADDR_STATUS, data);
      if ((data & mask) == value) return;
    end
    error($sformatf("%s: STATUS stays %h, expected %h under mask %h", label, data, value, mask));
  endtask

  task automatic read_set(int ch, int set);
    list_addresses.delete();
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < 8; w++) list_addresses.push_back(table_addr(ch, t, 8 * set + w));
    end
    ring_read_list($sformatf("set %0d of channel %s", set, channel_name(ch)));
    foreach (list_data[i]) set_words[i] = list_data[i];
  endtask

  task automatic run_check_set(int ch, int set, string label);
    int mismatches;
    read_set(ch, set);
    mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] expected;
      expected = models[ch][0].table_read(i / 8, 8 * set + i % 8);
      if (set_words[i] !== expected) begin
        mismatches++;
        error($sformatf("%s: channel %s table %0d word %0d is %h, expected %h", label, channel_name(ch),
                        i / 8, 8 * set + i % 8, set_words[i], expected));
      end
    end
    if (mismatches == 0) note($sformatf("%s: set %0d of channel %s matches the model", label, set, channel_name(ch)));
  endtask

  task automatic run_check_tables(int ch, string label);
    int mismatches;
    list_addresses.delete();
    for (int i = 0; i < 2 * TABLE_WORDS; i++) begin
      list_addresses.push_back(table_addr(ch, i / TABLE_WORDS, i % TABLE_WORDS));
    end
    ring_read_list(label);
    mismatches = 0;
    for (int i = 0; i < 2 * TABLE_WORDS; i++) begin
      logic [31:0] expected;
      expected = models[ch][0].table_read(i / TABLE_WORDS, i % TABLE_WORDS);
      if (list_data[i] !== expected) begin
        mismatches++;
        if (mismatches < 8) begin
          error($sformatf("%s: channel %s table %0d word %0d is %h, expected %h", label, channel_name(ch),
                          i / TABLE_WORDS, i % TABLE_WORDS, list_data[i], expected));
        end
      end
    end
    note($sformatf("%s: %0d words of both tables of channel %s read, %0d differ", label, 2 * TABLE_WORDS,
                   channel_name(ch), mismatches));
  endtask

  task automatic run_write_set(int ch, int set);
    list_addresses.delete();
    list_data.delete();
    for (int i = 0; i < 16; i++) begin
      list_addresses.push_back(table_addr(ch, i / 8, 8 * set + i % 8));
      list_data.push_back(set_words[i]);
    end
    ring_write_list($sformatf("write set %0d of channel %s", set, channel_name(ch)));
    for (int i = 0; i < 16; i++) begin
      foreach (models[ch][m]) models[ch][m].table_write(i / 8, 8 * set + i % 8, set_words[i]);
    end
  endtask

  // Fill set_words with levels offset from the channel target
  function automatic void offset_levels(int ch, int offset, int flip_mask, int count);
    for (int i = 0; i < 16; i++) begin
      int q;
      int low;
      int high;
      q = 16 * (i / 8) + 2 * (i % 8);
      low = 4 * (amplitude[ch] * target_sum(q ^ flip_mask) + offset);
      high = 4 * (amplitude[ch] * target_sum((q + 1) ^ flip_mask) + offset);
      set_words[i] = table_word(low, count, high, count);
    end
  endfunction

  task automatic run_check_zone(int ch, string label);
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] expected;
    expected = {22'd0, !models[ch][0].idle(), models[ch][0].set_valid(), 3'd0, models[ch][0].selected_set()};
    ring_read(zone_addr(ch), data);
    if (data !== expected) begin
      error($sformatf("%s: ZONE of channel %s reads %h, expected %h", label, channel_name(ch), data, expected));
    end
  endtask

  // Compare EVENTS with the model and the bench, then clear it
  task automatic run_check_events(int ch, logic [2:0] expected, string label);
    logic [DATA_BITS-1:0] data;
    logic [2:0] modelled;
    modelled = {drop_expected[ch], models[ch][0].event_collapse, models[ch][0].event_invalid_index};
    if (modelled !== expected) begin
      error($sformatf("%s: model events of channel %s are %b, the test expects %b", label, channel_name(ch),
                      modelled, expected));
    end
    ring_read(events_addr(ch), data);
    if (data !== {29'd0, expected}) begin
      error($sformatf("%s: EVENTS of channel %s reads %h, expected %h", label, channel_name(ch), data, expected));
    end
    if (expected != 0) begin
      logic [2:0] remaining;
      ring_write(events_addr(ch), 32'hFFFF_FFF8);
      expect_register(events_addr(ch), {29'd0, expected}, $sformatf("%s, write 0 to EVENTS", label));
      remaining = expected;
      for (int b = 0; b < 3; b++) begin
        if (!remaining[b]) continue;
        ring_write(events_addr(ch), 32'(1 << b));
        remaining[b] = 1'b0;
        expect_register(events_addr(ch), {29'd0, remaining}, $sformatf("%s, write 1 to EVENTS[%0d]", label, b));
      end
      foreach (models[ch][m]) begin
        models[ch][m].event_collapse = 1'b0;
        models[ch][m].event_invalid_index = 1'b0;
      end
      drop_expected[ch] = 1'b0;
    end
  endtask

  // Run the table and register checks in one process, for the same reason as the ring jobs
  initial begin : check_server
    forever begin
      wait (check_busy);
      case (check_job)
        CHECK_SET: run_check_set(check_channel, check_set_index, check_label);
        CHECK_TABLES: run_check_tables(check_channel, check_label);
        WRITE_SET: run_write_set(check_channel, check_set_index);
        CHECK_ZONE: run_check_zone(check_channel, check_label);
        CHECK_EVENTS: run_check_events(check_channel, check_expected[2:0], check_label);
        default: run_wait_status(check_mask, check_expected, check_label);
      endcase
      check_busy = 1'b0;
    end
  end

  task automatic check_job_run(int job, int ch, string label);
    check_job = job;
    check_channel = ch;
    check_label = label;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  task automatic check_set(int ch, int set, string label);
    check_set_index = set;
    check_job_run(CHECK_SET, ch, label);
  endtask

  task automatic check_tables(int ch, string label);
    check_job_run(CHECK_TABLES, ch, label);
  endtask

  task automatic write_set(int ch, int set);
    check_set_index = set;
    check_job_run(WRITE_SET, ch, "");
  endtask

  task automatic check_zone(int ch, string label);
    check_job_run(CHECK_ZONE, ch, label);
  endtask

  task automatic check_events(int ch, logic [2:0] expected, string label);
    check_expected = {29'd0, expected};
    check_job_run(CHECK_EVENTS, ch, label);
  endtask

  task automatic wait_status(logic [DATA_BITS-1:0] mask, logic [DATA_BITS-1:0] value, string label);
    check_mask = mask;
    check_expected = value;
    check_job_run(WAIT_STATUS, 0, label);
  endtask

  task automatic wait_idle(int ch, string label);
    int limit;
    limit = 40000;
    while (!models[ch][0].idle() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) error($sformatf("%s: channel %s model never became idle", label, channel_name(ch)));
  endtask

  task automatic wait_samples(int ch, int count);
    int target;
    int limit;
    target = sample_count[ch] + count;
    limit = 40 * count + 2000;
    while (sample_count[ch] < target && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) error($sformatf("channel %s took no samples", channel_name(ch)));
  endtask

  // Stop both streams and let every word that can leave come out
  task automatic drain(string label);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    wait_cycles(2 * SEGMENT_STEPS + OUTPUT_BOUND + 100);
    for (int ch = 0; ch < 2; ch++) begin
      compare_words(ch);
      if (check_on[ch] && models[ch][0].words.size() != 0) begin
        error($sformatf("%s: channel %s is missing %0d words", label, channel_name(ch),
                        models[ch][0].words.size()));
      end
      if (check_on[ch] && dut_words[ch].size() != 0) begin
        error($sformatf("%s: channel %s sent %0d words too many", label, channel_name(ch), dut_words[ch].size()));
      end
    end
    note($sformatf("%s: %0d words of A and %0d of B compared", label, words_compared[0], words_compared[1]));
  endtask

  // ---------------------------------------------------------------------------
  // workload

  task automatic test_workload();
    real rate;
    real total_rate;
    real required;
    logic [DATA_BITS-1:0] data;

    zone[0] = 5'd3;
    zone[1] = 5'd7;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    ber_on = 1'b1;
    power_up();
    note("workload: PRBS on both heads at full rate, zone 3 on A and zone 7 on B");

    wait_cycles(2000);
    check_zone(0, "workload");
    check_zone(1, "workload");
    wait_cycles(5000);
    note($sformatf("workload: %0d and %0d words so far", words_seen[0], words_seen[1]));

    // Measure between burst starts in steady state
    total_rate = 0.0;
    for (int ch = 0; ch < 2; ch++) begin
      int first;
      int last;
      first = 4;
      last = burst_times[ch].size() - 1;
      if (last - first < 10) begin
        error($sformatf("workload: channel %s sent only %0d bursts", channel_name(ch), burst_times[ch].size()));
      end else begin
        rate = 1000.0 * SEGMENT_STEPS * (last - first) / (burst_times[ch][last] - burst_times[ch][first]);
        note($sformatf("workload: channel %s %.2f Mb/s over %0d segments", channel_name(ch), rate, last - first));
        total_rate += rate;
      end
    end
    $display("FIGURE throughput_mbps %.2f", total_rate);
    required = 2000.0 / clk_period_ns * 0.9999;
    if (total_rate < required) error($sformatf("workload: throughput %.2f Mb/s is below %.2f", total_rate, required));

    // Save both sets after the measurement and compare the adapted levels
    zone[0] = 5'd8;
    zone[1] = 5'd9;
    wait_idle(0, "workload");
    wait_idle(1, "workload");
    check_set(0, 3, "workload, adapted levels");
    check_set(1, 7, "workload, adapted levels");

    drain("workload");
    for (int ch = 0; ch < 2; ch++) begin
      note($sformatf("workload: channel %s %0d bit errors in %0d bits", channel_name(ch), bit_errors[ch],
                     bits_checked[ch]));
      if (bits_checked[ch] < 5000 || bit_errors[ch] * 1000 > bits_checked[ch]) begin
        error($sformatf("workload: channel %s detects %0d of %0d bits wrongly", channel_name(ch),
                        bit_errors[ch], bits_checked[ch]));
      end
    end
    ring_read(ADDR_STATUS, data);
    if (data !== 32'h33) error($sformatf("workload: STATUS reads %h, expected 33", data));
  endtask

  // ---------------------------------------------------------------------------
  // latency

  task automatic test_latency();
    int matched [5];
    int best;
    int best_agreement;
    int match_count;

    for (int ch = 0; ch < 2; ch++) begin
      for (int latency = 17; latency <= 21; latency++) begin
        rdc_channel_model extra;
        extra = new(latency);
        models[ch].push_back(extra);
      end
    end
    power_up();
    note("latency: models with latencies 17 to 21 follow both channels");

    // Load far levels and set a small step limit
    amplitude[0] = 9;
    amplitude[1] = 9;
    noise[0] = 10;
    noise[1] = 10;
    wait_cycles(300);
    write_step(0, 1);
    write_step(1, 2);
    for (int set = 5; set <= 7; set++) begin
      offset_levels(0, 0, 5'b00100, 0);
      write_set(0, set);
      offset_levels(1, 0, 5'b01000, 0);
      write_set(1, set + 10);
    end

    // Send sample groups separated by gaps of 1 to 20 cycles
    for (int ch = 0; ch < 2; ch++) begin
      gaps_on[ch] = 1'b1;
      group_max[ch] = 6;
      gap_max[ch] = 20;
    end
    for (int set = 5; set <= 7; set++) begin
      zone[0] = set;
      zone[1] = set + 10;
      stream_on[0] = 1'b1;
      stream_on[1] = 1'b1;
      note($sformatf("latency: zones %0d and %0d with far levels", set, set + 10));
      wait_cycles(4000);
    end
    drain("latency");

    // Find the models whose words equal the block's
    match_count = 0;
    best = 0;
    best_agreement = -1;
    for (int i = 0; i < 5; i++) begin
      int agreement;
      matched[i] = 1;
      agreement = 0;
      for (int ch = 0; ch < 2; ch++) begin
        int prefix;
        rdc_channel_model extra;
        extra = models[ch][i + 1];
        prefix = 0;
        while (prefix < dut_log[ch].size() && prefix < extra.words.size()
               && dut_log[ch][prefix] === extra.words[prefix]) prefix++;
        if (prefix != dut_log[ch].size() || prefix != extra.words.size()) matched[i] = 0;
        agreement += prefix;
        note($sformatf("latency: model %0d channel %s agrees on %0d of %0d words", 17 + i, channel_name(ch),
                       prefix, dut_log[ch].size()));
      end
      if (matched[i]) match_count++;
      if (agreement > best_agreement) begin
        best_agreement = agreement;
        best = i;
      end
    end
    $display("FIGURE adapt_latency_cycles %0d", 17 + best);
    if (match_count != 1 || !matched[1]) begin
      error($sformatf("latency: %0d models match the block, expected only the 18-cycle one", match_count));
    end
    if (17 + best > 20) error("latency: adaptation latency exceeds 20 cycles");
  endtask

  // ---------------------------------------------------------------------------
  // zones

  // Start a swap while a table request crosses so that the request meets the running swap,
  // then find when it is served
  task automatic table_access_during_swap(int ch, frame_t request, logic [4:0] new_zone, output frame_t result);
    int start;
    int cycles;
    int bound;
    start = ring_bits;
    bound = 16 + int'($ceil(48.0 * clk_period_ns / RING_PERIOD_NS));
    ring_label = "table access during a swap";
    fork
      ring_poll(request, 60, cycles, result);
      begin
        wait (ring_bits >= start + 47);
        @(posedge clk);
        zone[ch] = new_zone;
      end
    join
    note($sformatf("zones: table access during a swap served within %0d ring cycles, bound %0d", cycles, bound));
    if (cycles - 3 >= bound) error($sformatf("zones: table access during a swap took over %0d ring cycles", bound));
  endtask

  task automatic test_zones();
    int start;
    int mismatches;
    frame_t result;
    logic [31:0] expected;

    power_up();

    // Read the reset words of channel A, starting during the fill
    note("zones: read every word of both tables of channel A after a core reset");
    core_reset_assert();
    list_addresses.delete();
    for (int t = 0; t < 2; t++) begin
      for (int w = 0; w < TABLE_WORDS; w++) list_addresses.push_back(table_addr(0, t, w));
    end
    start = ring_bits;
    fork
      ring_read_list("table dump");
      begin
        wait (ring_bits >= start + FRAME_BITS - fill_lead());
        core_reset_release();
      end
    join
    mismatches = 0;
    for (int i = 0; i < 2 * TABLE_WORDS; i++) begin
      expected = reset_word(i / TABLE_WORDS, i % TABLE_WORDS);
      if (list_data[i] !== expected || models[0][0].table_read(i / TABLE_WORDS, i % TABLE_WORDS) !== expected) begin
        mismatches++;
        if (mismatches < 8) begin
          error($sformatf("zones: after reset table %0d word %0d is %h, expected %h", i / TABLE_WORDS,
                          i % TABLE_WORDS, list_data[i], expected));
        end
      end
    end
    note($sformatf("zones: %0d table words read after reset, %0d differ", 2 * TABLE_WORDS, mismatches));

    // Load the first index after reset, which is 0 on B
    note("zones: first index after reset loads set 12 on A and set 0 on B and saves nothing");
    offset_levels(0, 20, 0, 33);
    write_set(0, 0);
    offset_levels(0, 3, 0, 12);
    write_set(0, 12);
    offset_levels(1, 3, 0, 12);
    write_set(1, 0);
    zone[0] = 5'd12;
    zone[1] = 5'd0;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    wait_cycles(600);
    check_zone(0, "zones, first index");
    check_zone(1, "zones, first index");

    // Save on a swap
    zone[0] = 5'd4;
    zone[1] = 5'd21;
    wait_idle(0, "zones");
    wait_idle(1, "zones");
    wait_cycles(300);
    check_set(0, 12, "zones, saved set");
    check_set(0, 0, "zones, set never selected");
    check_set(1, 0, "zones, saved set");

    // Change the index during the drain
    note("zones: index changes during a swap");
    zone[0] = 5'd7;
    zone[1] = 5'd22;
    wait_cycles(8);
    zone[0] = 5'd9;
    zone[1] = 5'd23;
    wait_idle(0, "zones");
    wait_idle(1, "zones");
    wait_cycles(200);
    check_zone(0, "zones, collapse in drain");
    check_zone(1, "zones, collapse in drain");
    check_events(0, 3'b010, "zones, collapse in drain");
    check_events(1, 3'b010, "zones, collapse in drain");

    // Change the index during the load, so another swap follows
    zone[0] = 5'd10;
    wait_cycles(30);
    zone[0] = 5'd11;
    wait_cycles(10);
    wait_idle(0, "zones");
    wait_cycles(300);
    check_zone(0, "zones, collapse in load");
    check_events(0, 3'b010, "zones, collapse in load");
    check_set(0, 4, "zones, saved set");
    check_set(0, 9, "zones, saved set");
    check_set(0, 10, "zones, saved set");
    check_set(0, 7, "zones, set never loaded");

    // Send indices 30 and 31
    note("zones: indices 30 and 31");
    zone[0] = 5'd30;
    zone[1] = 5'd31;
    wait_samples(0, 200);
    zone[0] = 5'd31;
    wait_samples(0, 100);
    zone[0] = 5'd11;
    zone[1] = 5'd23;
    wait_cycles(100);
    check_zone(0, "zones, index 30");
    check_zone(1, "zones, index 31");
    check_events(0, 3'b001, "zones, index 30");
    check_events(1, 3'b001, "zones, index 31");
    zone[0] = 5'd4;
    wait_idle(0, "zones");
    wait_cycles(100);
    check_set(0, 11, "zones, set kept over index 30");

    // Access the table during a swap
    note("zones: table read and write during a swap");
    table_access_during_swap(0, request_frame(COMMAND_READ, table_addr(0, 1, 8 * 4 + 3), '0), 5'd6, result);
    wait_idle(0, "zones");
    expected = models[0][0].table_read(1, 8 * 4 + 3);
    if (result[47:44] !== RESULT_DONE || result[31:0] !== expected) begin
      error($sformatf("zones: read during a swap ended %h, expected done with %h", result, expected));
    end
    wait_cycles(100);
    table_access_during_swap(0, request_frame(COMMAND_WRITE, table_addr(0, 0, 8 * 6 + 5), 32'h1234_5678), 5'd4, result);
    wait_idle(0, "zones");
    if (result[47:44] !== RESULT_DONE) error($sformatf("zones: write during a swap ended %h", result));
    foreach (models[0][m]) models[0][m].table_write(0, 8 * 6 + 5, 32'h1234_5678);
    wait_cycles(100);
    check_set(0, 6, "zones, write during a swap");
    check_zone(0, "zones, end");
    drain("zones");
  endtask

  // ---------------------------------------------------------------------------
  // defects

  task automatic test_defects();
    zone[0] = 5'd2;
    zone[1] = 5'd5;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    power_up();
    wait_cycles(600);

    // Send bursts in steady state
    note("defects: bursts of defective samples");
    for (int i = 0; i < 3; i++) begin
      wait_cycles(150);
      defect_on[0] = 1'b1;
      wait_cycles(20 + 7 * i);
      defect_on[0] = 1'b0;
      defect_on[1] = 1'b1;
      wait_cycles(35);
      defect_on[1] = 1'b0;
    end
    wait_cycles(300);

    // Replace the samples of each burst by a dropout level and end it in each trellis state in turn.
    // The level is 30 units to either side of the target of the pattern that enters that state from
    // below, so that a metric left nonzero in the defect changes the decision into that state.
    note("defects: dropout bursts ending in each trellis state");
    for (int round = 0; round < 2 * STATES; round++) begin
      int state;
      state = round % STATES;
      for (int ch = 0; ch < 2; ch++) begin
        int target;
        target = amplitude[ch] * target_sum(5'(ch ? STATES - 1 - state : state));
        dropout_on[ch] = 1'b1;
        dropout_level[ch] = ((target > 0) != (round >= STATES)) ? target - 30 : target + 30;
      end
      wait_cycles(60);
      defect_on[0] = 1'b1;
      defect_on[1] = 1'b1;
      wait_cycles(10);
      defect_stop[0] = state;
      defect_stop[1] = STATES - 1 - state;
      for (int i = 0; i < 200 && (defect_on[0] || defect_on[1]); i++) @(posedge clk);
      if (defect_on[0] || defect_on[1]) error($sformatf("defects: burst ending in state %0d never ended", state));
      defect_on[0] = 1'b0;
      defect_on[1] = 1'b0;
      defect_stop[0] = -1;
      defect_stop[1] = -1;
    end
    dropout_on[0] = 1'b0;
    dropout_on[1] = 1'b0;
    wait_cycles(300);

    // Start one burst inside a save and cover another save
    note("defects: bursts over a save");
    zone[0] = 5'd3;
    zone[1] = 5'd6;
    wait_cycles(10);
    defect_on[1] = 1'b1;
    wait_cycles(8);
    defect_on[0] = 1'b1;
    wait_cycles(12);
    defect_on[0] = 1'b0;
    wait_cycles(60);
    defect_on[1] = 1'b0;
    wait_idle(0, "defects");
    wait_idle(1, "defects");
    wait_cycles(200);
    check_set(0, 2, "defects, save paused");
    check_set(1, 5, "defects, save held");

    // Stop the stream with the defect flag high during a save
    note("defects: stream stopped with the defect flag high");
    zone[0] = 5'd2;
    wait_cycles(19);
    defect_on[0] = 1'b1;
    idle_defect[0] = 1'b1;
    wait_cycles(3);
    stream_on[0] = 1'b0;
    wait_cycles(200);
    if (!models[0][0].idle()) error("defects: model save did not complete with the stream stopped");
    wait_idle(0, "defects");
    check_set(0, 3, "defects, save with stream stopped");
    check_zone(0, "defects, stream stopped");
    idle_defect[0] = 1'b0;
    defect_on[0] = 1'b0;
    stream_on[0] = 1'b1;
    wait_cycles(400);

    // Hold a save with a long defect and read ZONE and STATUS meanwhile
    note("defects: save held while ZONE is read");
    zone[1] = 5'd5;
    wait_cycles(10);
    defect_on[1] = 1'b1;
    check_zone(1, "defects, save held");
    wait_status(32'h33, 32'h33, "defects, save held");
    defect_on[1] = 1'b0;
    wait_idle(1, "defects");
    wait_cycles(100);
    check_zone(1, "defects, save released");
    check_set(1, 6, "defects, save released");

    // Turn adaptation off on one channel at a time
    for (int ch = 0; ch < 2; ch++) begin
      note($sformatf("defects: adaptation off on channel %s", channel_name(ch)));
      stream_on[0] = 1'b0;
      stream_on[1] = 1'b0;
      wait_cycles(40);
      write_ctrl(ch ? 32'h13 : 32'h23);
      stream_on[0] = 1'b1;
      stream_on[1] = 1'b1;
      wait_cycles(300);
      zone[ch] = ch ? 5'd6 : 5'd3;
      wait_idle(ch, "defects");
      wait_cycles(100);
      check_set(ch, ch ? 5 : 2, "defects, adaptation off");
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    wait_cycles(40);
    write_ctrl(32'h33);
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    wait_cycles(600);
    drain("defects");
  endtask

  // ---------------------------------------------------------------------------
  // clip

  task automatic test_clip();
    zone[0] = 5'd1;
    zone[1] = 5'd2;
    set_streams(1'b1);
    power_up();
    wait_cycles(600);

    // Write sets 39 to 71 units below zero and above
    for (int phase = 0; phase < 2; phase++) begin
      for (int ch = 0; ch < 2; ch++) begin
        amplitude[ch] = 2;
        offset_levels(ch, phase ? 55 : -55, 0, 40);
        amplitude[ch] = 12;
        write_set(ch, 20 + 2 * phase + ch);
      end
    end

    // Turn adaptation off to keep the far levels
    set_streams(1'b0);
    wait_cycles(40);
    write_ctrl(32'h03);
    set_streams(1'b1);

    // Drive samples near the opposite rail. Most errors are then 128 to 191 units, which must
    // clip to 63 like any larger one.
    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("clip: levels far %s the samples", phase ? "above" : "below"));
      for (int ch = 0; ch < 2; ch++) begin
        amplitude[ch] = 8;
        bias[ch] = phase ? -70 : 70;
        zone[ch] = 5'(20 + 2 * phase + ch);
      end
      wait_cycles(3000);
      check_zone(0, "clip");
      check_zone(1, "clip");
    end

    // Return to the first sets and read the far sets back
    for (int ch = 0; ch < 2; ch++) begin
      amplitude[ch] = 12;
      bias[ch] = 0;
    end
    zone[0] = 5'd1;
    zone[1] = 5'd2;
    wait_idle(0, "clip");
    wait_idle(1, "clip");
    for (int set = 20; set < 24; set++) check_set(set % 2, set, "clip, far set");
    set_streams(1'b0);
    wait_cycles(40);
    write_ctrl(32'h33);
    set_streams(1'b1);
    wait_cycles(600);
    drain("clip");
  endtask

  // ---------------------------------------------------------------------------
  // disable

  task automatic test_disable();
    int start;
    real nominal_ns;

    zone[0] = 5'd3;
    zone[1] = 5'd6;
    power_up();

    // Disable both channels while the fill runs
    note("disable: both channels disabled during the fill");
    core_reset_assert();
    start = ring_bits;
    fork
      write_ctrl(32'h30);
      begin
        wait (ring_bits >= start + 40);
        core_reset_release();
      end
    join
    wait_status(32'h33, 32'h30, "disable, after the fill");
    for (int ch = 0; ch < 2; ch++) begin
      quiet[ch] = 1'b1;
      feed[ch] = 1'b0;
      stream_on[ch] = 1'b1;
    end
    wait_cycles(400);

    // Access the tables of the disabled channels
    note("disable: table access to a disabled channel");
    burst_requests.delete();
    for (int ch = 0; ch < 2; ch++) begin
      burst_requests.push_back(request_frame(COMMAND_READ, table_addr(ch, 0, 5), '0));
      burst_requests.push_back(request_frame(COMMAND_WRITE, table_addr(ch, 1, 9), 32'hDEAD_BEEF));
    end
    ring_run_burst();
    foreach (burst_results[i]) begin
      if (burst_results[i][47:44] !== RESULT_DROPPED || burst_results[i][31:0] !== '0) begin
        error($sformatf("disable: table access %h to a disabled channel ended %h, expected dropped",
                        burst_requests[i], burst_results[i]));
      end
    end
    for (int ch = 0; ch < 2; ch++) begin
      drop_expected[ch] = 1'b1;
      check_events(ch, 3'b100, "disable, dropped access");
    end
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    wait_cycles(40);

    // Enable both and read the filled tables back
    write_ctrl(32'h33);
    wait_status(32'h33, 32'h33, "disable, enabled after the fill");
    for (int ch = 0; ch < 2; ch++) begin
      clear_models(ch);
      quiet[ch] = 1'b0;
      feed[ch] = 1'b1;
      stream_on[ch] = 1'b1;
    end
    wait_cycles(1000);
    check_zone(0, "disable, enabled after the fill");
    check_zone(1, "disable, enabled after the fill");
    check_tables(0, "disable, A after the fill");
    check_set(1, 0, "disable, B after the fill");
    check_set(1, 30, "disable, B after the fill");
    check_set(1, 31, "disable, B after the fill");

    // Disable each channel in the middle of a segment
    for (int ch = 0; ch < 2; ch++) begin
      note($sformatf("disable: channel %s disabled mid-stream", channel_name(ch)));
      while (sample_count[ch] % SEGMENT_STEPS != 40 + 20 * ch) @(posedge clk);
      stream_on[ch] = 1'b0;
      deadline_on[ch] = 1'b0;
      wait_cycles(30);
      write_ctrl(ch ? 32'h31 : 32'h32);
      wait_status(32'(1 << ch), 32'h0, "disable, mid-stream");
      quiet[ch] = 1'b1;
      feed[ch] = 1'b0;
      stream_on[ch] = 1'b1;
      wait_cycles(400);
      stream_on[ch] = 1'b0;
      wait_cycles(30);
      write_ctrl(32'h33);
      wait_status(32'(1 << ch), 32'(1 << ch), "disable, enabled after mid-stream");
      clear_models(ch);
      quiet[ch] = 1'b0;
      feed[ch] = 1'b1;
      deadline_on[ch] = 1'b1;
      stream_on[ch] = 1'b1;
      wait_cycles(800);
    end

    // Disable both channels with the streams running and adaptation off, so that the samples the
    // models take after the mask change nothing. Each round places a burst 5 cycles later against
    // the ring update, which moves it across the clear in steps shorter than a burst.
    note($sformatf("disable: both disabled over running streams, bursts %0d and %0d cycles after a segment end",
                   burst_delay[0], burst_delay[1]));
    set_streams(1'b0);
    wait_cycles(40);
    write_ctrl(32'h03);
    set_streams(1'b1);
    for (int round = 0; round < 12; round++) begin
      real update_ns;
      real release_ns;
      bit held [2];

      // Hold each stream one sample before a segment end that starts a burst
      held = '{1'b0, 1'b0};
      while (!held[0] || !held[1]) begin
        @(posedge clk);
        for (int ch = 0; ch < 2; ch++) begin
          if (!held[ch] && sample_count[ch] > SEGMENT_STEPS
              && sample_count[ch] % SEGMENT_STEPS == SEGMENT_STEPS - 1) begin
            stream_on[ch] = 1'b0;
            held[ch] = 1'b1;
          end
        end
      end
      for (int ch = 0; ch < 2; ch++) deadline_on[ch] = 1'b0;

      // Release both so that their bursts start 5 * round - 5 cycles after the update
      start = ring_bits;
      fork
        write_ctrl(32'h00);
        begin
          wait (ring_bits >= start + 2);
          update_ns = $realtime + (FRAME_BITS - 1) * RING_PERIOD_NS + RING_PERIOD_NS / 2.0;
          for (int ch = 0; ch < 2; ch++) begin
            release_ns = update_ns + (5 * round - 5 - burst_delay[ch]) * clk_period_ns;
            while ($realtime < release_ns) @(posedge clk);
            stream_on[ch] = 1'b1;
          end
        end
      join
      for (int ch = 0; ch < 2; ch++) begin
        quiet[ch] = 1'b1;
        feed[ch] = 1'b0;
        if (words_seen[ch] % SEGMENT_WORDS != 0) begin
          note($sformatf("disable: round %0d cut the burst of %s after %0d words", round, channel_name(ch),
                         words_seen[ch] % SEGMENT_WORDS));
        end
      end
      wait_cycles(40);

      // Enable again and start the streams once the write has completed
      set_streams(1'b0);
      start = ring_bits;
      fork
        write_ctrl(32'h03);
        begin
          wait (ring_bits >= start + FRAME_BITS + 10);
          for (int ch = 0; ch < 2; ch++) begin
            clear_models(ch);
            quiet[ch] = 1'b0;
            feed[ch] = 1'b1;
            deadline_on[ch] = 1'b1;
          end
          set_streams(1'b1);
        end
      join
    end
    wait_cycles(800);
    wait_status(32'h33, 32'h33, "disable, after the rounds");
    set_streams(1'b0);
    wait_cycles(40);
    write_ctrl(32'h33);
    set_streams(1'b1);
    wait_cycles(800);

    // Disable both while their swaps run, with the streams stopped before the write lands
    note("disable: both channels disabled during a swap");
    start = ring_bits;
    fork
      write_ctrl(32'h30);
      begin
        wait (ring_bits >= start + 46);
        @(posedge clk);
        zone[0] = 5'd8;
        zone[1] = 5'd9;
        wait_cycles(4);
        for (int ch = 0; ch < 2; ch++) begin
          stream_on[ch] = 1'b0;
          deadline_on[ch] = 1'b0;
        end
      end
    join
    wait_status(32'h03, 32'h00, "disable, disabled in a swap");
    quiet[0] = 1'b1;
    quiet[1] = 1'b1;
    wait_cycles(200);
    write_ctrl(32'h33);
    wait_status(32'h03, 32'h03, "disable, enabled after a swap");
    for (int ch = 0; ch < 2; ch++) begin
      clear_models(ch);
      quiet[ch] = 1'b0;
      deadline_on[ch] = 1'b1;
      stream_on[ch] = 1'b1;
    end
    wait_cycles(800);
    check_zone(0, "disable, after the swap");
    check_zone(1, "disable, after the swap");
    zone[0] = 5'd3;
    zone[1] = 5'd6;
    wait_idle(0, "disable");
    wait_idle(1, "disable");
    wait_cycles(100);
    check_set(0, 8, "disable, set loaded before the disable");
    check_set(1, 9, "disable, set loaded before the disable");
    drain("disable");

    // Disable, enable and read a table inside one fill
    // The read must reach the channel while it still waits in MASK. Three frames take longer
    // than the fill at the nominal clock, so clk is slowed to 20 ns for these rounds.
    nominal_ns = clk_period_ns;
    for (int ch = 0; ch < 2; ch++) begin
      frame_t access;
      logic [DATA_BITS-1:0] expected;

      note($sformatf("disable: channel %s disabled, enabled and read within the fill, clk at %.1f ns",
                     channel_name(ch), SLOW_PERIOD_NS));
      clk_period_ns = SLOW_PERIOD_NS;
      wait_cycles(2);
      access = request_frame(COMMAND_READ, table_addr(ch, 1, 8 * 5 + 2), '0);
      burst_requests.delete();
      burst_requests.push_back(request_frame(COMMAND_WRITE, ADDR_CTRL, ch ? 32'h31 : 32'h32));
      burst_requests.push_back(request_frame(COMMAND_WRITE, ADDR_CTRL, CTRL_RESET));
      burst_requests.push_back(access);

      // Release the reset so that the fill starts 9 ring cycles before the first update
      core_reset_assert();
      start = ring_bits;
      fork
        ring_run_burst();
        begin
          wait (ring_bits >= start + 40);
          core_reset_release();
        end
      join

      // Check the three results and the word read
      ring_label = "disable, read in MASK";
      check_leftover();
      foreach (burst_results[i]) check_done(burst_requests[i], burst_results[i]);
      expected = reset_word(1, 8 * 5 + 2);
      if (burst_results[2][31:0] !== expected) begin
        error($sformatf("disable: read of channel %s in MASK gives %h, expected %h", channel_name(ch),
                        burst_results[2][31:0], expected));
      end
      clk_period_ns = nominal_ns;
      wait_cycles(2);
      wait_status(32'h33, 32'h33, "disable, running after the read in MASK");
      clear_models(ch);
    end

    // Run both channels again after the slow rounds
    set_streams(1'b1);
    wait_cycles(800);
    check_zone(0, "disable, after the reads in MASK");
    check_zone(1, "disable, after the reads in MASK");
    drain("disable, after the reads in MASK");
  endtask

  // ---------------------------------------------------------------------------
  // ring

  // Find the smallest accepted spacing of the next update, up to the bound
  task automatic sweep_spacing(frame_t request, logic [DATA_BITS-1:0] expected, int bound, string label);
    frame_t result;
    int threshold;
    threshold = 0;
    for (int spacing = 1; spacing <= bound; spacing++) begin
      if (threshold != 0 && spacing > threshold + 1 && spacing < bound) continue;

      // Read ID first so that the bits shifted into the early update's command field are 0
      expect_register(ADDR_ID, BLOCK_ID, label);
      ring_spaced(request, spacing, result);
      if (result === {RESULT_DONE, request[43:32], expected}) begin
        if (threshold == 0) threshold = spacing;
      end else if (result === {RESULT_OVERRUN, 44'd0}) begin
        if (threshold != 0) error($sformatf("ring: %s update %0d cycles later refused after %0d was accepted",
                                            label, spacing, threshold));
        check_single_result(request, expected, $sformatf("ring: %s refused by an overrun", label));
      end else begin
        error($sformatf("ring: %s with an update %0d cycles later gives %h", label, spacing, result));
      end
    end
    if (threshold == 0) error($sformatf("ring: %s not complete %0d cycles after its update", label, bound));
    else note($sformatf("ring: %s needs %0d ring cycles, updates closer than that are refused", label, threshold));
  endtask


  task automatic test_ring();
    int start;
    logic [ADDR_BITS-1:0] unmapped [12] = '{12'h003, 12'h004, 12'h0FF, 12'h103, 12'h1FF, 12'h203,
                                          12'h2FF, 12'h300, 12'h3FF, 12'h800, 12'hC00, 12'hFFF};

    power_up();

    // Read STATUS during the fill
    note("ring: STATUS during the fill and reset values");
    core_reset_assert();
    start = ring_bits;
    list_addresses.delete();
    list_addresses.push_back(ADDR_STATUS);
    fork
      ring_read_list("STATUS in the fill");
      begin
        wait (ring_bits >= start + 40);
        core_reset_release();
      end
    join
    if (list_data[0] !== 32'h03) error($sformatf("ring: STATUS during the fill reads %h, expected 03", list_data[0]));

    list_addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, 12'h100, 12'h101, 12'h102, 12'h200, 12'h201, 12'h202};
    ring_read_list("reset values");
    begin
      logic [DATA_BITS-1:0] expected [9] = '{BLOCK_ID, CTRL_RESET, 32'h33, 32'h7, 32'h0, 32'h0, 32'h7, 32'h0, 32'h0};
      foreach (expected[i]) begin
        if (list_data[i] !== expected[i]) begin
          error($sformatf("ring: register %h resets to %h, expected %h", list_addresses[i], list_data[i], expected[i]));
        end
      end
    end

    // Write and read unmapped addresses
    note("ring: unmapped addresses");
    list_addresses.delete();
    list_data.delete();
    foreach (unmapped[i]) begin
      list_addresses.push_back(unmapped[i]);
      list_data.push_back(32'hFFFF_FFFF);
    end
    ring_write_list("unmapped writes");
    ring_read_list("unmapped reads");
    foreach (list_data[i]) begin
      if (list_data[i] !== '0) error($sformatf("ring: unmapped address %h reads %h", list_addresses[i], list_data[i]));
    end

    // Write and read each field
    note("ring: CTRL and STEP fields");
    begin
      logic [DATA_BITS-1:0] written [8] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'hFFFF_FFFF, 32'h0000_0F00, 32'h33};
      logic [DATA_BITS-1:0] readback [8] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'h33, 32'h0, 32'h33};
      for (int i = 0; i < 8; i++) begin
        write_ctrl(written[i]);
        expect_register(ADDR_CTRL, readback[i], "ring, CTRL");
      end
    end
    clear_models(0);
    clear_models(1);
    wait_status(32'h33, 32'h33, "ring, channels enabled again");
    for (int ch = 0; ch < 2; ch++) begin
      logic [DATA_BITS-1:0] written [5] = '{32'h0, 32'hF, 32'hFFFF_FFF5, 32'hA, 32'h7};
      logic [DATA_BITS-1:0] readback [5] = '{32'h0, 32'hF, 32'h5, 32'hA, 32'h7};
      for (int i = 0; i < 5; i++) begin
        ring_write(step_addr(ch), written[i]);
        expect_register(step_addr(ch), readback[i], "ring, STEP");
      end
    end

    // Write the read-only registers
    list_addresses = '{ADDR_ID, ADDR_STATUS, 12'h102, 12'h202};
    list_data = '{32'h0, 32'h0, 32'h3FF, 32'h3FF};
    ring_write_list("read-only writes");
    ring_read_list("read-only reads");
    begin
      logic [DATA_BITS-1:0] expected [4] = '{BLOCK_ID, 32'h33, 32'h0, 32'h0};
      foreach (expected[i]) begin
        if (list_data[i] !== expected[i]) begin
          error($sformatf("ring: read-only register %h reads %h after a write", list_addresses[i], list_data[i]));
        end
      end
    end

    // Raise and clear each EVENTS bit
    note("ring: EVENTS");
    zone[0] = 5'd30;
    zone[1] = 5'd31;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    wait_cycles(60);
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
    wait_cycles(30);
    check_events(1, 3'b001, "ring, index 31");
    zone[0] = 5'd2;
    stream_on[0] = 1'b1;
    wait_cycles(300);
    zone[0] = 5'd5;
    wait_cycles(10);
    zone[0] = 5'd6;
    wait_cycles(60);
    stream_on[0] = 1'b0;
    wait_idle(0, "ring");
    wait_cycles(30);
    check_events(0, 3'b011, "ring, index 30 and collapse");
    write_ctrl(32'h31);
    wait_status(32'h02, 32'h00, "ring, B disabled");

    // Drop an access to B while index events on A keep the register file clocked
    zone[0] = 5'd30;
    stream_on[0] = 1'b1;
    burst_requests.delete();
    burst_requests.push_back(request_frame(COMMAND_READ, table_addr(1, 1, 17), '0));
    burst_requests.push_back(request_frame(COMMAND_READ, table_addr(0, 1, 17), '0));
    ring_run_burst();
    stream_on[0] = 1'b0;
    if (burst_results[0] !== {RESULT_DROPPED, table_addr(1, 1, 17), 32'd0}) begin
      error($sformatf("ring: access to disabled B ended %h, expected dropped", burst_results[0]));
    end
    if (burst_results[1] !== {RESULT_DONE, table_addr(0, 1, 17), models[0][0].table_read(1, 17)}) begin
      error($sformatf("ring: access to A after the dropped one ended %h, expected done with %h", burst_results[1],
                      models[0][0].table_read(1, 17)));
    end
    wait_cycles(30);
    drop_expected[1] = 1'b1;
    check_events(1, 3'b100, "ring, dropped access");
    check_events(0, 3'b001, "ring, index 30 during the dropped access");
    write_ctrl(32'h33);
    wait_status(32'h33, 32'h33, "ring, B enabled");
    clear_models(1);

    // Write and read the table window
    note("ring: table window");
    list_addresses = '{table_addr(1, 1, 8'h37), table_addr(0, 0, 8'hFF), table_addr(0, 1, 8'hF0),
                       table_addr(1, 0, 8'h00)};
    list_data = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_0F0F, 32'hFFFF_FFFF};
    ring_write_list("table writes");
    for (int i = 0; i < 4; i++) begin
      int ch;
      ch = list_addresses[i][9];
      foreach (models[ch][m]) models[ch][m].table_write(list_addresses[i][8], list_addresses[i][7:0], list_data[i]);
    end
    ring_read_list("table reads");
    begin
      logic [DATA_BITS-1:0] expected [4] = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_0F0F, 32'hFFFF_FFFF};
      foreach (expected[i]) begin
        if (list_data[i] !== expected[i]) begin
          error($sformatf("ring: table address %h reads %h", list_addresses[i], list_data[i]));
        end
      end
    end

    // Place the block between two other nodes
    note("ring: three-node ring");
    ring_chain = 1'b1;
    list_addresses = '{ADDR_ID, 12'h100, 12'h200, 12'h201, ADDR_CTRL, table_addr(1, 1, 8'h37)};
    ring_read_list("three-node reads");
    begin
      logic [DATA_BITS-1:0] expected [6] = '{BLOCK_ID, 32'h7, 32'h7, 32'h0, 32'h33, 32'h1234_5678};
      foreach (expected[i]) begin
        if (list_data[i] !== expected[i]) begin
          error($sformatf("ring: three-node read of %h gives %h, expected %h", list_addresses[i], list_data[i],
                          expected[i]));
        end
      end
    end
    ring_write(12'h200, 32'h4);
    expect_register(12'h200, 32'h4, "ring, three-node write");
    ring_write(12'h200, 32'h7);
    ring_chain = 1'b0;
    expect_register(ADDR_ID, BLOCK_ID, "ring, single node again");

    // Send mixed requests back to back
    note("ring: back-to-back frames");
    burst_requests.delete();
    for (int i = 0; i < 10; i++) begin
      if (i % 3 == 1) burst_requests.push_back(request_frame(COMMAND_WRITE, 12'h100, 32'(i)));
      else if (i % 3 == 2) burst_requests.push_back(request_frame(COMMAND_READ, 12'h100, '0));
      else burst_requests.push_back(request_frame(COMMAND_READ, table_addr(0, 0, i), '0));
    end
    ring_run_burst();
    ring_label = "back-to-back";
    check_leftover();
    foreach (burst_results[i]) begin
      check_done(burst_requests[i], burst_results[i]);
      if (i % 3 == 2 && burst_results[i][31:0] !== 32'(i - 1)) begin
        error($sformatf("ring: back-to-back read %0d gives %h, expected %h", i, burst_results[i][31:0], i - 1));
      end
      if (i % 3 == 0 && burst_results[i][31:0] !== models[0][0].table_read(0, i)) begin
        error($sformatf("ring: back-to-back table read %0d gives %h", i, burst_results[i][31:0]));
      end
    end
    ring_write(12'h100, 32'h7);

    // Sweep the update spacing
    note("ring: updates at the minimum spacing and below it");
    sweep_spacing(request_frame(COMMAND_READ, ADDR_ID, '0), BLOCK_ID, 8, "register read");
    sweep_spacing(request_frame(COMMAND_READ, table_addr(0, 1, 2), '0), models[0][0].table_read(1, 2), 16,
                  "table read");
    drain("ring");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset

  task automatic test_core_reset();
    frame_t response;
    frame_t result;
    frame_t request;
    logic [DATA_BITS-1:0] data;
    bit accepted_before;
    int start;

    zone[0] = 5'd3;
    zone[1] = 5'd7;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    power_up();
    wait_cycles(400);

    // Sweep the assertion over the handshake of one transfer
    note("core_reset: rst_n swept over a ring transfer");
    for (int k = 0; k < 30; k++) begin
      real offset;
      offset = (k < 24) ? k * clk_period_ns : (k - 19) * RING_PERIOD_NS + 13.0;
      if (k % 2 == 1) ring_write(12'h200, 32'h7);
      case (k % 3)
        0: request = request_frame(COMMAND_WRITE, 12'h100, 32'h3);
        1: request = request_frame(COMMAND_READ, ADDR_ID, '0);
        default: request = request_frame(COMMAND_READ, table_addr(0, 0, 8 * 3 + k), '0);
      endcase
      ring_frame(request, response);
      #(offset);
      core_reset();
      ring_frame(NO_REQUEST, response);
      ring_collect(result);
      if (k == 0 && result[47:44] !== RESULT_DROPPED) begin
        error($sformatf("core_reset: request met by a reset at its update ended %h, expected dropped", result));
      end else if (offset >= 10 * RING_PERIOD_NS && result[47:44] !== RESULT_DONE) begin
        error($sformatf("core_reset: request completed before the reset ended %h, expected done", result));
      end else if (result[47:44] !== RESULT_DONE && result[47:44] !== RESULT_DROPPED) begin
        error($sformatf("core_reset: request under reset ended %h, expected done or dropped", result));
      end else if (result[47:44] === RESULT_DONE && request[47:44] == COMMAND_READ) begin
        data = (k % 3 == 1) ? BLOCK_ID : reset_word(0, 8 * 3 + k);
        if (result[31:0] !== data) begin
          error($sformatf("core_reset: read before the reset gives %h, expected %h", result, data));
        end
      end
      note($sformatf("core_reset: reset %.1f ns after the update, request %s", offset,
                     result[47:44] === RESULT_DONE ? "done" : "dropped"));
      list_addresses = '{12'h100, ADDR_CTRL, table_addr(0, 1, k)};
      ring_read_list("core_reset, after reset");
      if (list_data[0] !== 32'h7 || list_data[1] !== CTRL_RESET || list_data[2] !== reset_word(1, k)) begin
        error($sformatf("core_reset: after the reset STEP, CTRL and a table word read %h %h %h", list_data[0],
                        list_data[1], list_data[2]));
      end
    end

    // Update in the first ring cycles after the release
    note("core_reset: ring update in the first cycles after rst_n rises");
    accepted_before = 1'b0;
    for (int j = 1; j <= 6; j++) begin
      ring_write(12'h100, 32'h9);
      start = ring_bits;
      fork
        ring_frame(request_frame(COMMAND_READ, 12'h100, '0), response);
        begin
          wait (ring_bits >= start + FRAME_BITS - j - 6 + 1);
          @(posedge ring_clk);
          #10;
          core_reset();
        end
      join
      ring_frame(NO_REQUEST, response);
      ring_collect(result);
      if (result[47:44] === RESULT_DONE) begin
        if (result[31:0] !== 32'h7) begin
          error($sformatf("core_reset: first read after the reset gives %h, expected 7", result));
        end
        accepted_before = 1'b1;
      end else if (result[47:44] === RESULT_DROPPED) begin
        if (j >= 5) error($sformatf("core_reset: update %0d edges after the reset is still dropped", j));
        if (accepted_before) error("core_reset: a later update is dropped after an earlier one was accepted");
      end else begin
        error($sformatf("core_reset: update %0d edges after the reset ended %h", j, result));
      end
      if (j == 1 && result[47:44] !== RESULT_DROPPED) begin
        error("core_reset: update at the first edge after rst_n rises was accepted");
      end
      note($sformatf("core_reset: update %0d ring edges after the release %s", j,
                     result[47:44] === RESULT_DONE ? "accepted" : "refused"));
      expect_register(12'h100, 32'h7, "core_reset, STEP after the reset");
    end

    // Reset both channels while they wait disabled for the fill
    // The channels enter MASK when CTRL lands in the fill and stay there until it ends. A
    // second reset meets them in MASK and must leave them running from the first sample.
    note("core_reset: rst_n asserted while both disabled channels wait in MASK for the fill");
    core_reset_assert();
    start = ring_bits;
    fork
      write_ctrl(32'h30);
      begin
        wait (ring_bits >= start + 40);
        core_reset_release();
        wait (ring_bits >= start + FRAME_BITS + 13);
        note("core_reset: rst_n asserted 12 ring cycles after the CTRL update, inside the fill");
        core_reset();
      end
    join
    wait_status(32'h33, 32'h33, "core_reset, running after a reset in MASK");
    expect_register(ADDR_CTRL, CTRL_RESET, "core_reset, CTRL after a reset in MASK");
    wait_cycles(600);
    drain("core_reset");
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset

  task automatic test_ring_reset();
    frame_t response;
    frame_t result;
    logic [DATA_BITS-1:0] old_value;
    logic [DATA_BITS-1:0] new_value;
    logic [DATA_BITS-1:0] first;
    logic [DATA_BITS-1:0] again;
    logic [ADDR_BITS-1:0] probe;

    power_up();
    write_step(0, 5);
    zone[0] = 5'd4;
    stream_on[0] = 1'b1;
    wait_cycles(400);

    // Sweep the assertion over the handshake of one transfer
    note("ring_reset: ring_rst_n swept over a ring transfer");
    for (int k = 0; k < 30; k++) begin
      real offset;
      offset = (k < 24) ? k * clk_period_ns : (k - 19) * RING_PERIOD_NS + 17.0;
      probe = (k % 2 == 0) ? 12'h200 : table_addr(1, 0, 40 + k);
      ring_read(probe, old_value);
      new_value = (probe == 12'h200) ? (old_value + 32'h3) & 32'hF : old_value ^ 32'h00FF_00FF;
      ring_frame(request_frame(COMMAND_WRITE, probe, new_value), response);
      #(offset);
      ring_reset();

      // Access right after the release
      ring_read(probe, first);
      if (first !== old_value && first !== new_value) begin
        error($sformatf("ring_reset: %h reads %h after the reset, expected %h or %h", probe, first, old_value,
                        new_value));
      end else if (k == 0 && first !== old_value) begin
        error($sformatf("ring_reset: write met by a reset at its update took effect (%h)", first));
      end else if (offset >= 10 * RING_PERIOD_NS && first !== new_value) begin
        error($sformatf("ring_reset: write acknowledged before the reset is lost (%h)", first));
      end
      note($sformatf("ring_reset: reset %.1f ns after the update, write %s", offset,
                     first === new_value ? "done" : "abandoned"));
      wait_cycles(100);
      ring_read(probe, again);
      if (again !== first) begin
        error($sformatf("ring_reset: %h changed from %h to %h without a request", probe, first, again));
      end
      if (probe != 12'h200) foreach (models[1][m]) models[1][m].table_write(0, 40 + k, again);
    end
    expect_register(12'h100, 32'h5, "ring_reset, STEP of A kept");
    expect_register(ADDR_CTRL, CTRL_RESET, "ring_reset, CTRL kept");

    // Start channel B on its own set and mark a word of another set
    write_step(1, 7);
    probe = table_addr(1, 1, 8 * 20 + 3);
    ring_write(probe, 32'h5A5A_C3C3);
    foreach (models[1][m]) models[1][m].table_write(1, 8 * 20 + 3, 32'h5A5A_C3C3);
    zone[1] = 5'd12;
    stream_on[1] = 1'b1;
    wait_cycles(400);

    // Abandon a table access that waits for a paused save, while the next access waits for B
    note("ring_reset: reset while a table access waits for a paused save, next access waits for B");
    zone[0] = 5'd9;
    zone[1] = 5'd13;
    wait_cycles(19);
    defect_on[0] = 1'b1;
    defect_on[1] = 1'b1;
    ring_frame(request_frame(COMMAND_READ, table_addr(0, 0, 8 * 4 + 2), '0), response);
    #60;
    ring_reset();
    ring_spaced(request_frame(COMMAND_READ, probe, '0), 30, result);
    if (result !== {RESULT_OVERRUN, 44'd0}) begin
      error($sformatf("ring_reset: update while the new access waits gives %h, expected overrun", result));
    end
    defect_on[0] = 1'b0;
    wait_idle(0, "ring_reset");
    wait_cycles(100);
    ring_frame(NO_REQUEST, response);
    ring_collect(result);
    if (result !== {RESULT_OVERRUN, 44'd0}) begin
      error($sformatf("ring_reset: access to B ended %h while the save of B is held, expected overrun", result));
    end
    defect_on[1] = 1'b0;
    wait_idle(1, "ring_reset");
    wait_cycles(100);
    check_single_result(request_frame(COMMAND_READ, probe, '0), 32'h5A5A_C3C3,
                        "ring_reset: access to B after the abandoned one");
    expect_register(12'h100, 32'h5, "ring_reset, STEP of A after the abandoned access");
    check_set(0, 4, "ring_reset, saved set");
    check_set(1, 12, "ring_reset, saved set");

    // Repeat with a register read as the next request
    note("ring_reset: reset while a table access waits for a paused save, next request reads ID");
    zone[0] = 5'd4;
    wait_cycles(19);
    defect_on[0] = 1'b1;
    ring_frame(request_frame(COMMAND_READ, table_addr(0, 1, 8 * 9 + 6), '0), response);
    #60;
    ring_reset();
    ring_spaced(request_frame(COMMAND_READ, ADDR_ID, '0), 30, result);
    if (result !== {RESULT_OVERRUN, 44'd0}) begin
      error($sformatf("ring_reset: update while the ID read waits gives %h, expected overrun", result));
    end
    defect_on[0] = 1'b0;
    wait_idle(0, "ring_reset");
    wait_cycles(100);
    check_single_result(request_frame(COMMAND_READ, ADDR_ID, '0), BLOCK_ID,
                        "ring_reset: ID read after the abandoned access");
    expect_register(12'h200, 32'h7, "ring_reset, STEP of B after the abandoned access");
    check_set(0, 9, "ring_reset, saved set");
    wait_cycles(400);
    drain("ring_reset");
  endtask

  // ---------------------------------------------------------------------------
  // resets_together

  task automatic random_ring_activity();
    logic bit_out;
    random_ring_busy = 1'b1;
    while (!random_stop) begin
      frame_t request;
      int spacing;
      request = {$urandom, $urandom};
      request[47:44] = $urandom_range(0, 3);
      if ($urandom_range(0, 1)) request[43:32] = {2'b01, 10'($urandom)};
      for (int i = FRAME_BITS - 1; i >= 0 && !random_stop; i--) ring_step(request[i], 1'b0, bit_out);
      spacing = $urandom_range(0, 20);
      for (int i = 0; i < spacing && !random_stop; i++) ring_step(1'b0, 1'b0, bit_out);
      if (!random_stop) begin
        ring_step(1'b0, 1'b1, bit_out);
        @(posedge ring_clk);
        #1;
        ring_update_drive = 1'b0;
      end
    end
    random_ring_busy = 1'b0;
  endtask

  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles; i += 50) begin
      for (int ch = 0; ch < 2; ch++) begin
        stream_on[ch] = $urandom_range(0, 4) != 0;
        gaps_on[ch] = $urandom_range(0, 1);
        defect_on[ch] = $urandom_range(0, 7) == 0;
        if ($urandom_range(0, 3) == 0) zone[ch] = $urandom_range(0, 31);
      end
      wait_cycles(50);
    end
  endtask

  task automatic test_resets_together();
    logic [DATA_BITS-1:0] expected [9] = '{BLOCK_ID, CTRL_RESET, 32'h33, 32'h7, 32'h0, 32'h0, 32'h7, 32'h0, 32'h0};

    power_up();
    for (int round = 0; round < 3; round++) begin
      note($sformatf("resets_together: round %0d, random traffic and ring activity", round));
      check_on[0] = 1'b0;
      check_on[1] = 1'b0;
      random_stop = 1'b0;
      fork
        random_ring_activity();
      join_none
      random_traffic(1500 + 700 * round);
      wait_cycles($urandom_range(0, 40));
      #($urandom_range(0, 7000) / 1000.0);
      random_stop = 1'b1;
      both_resets_assert();
      for (int ch = 0; ch < 2; ch++) begin
        check_on[ch] = 1'b1;
        gaps_on[ch] = 1'b0;
        defect_on[ch] = 1'b0;
        stream_on[ch] = 1'b1;
      end
      zone[0] = 5'(round + 1);
      zone[1] = 5'(round + 20);
      #(RESET_NS);
      wait (!random_ring_busy);
      ring_in_drive = 1'b0;
      ring_update_drive = 1'b0;
      both_resets_release();

      // Check normal operation from the reset state
      note("resets_together: checks after both resets");
      list_addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, 12'h100, 12'h101, 12'h102, 12'h200, 12'h201, 12'h202};
      ring_read_list("resets_together, registers");
      foreach (expected[i]) begin
        if (i != 2 && i != 5 && i != 8 && list_data[i] !== expected[i]) begin
          error($sformatf("resets_together: register %h reads %h, expected %h", list_addresses[i], list_data[i],
                          expected[i]));
        end
      end
      wait_cycles(400);
      check_zone(0, "resets_together");
      check_zone(1, "resets_together");
      zone[0] = 5'(round + 10);
      zone[1] = 5'(round + 25);
      wait_idle(0, "resets_together");
      wait_idle(1, "resets_together");
      wait_cycles(50);
      check_set(0, round + 1, "resets_together, saved set");
      check_set(1, round + 20, "resets_together, saved set");
      wait_cycles(300);
      drain("resets_together");
    end
  endtask

  // ---------------------------------------------------------------------------
  // periodic

  task automatic test_periodic();
    logic [7:0] patterns [6] = '{8'b1, 8'b0, 8'b01, 8'b001, 8'b0011, 8'b0111};
    int lengths [6] = '{1, 1, 2, 3, 4, 4};

    power_up();
    wait_cycles(300);
    write_step(1, 2);
    noise[1] = 6;
    for (int ch = 0; ch < 2; ch++) begin
      periodic_on[ch] = 1'b1;
      stream_on[ch] = 1'b1;
    end

    // Give each pattern its own zone, so that each set is saved after it
    for (int i = 0; i < 6; i++) begin
      note($sformatf("periodic: period %0d pattern %b", lengths[i], patterns[i][3:0]));
      for (int ch = 0; ch < 2; ch++) begin
        periodic_bits[ch] = patterns[i];
        periodic_length[ch] = lengths[i];
        periodic_phase[ch] = 0;
        zone[ch] = 5'(1 + i + 10 * ch);
      end
      wait_cycles(90);
    end
    zone[0] = 5'd0;
    zone[1] = 5'd0;
    for (int ch = 0; ch < 2; ch++) periodic_on[ch] = 1'b0;
    wait_idle(0, "periodic");
    wait_idle(1, "periodic");

    for (int i = 0; i < 6; i++) begin
      check_set(0, 1 + i, "periodic");
      check_set(1, 11 + i, "periodic");
    end
    drain("periodic");
  endtask

  // ---------------------------------------------------------------------------
  // case

  // Decode a decimal count, which $readmemh reads as hex digits
  function automatic int decimal_count(logic [31:0] value);
    int result;
    int scale;
    result = 0;
    scale = 1;
    for (int i = 0; i < 8; i++) begin
      if (value[4*i +: 4] > 9) return -1;
      result += value[4*i +: 4] * scale;
      scale *= 10;
    end
    return result;
  endfunction

  task automatic test_case();
    int count_a;
    int count_b;
    int expected_a;
    int expected_b;
    int mismatches;

    for (int i = 0; i < CASE_CYCLES_MAX; i++) case_stimulus[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < CASE_WORDS_MAX; i++) begin
      case_words_a[i] = 17'h1FFFF;
      case_words_b[i] = 17'h1FFFF;
    end
    for (int i = 0; i < 4; i++) case_counts[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/workload.hex", case_stimulus);
    $readmemh("tests/cases/workload_a.exp", case_words_a);
    $readmemh("tests/cases/workload_b.exp", case_words_b);
    $readmemh("tests/cases/workload.count", case_counts);

    case_cycles = 0;
    while (case_cycles < CASE_CYCLES_MAX && case_stimulus[case_cycles][31:30] == 2'b00) case_cycles++;
    count_a = 0;
    while (count_a < CASE_WORDS_MAX && !case_words_a[count_a][16]) count_a++;
    count_b = 0;
    while (count_b < CASE_WORDS_MAX && !case_words_b[count_b][16]) count_b++;
    expected_a = decimal_count(case_counts[0]);
    expected_b = decimal_count(case_counts[1]);
    note($sformatf("case: %0d cycles, %0d and %0d expected words", case_cycles, count_a, count_b));
    if (case_cycles == 0 || count_a == 0 || count_b == 0 || case_counts[0] === 32'hFFFF_FFFF) begin
      error("case: tests/cases/workload files are missing or empty");
      return;
    end
    if (expected_a != count_a || expected_b != count_b) begin
      error($sformatf("case: workload.count gives %0d and %0d words, the files hold %0d and %0d",
                      expected_a, expected_b, count_a, count_b));
    end

    // Replay from cycle 0 after the reset
    replay_on = 1'b1;
    power_up();
    wait (core_cycle >= case_cycles);
    replay_on = 1'b0;
    drain("case");
    if (dut_log[0].size() != count_a || dut_log[1].size() != count_b) begin
      error($sformatf("case: the block sent %0d and %0d words, expected %0d and %0d", dut_log[0].size(),
                      dut_log[1].size(), count_a, count_b));
    end
    mismatches = 0;
    for (int i = 0; i < count_a && i < dut_log[0].size(); i++) begin
      if (dut_log[0][i] !== case_words_a[i][15:0]) begin
        mismatches++;
        if (mismatches < 6) begin
          error($sformatf("case: channel A word %0d is %h, expected %h", i, dut_log[0][i], case_words_a[i][15:0]));
        end
      end
    end
    for (int i = 0; i < count_b && i < dut_log[1].size(); i++) begin
      if (dut_log[1][i] !== case_words_b[i][15:0]) begin
        mismatches++;
        if (mismatches < 6) begin
          error($sformatf("case: channel B word %0d is %h, expected %h", i, dut_log[1][i], case_words_b[i][15:0]));
        end
      end
    end
    note($sformatf("case: %0d words differ from the reference files", mismatches));
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    int seed;
    setup_channels();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    ring_phase_ns = $urandom_range(1, 39000) / 1000.0;
    for (int ch = 0; ch < 2; ch++) begin
      rdc_channel_model main_model;
      main_model = new();
      models[ch].push_back(main_model);
    end

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        error("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "latency", "zones", "defects", "clip", "disable", "ring", "core_reset", "ring_reset",
      "resets_together", "periodic", "case": test_started = 1'b1;
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Start each test from its own process, which keeps every coroutine small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "zones") begin
      test_zones();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "defects") begin
      test_defects();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "clip") begin
      test_clip();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "disable") begin
      test_disable();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets_together") begin
      test_resets_together();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "periodic") begin
      test_periodic();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "case") begin
      test_case();
      finish_run();
    end
  end

endmodule
