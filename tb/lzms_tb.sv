// Self-checking top-level testbench of lzms_top, run on the reference model's test cases
`timescale 1ns / 1ps

module lzms_tb;

  localparam int ENGINES      = 4;
  localparam int STIM_WORDS   = 1 << 16;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int MAX_OFFSET   = 8064;

  // Stimulus and expected-sequence kinds
  localparam logic [3:0] KIND_BEAT       = 4'd0;
  localparam logic [3:0] KIND_WRITE      = 4'd1;
  localparam logic [3:0] KIND_IDLE       = 4'd2;
  localparam logic [3:0] KIND_READ       = 4'd3;
  localparam logic [3:0] KIND_CORE_RESET = 4'd4;
  localparam logic [3:0] KIND_APB_RESET  = 4'd5;
  localparam logic [3:0] KIND_RESUME     = 4'd6;
  localparam logic [3:0] KIND_UNREAD     = 4'd14;
  localparam logic [3:0] KIND_END        = 4'd15;
  localparam logic [3:0] KIND_SEQUENCE   = 4'd0;
  localparam logic [3:0] KIND_RESET_MARK = 4'd1;

  // Registers
  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_ENGINES = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h4c5a_4d53;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0001;

  // rst_n reaches the outputs through a synchronizer and two register stages, so
  // outputs must be quiet only from the sixth clk edge at which it is sampled low
  localparam int RESET_GRACE = 5;
  // The APB side learns of a core reset through a synchronizer, so an access this
  // close to an edge of rst_n may end either way
  localparam real RESET_MARGIN_NS = 50.0;
  // The bench's own read at the end of a core reset starts this many clk cycles
  // before rst_n rises, and at most one apb_pclk period later
  localparam int RISE_LEAD = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int APB_TIMEOUT = 400;
  // An access ends after a few wait states, also when a core reset meets it
  localparam int APB_WAIT_LIMIT = 16;
  localparam int ERROR_LIMIT = 8;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         raw_tvalid = 1'b0;
  logic         raw_tready;
  logic [127:0] raw_tdata = '0;
  logic [15:0]  raw_tkeep = '0;
  logic         raw_tlast = 1'b0;
  logic         raw_tuser = 1'b0;
  logic [1:0]   raw_tdest = '0;
  logic         seq_tvalid;
  logic         seq_tready = 1'b0;
  logic [127:0] seq_tdata;
  logic [15:0]  seq_tkeep;
  logic         seq_tlast;
  logic [1:0]   seq_tid;

  lzms_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .raw_tvalid  (raw_tvalid),
    .raw_tready  (raw_tready),
    .raw_tdata   (raw_tdata),
    .raw_tkeep   (raw_tkeep),
    .raw_tlast   (raw_tlast),
    .raw_tuser   (raw_tuser),
    .raw_tdest   (raw_tdest),
    .seq_tvalid  (seq_tvalid),
    .seq_tready  (seq_tready),
    .seq_tdata   (seq_tdata),
    .seq_tkeep   (seq_tkeep),
    .seq_tlast   (seq_tlast),
    .seq_tid     (seq_tid)
  );

  // Clocks
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd picosecond keeps apb_pclk edges off clk edges
  initial begin
    #3.301;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  int     gap_percent = 0;
  int     ready_percent = 100;
  bit     phases = 1'b0;
  bit     long_stalls = 1'b0;
  bit     idle_noise = 1'b0;
  bit     status_watch = 1'b0;
  int     rotation = 0;
  longint max_cycles = 0;

  // Random streams
  logic [31:0] gap_random = 32'h1;
  logic [31:0] ready_random = 32'h2;
  logic [31:0] noise_random = 32'h3;
  logic [31:0] apb_random = 32'h4;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] seed_stream(int stream);
    logic [31:0] x;
    x = 32'h9e37_79b9 * 32'(seed + 1) + 32'h85eb_ca6b * 32'(stream);
    if (x == 0)
      x = 32'h1;
    repeat (8) x = xorshift(x);
    return x;
  endfunction

  // Case files and what is derived from them
  logic [159:0] stim [STIM_WORDS];
  logic [79:0]  expect_words [EXPECT_WORDS];
  int           beat_block [STIM_WORDS];
  int           beat_offset [STIM_WORDS];
  bit           beat_first [STIM_WORDS];

  logic [7:0]   engine_bytes [ENGINES][$];
  int           block_begin [ENGINES][$];
  int           block_length [ENGINES][$];
  bit           block_frame [ENGINES][$];
  bit           block_error [ENGINES][$];
  logic [31:0]  block_ctrl [ENGINES][$];
  int           segment_first_block [ENGINES][$];
  logic [63:0]  expect_sequences [ENGINES][$];
  int           expect_segment_start [ENGINES][$];

  int     stim_entries = 0;
  int     stim_resets = 0;
  longint send_bytes_total = 0;
  int     send_beats_total = 0;

  // Run state
  longint cycle = 0;
  longint last_progress = 0;
  int     errors = 0;
  bit     failed = 1'b0;
  bit     checks_on = 1'b0;
  bit     initial_reset = 1'b1;
  int     reset_countdown = 0;
  int     low_edges = 0;
  int     high_edges = 0;
  int     segment = 0;
  int     core_reset_edges = 0;
  real    core_reset_fall_ns = 0.0;
  real    core_reset_rise_ns = 0.0;
  int     first_cycle_beats = 0;
  int     apb_accesses = 0;
  bit     apb_busy = 1'b0;
  real    apb_start_ns = 0.0;
  int     apb_start_edges = 0;
  bit     apb_start_low = 1'b0;
  logic [31:0] tracked_ctrl = CTRL_RESET;
  string  activity = "loading the case";

  // Raw side
  int     raw_index = 0;
  longint bytes_total = 0;
  bit     quarter_seen = 1'b0;
  bit     three_quarter_seen = 1'b0;
  longint quarter_cycle = 0;
  longint quarter_bytes = 0;
  longint three_quarter_cycle = 0;
  longint three_quarter_bytes = 0;
  logic [31:0] bytes_accepted [ENGINES] = '{default: '0};
  int          blocks_sent [ENGINES] = '{default: 0};
  int          accepted_end [ENGINES] = '{default: 0};
  bit          block_open [ENGINES] = '{default: 1'b0};
  int          beats_accepted [ENGINES] = '{default: 0};
  logic [31:0] protocol_errors [ENGINES] = '{default: '0};

  // Sequence side
  logic [31:0] sequences_received [ENGINES] = '{default: '0};
  int          blocks_ended [ENGINES] = '{default: 0};
  int          expect_next [ENGINES] = '{default: 0};
  longint      sequences_total = 0;
  bit          seq_waiting = 1'b0;
  logic [127:0] held_data = '0;
  logic [15:0] held_keep = '0;
  logic        held_last = 1'b0;
  logic [1:0]  held_id = '0;

  // Decoder, one per engine
  int          decode_block [ENGINES] = '{default: 0};
  bit          decode_fresh [ENGINES] = '{default: 1'b1};
  bit          decode_restart [ENGINES] = '{default: 1'b1};
  int          decode_cursor [ENGINES] = '{default: 0};
  int          decode_end [ENGINES] = '{default: 0};
  int          frame_start [ENGINES] = '{default: 0};
  int          history_start [ENGINES] = '{default: 0};
  bit          search_enabled [ENGINES] = '{default: 1'b1};
  int          repeat0 [ENGINES] = '{default: 1};
  int          repeat1 [ENGINES] = '{default: 4};
  int          repeat2 [ENGINES] = '{default: 8};

  // Reporting
  // $finish ends the run only after the time step, so later messages are held back
  function automatic void finish_failed(string reason);
    if (!failed)
      $display("BENCH FAIL: %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (failed)
      return;
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT)
      finish_failed($sformatf("%0d errors, stopped", errors));
  endfunction

  function automatic void stimulus_error(int index, string text);
    finish_failed($sformatf("tests/cases/%s/stim.hex entry %0d: %s", test_name, index, text));
  endfunction

  function automatic string describe(logic [63:0] word);
    string text;
    text = $sformatf("%016h (LL %0d ML %0d OV %0d OFF %0d", word, word[17:0], word[35:18],
                     word[49:36], word[62:50]);
    if (word[63])
      text = {text, " END"};
    return {text, ")"};
  endfunction

  function automatic void print_state();
    for (int e = 0; e < ENGINES; e++)
      $display("  engine %0d: blocks sent %0d, end records %0d, sequences %0d of %0d expected in segment %0d",
               e, blocks_sent[e], blocks_ended[e], expect_next[e], segment_end(e), segment);
  endfunction

  // Register map
  function automatic bit is_mapped(logic [11:0] address);
    return address[11:2] <= 10'd2 || (address[11:2] >= 10'd4 && address[11:2] <= 10'd19);
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address[11:2])
      10'd0:   return ID_VALUE;
      10'd1:   return CTRL_RESET;
      default: return '0;
    endcase
  endfunction

  // Engine e of the case runs on engine e + rotation, counter addresses included
  function automatic logic [11:0] rotate_address(logic [11:0] address);
    if (address < ADDRESS_ENGINES || address >= ADDRESS_ENGINES + 12'h040)
      return address;
    return ADDRESS_ENGINES + {2'(address[5:4] - 2'd1 + 2'(rotation)), address[3:0]};
  endfunction

  // Case loading
  function automatic void load_stimulus();
    int open_block [ENGINES];
    bit in_cut;
    in_cut = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      open_block[e] = -1;
      segment_first_block[e].push_back(0);
    end

    for (int index = 0; !failed; index++) begin
      logic [159:0] word;
      if (index >= STIM_WORDS) begin
        stimulus_error(index, "no end word within the bench's capacity");
        return;
      end
      if (stim[index][159:156] == KIND_BEAT)
        stim[index][147:146] += 2'(rotation);
      else if (stim[index][159:156] inside {KIND_WRITE, KIND_READ, KIND_APB_RESET})
        stim[index][43:32] = rotate_address(stim[index][43:32]);
      word = stim[index];
      beat_first[index] = 1'b0;
      beat_block[index] = -1;
      beat_offset[index] = 0;

      case (word[159:156])
        KIND_BEAT: begin
          int e;
          int count;
          e = int'(word[147:146]);
          count = $countones(word[143:128]);
          if (count == 0 || word[143:128] != 16'((32'h1 << count) - 1))
            stimulus_error(index, $sformatf("tkeep %04h is not a run of lanes from lane 0", word[143:128]));
          if (!word[144] && count != 16)
            stimulus_error(index, "a beat before a block's last is not full");
          if (open_block[e] < 0) begin
            int block;
            int first;
            block = block_begin[e].size();
            first = segment_first_block[e][segment_first_block[e].size() - 1];
            open_block[e] = block;
            block_begin[e].push_back(engine_bytes[e].size());
            block_length[e].push_back(0);
            block_frame[e].push_back(word[145]);
            block_ctrl[e].push_back('0);
            block_error[e].push_back(!word[145] && block > first && block_length[e][block - 1] % 16 != 0);
            beat_first[index] = 1'b1;
          end
          beat_block[index] = open_block[e];
          beat_offset[index] = engine_bytes[e].size();
          for (int lane = 0; lane < count; lane++)
            engine_bytes[e].push_back(word[8 * lane +: 8]);
          block_length[e][open_block[e]] += count;
          if (block_length[e][open_block[e]] > 131072)
            stimulus_error(index, "a block over 131,072 bytes");
          if (!in_cut) begin
            send_bytes_total += count;
            send_beats_total++;
          end
          if (word[144])
            open_block[e] = -1;
        end
        KIND_WRITE:
          if (word[48] != (word[43:34] != ADDRESS_CTRL[11:2]))
            stimulus_error(index, "the expected pslverr of a write disagrees with the register map");
        KIND_READ: ;
        KIND_APB_RESET:
          if (word[7:0] == 0)
            stimulus_error(index, "an APB reset of no cycles");
        KIND_IDLE: begin
          if (in_cut)
            stimulus_error(index, "wait idle inside a core reset");
          for (int e = 0; e < ENGINES; e++)
            if (open_block[e] >= 0)
              stimulus_error(index, $sformatf("wait idle inside a block of engine %0d", e));
        end
        KIND_CORE_RESET: begin
          if (in_cut)
            stimulus_error(index, "a core reset before the previous one's resume");
          if (word[7:0] < 4)
            stimulus_error(index, "rst_n low for fewer than 4 cycles");
          in_cut = 1'b1;
          stim_resets++;
        end
        KIND_RESUME: begin
          if (!in_cut)
            stimulus_error(index, "resume without a core reset");
          in_cut = 1'b0;
          for (int e = 0; e < ENGINES; e++) begin
            open_block[e] = -1;
            segment_first_block[e].push_back(block_begin[e].size());
          end
        end
        KIND_END: begin
          if (in_cut)
            stimulus_error(index, "the end inside a core reset");
          stim_entries = index + 1;
          break;
        end
        KIND_UNREAD:
          stimulus_error(index, "the file ends without an end word");
        default:
          stimulus_error(index, $sformatf("unknown kind %0d", word[159:156]));
      endcase
    end
  endfunction

  function automatic void load_expected();
    int markers;
    markers = 0;
    for (int e = 0; e < ENGINES; e++)
      expect_segment_start[e].push_back(0);

    for (int index = 0; !failed; index++) begin
      logic [79:0] word;
      if (index >= EXPECT_WORDS) begin
        finish_failed("expect.hex has no end word within the bench's capacity");
        return;
      end
      if (expect_words[index][79:76] == KIND_SEQUENCE)
        expect_words[index][65:64] += 2'(rotation);
      word = expect_words[index];
      case (word[79:76])
        KIND_SEQUENCE:
          expect_sequences[int'(word[65:64])].push_back(word[63:0]);
        KIND_RESET_MARK: begin
          markers++;
          for (int e = 0; e < ENGINES; e++)
            expect_segment_start[e].push_back(expect_sequences[e].size());
        end
        KIND_END:
          break;
        KIND_UNREAD:
          finish_failed($sformatf("expect.hex ends without an end word after %0d words", index));
        default:
          finish_failed($sformatf("expect.hex word %0d has unknown kind %0d", index, word[79:76]));
      endcase
    end

    if (failed)
      return;
    if (markers != stim_resets)
      finish_failed($sformatf("expect.hex has %0d core reset markers, stim.hex %0d core resets",
                              markers, stim_resets));

    // The last segment runs to the end, so its end records match its blocks
    for (int e = 0; e < ENGINES; e++) begin
      int ends;
      int blocks;
      ends = 0;
      for (int i = expect_segment_start[e][markers]; i < expect_sequences[e].size(); i++)
        ends += int'(expect_sequences[e][i][63]);
      blocks = block_begin[e].size() - segment_first_block[e][markers];
      if (ends != blocks)
        finish_failed($sformatf("engine %0d: expect.hex ends %0d blocks after the last reset, stim.hex sends %0d",
                                e, ends, blocks));
    end
  endfunction

  function automatic int segment_end(int e);
    if (segment + 1 < expect_segment_start[e].size())
      return expect_segment_start[e][segment + 1];
    return expect_sequences[e].size();
  endfunction

  // Core reset edges, noted where the bench drives rst_n. A process waiting on
  // negedge rst_n was seen to miss the fall when the driving process forked in
  // the same time step, so the edges are not taken from such a process.
  function automatic void note_reset_edge();
    if (rst_n)
      core_reset_fall_ns = $realtime;
    else
      core_reset_rise_ns = $realtime;
    core_reset_edges++;
  endfunction

  function automatic void begin_segment();
    segment++;
    tracked_ctrl = CTRL_RESET;
    for (int e = 0; e < ENGINES; e++) begin
      expect_next[e] = expect_segment_start[e][segment];
      decode_block[e] = segment_first_block[e][segment];
      decode_fresh[e] = 1'b1;
      decode_restart[e] = 1'b1;
      accepted_end[e] = decode_block[e] < block_begin[e].size() ? block_begin[e][decode_block[e]]
                                                                 : engine_bytes[e].size();
      bytes_accepted[e] = '0;
      blocks_sent[e] = 0;
      blocks_ended[e] = 0;
      block_open[e] = 1'b0;
      sequences_received[e] = '0;
      protocol_errors[e] = '0;
    end
  endfunction

  // Raw beats taken by the design
  function automatic void accept_beat(int index);
    logic [159:0] word;
    int e;
    int count;
    int block;
    word = stim[index];
    e = int'(word[147:146]);
    count = $countones(word[143:128]);
    block = beat_block[index];
    bytes_total += count;
    bytes_accepted[e] += 32'(count);
    beats_accepted[e]++;
    block_open[e] = !word[144];
    accepted_end[e] = beat_offset[index] + count;
    if (beat_first[index]) begin
      block_ctrl[e][block] = tracked_ctrl;
      if (block_error[e][block] && block != segment_first_block[e][segment] && protocol_errors[e] != '1)
        protocol_errors[e]++;
    end
    if (word[144])
      blocks_sent[e]++;

    if (!quarter_seen && 4 * bytes_total >= send_bytes_total) begin
      quarter_seen = 1'b1;
      quarter_cycle = cycle;
      quarter_bytes = bytes_total;
    end
    if (!three_quarter_seen && 4 * bytes_total >= 3 * send_bytes_total) begin
      three_quarter_seen = 1'b1;
      three_quarter_cycle = cycle;
      three_quarter_bytes = bytes_total;
    end
  endfunction

  // Sequence decoding and checks
  function automatic void start_block(int e);
    int block;
    int begin_offset;
    block = decode_block[e];
    begin_offset = block_begin[e][block];
    if (decode_restart[e] || block_frame[e][block]) begin
      frame_start[e] = begin_offset;
      repeat0[e] = 1;
      repeat1[e] = 4;
      repeat2[e] = 8;
    end else if (block_error[e][block]) begin
      frame_start[e] = begin_offset;
    end
    history_start[e] = block_ctrl[e][block][1] ? begin_offset : frame_start[e];
    search_enabled[e] = block_ctrl[e][block][0];
    decode_cursor[e] = begin_offset;
    decode_end[e] = begin_offset + block_length[e][block];
    decode_fresh[e] = 1'b0;
    decode_restart[e] = 1'b0;
  endfunction

  function automatic int code_offset(int e, int code, int literal_length);
    if (code > 3)
      return code - 3;
    if (literal_length > 0)
      return code == 1 ? repeat0[e] : code == 2 ? repeat1[e] : repeat2[e];
    return code == 1 ? repeat1[e] : code == 2 ? repeat2[e] : repeat0[e] - 1;
  endfunction

  function automatic int canonical_code(int e, int distance, int literal_length);
    if (literal_length > 0) begin
      if (distance == repeat0[e]) return 1;
      if (distance == repeat1[e]) return 2;
      if (distance == repeat2[e]) return 3;
    end else begin
      if (distance == repeat1[e]) return 1;
      if (distance == repeat2[e]) return 2;
      if (distance == repeat0[e] - 1) return 3;
    end
    return distance + 3;
  endfunction

  function automatic void update_repeats(int e, int distance, int code, int literal_length);
    if (code > 3 || (code == 3 && literal_length > 0) || (code >= 2 && literal_length == 0)) begin
      repeat2[e] = repeat1[e];
      repeat1[e] = repeat0[e];
      repeat0[e] = distance;
    end else if (code == 2 || literal_length == 0) begin
      repeat1[e] = repeat0[e];
      repeat0[e] = distance;
    end
  endfunction

  function automatic void decode_sequence(int e, logic [63:0] word);
    int literal_length;
    int match_length;
    int code;
    int distance;
    int position;
    string where;
    literal_length = int'(word[17:0]);
    match_length = int'(word[35:18]);
    code = int'(word[49:36]);
    distance = int'(word[62:50]);

    if (decode_fresh[e]) begin
      if (decode_block[e] >= block_begin[e].size()) begin
        report_error($sformatf("engine %0d: sequence %s after every block sent has ended", e, describe(word)));
        return;
      end
      start_block(e);
    end
    position = decode_cursor[e] + literal_length;
    where = $sformatf("engine %0d block %0d byte %0d", e, decode_block[e],
                      position - block_begin[e][decode_block[e]]);

    if (word[63]) begin
      if (word[62:18] != '0)
        report_error($sformatf("%s: end record %s has a match", where, describe(word)));
      if (position != decode_end[e])
        report_error($sformatf("%s: end record %s leaves %0d bytes of the block uncovered",
                               where, describe(word), decode_end[e] - position));
      if (position > accepted_end[e])
        report_error($sformatf("%s: end record %s before its bytes were taken", where, describe(word)));
      decode_block[e]++;
      decode_fresh[e] = 1'b1;
      return;
    end

    if (!search_enabled[e])
      report_error($sformatf("%s: match %s in a block that started with ENGINE_CTRL bit 0 clear",
                             where, describe(word)));
    if (match_length < 4)
      report_error($sformatf("%s: match %s shorter than 4 bytes", where, describe(word)));
    if (position + match_length > decode_end[e]) begin
      report_error($sformatf("%s: match %s runs past the block's end", where, describe(word)));
      return;
    end
    if (position + match_length > accepted_end[e])
      report_error($sformatf("%s: match %s before its bytes were taken", where, describe(word)));
    if (distance < 1 || distance > MAX_OFFSET || distance > position - history_start[e]) begin
      report_error($sformatf("%s: offset of %s outside the history of %0d bytes", where, describe(word),
                             position - history_start[e] < MAX_OFFSET ? position - history_start[e] : MAX_OFFSET));
      return;
    end
    if (code_offset(e, code, literal_length) != distance)
      report_error($sformatf("%s: OV of %s gives offset %0d with repeat offsets %0d %0d %0d", where,
                             describe(word), code_offset(e, code, literal_length),
                             repeat0[e], repeat1[e], repeat2[e]));
    else if (canonical_code(e, distance, literal_length) != code)
      report_error($sformatf("%s: OV of %s should be %0d with repeat offsets %0d %0d %0d", where,
                             describe(word), canonical_code(e, distance, literal_length),
                             repeat0[e], repeat1[e], repeat2[e]));

    // Round trip: every byte of the match is the one sent
    for (int k = 0; k < match_length; k++) begin
      if (engine_bytes[e][position + k] != engine_bytes[e][position - distance + k]) begin
        report_error($sformatf("%s: match %s copies %02h where %02h was sent, %0d bytes in", where,
                               describe(word), engine_bytes[e][position - distance + k],
                               engine_bytes[e][position + k], k));
        break;
      end
    end

    update_repeats(e, distance, code, literal_length);
    decode_cursor[e] = position + match_length;
  endfunction

  function automatic void take_sequence(int e, logic [63:0] word);
    int index;
    index = expect_next[e];
    sequences_total++;
    sequences_received[e]++;
    if (index >= segment_end(e))
      report_error($sformatf("engine %0d: sequence %0d %s is beyond the %0d expected in segment %0d",
                             e, index, describe(word), segment_end(e), segment));
    else if (expect_sequences[e][index] != word)
      report_error($sformatf("engine %0d sequence %0d: expected %s, got %s", e, index,
                             describe(expect_sequences[e][index]), describe(word)));
    expect_next[e]++;
    decode_sequence(e, word);
    if (word[63])
      blocks_ended[e]++;
  endfunction

  function automatic void take_sequence_beat();
    logic [63:0] first;
    logic [63:0] second;
    bit pair;
    bit ends_block;
    int e;
    e = int'(seq_tid);
    first = seq_tdata[63:0];
    second = seq_tdata[127:64];
    pair = seq_tkeep == 16'hffff;
    if (!pair && seq_tkeep != 16'h00ff) begin
      report_error($sformatf("engine %0d: seq_tkeep %04h", e, seq_tkeep));
      return;
    end
    ends_block = pair ? second[63] : first[63];
    if (pair && first[63])
      report_error($sformatf("engine %0d: end record %s in the low half of a two-sequence beat",
                             e, describe(first)));
    if (!pair && !first[63])
      report_error($sformatf("engine %0d: one-sequence beat %s that does not end its block", e, describe(first)));
    if (seq_tlast != ends_block)
      report_error($sformatf("engine %0d: seq_tlast %b on a beat whose last sequence is %s", e, seq_tlast,
                             describe(pair ? second : first)));
    take_sequence(e, first);
    if (pair)
      take_sequence(e, second);
  endfunction

  // Monitor of both streams, the core reset and the watchdog
  always @(posedge clk) begin
    bit quiet;
    cycle++;

    // Core reset
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (reset_countdown > 0) begin
        reset_countdown--;
        if (reset_countdown == 0) begin
          note_reset_edge();
          rst_n <= 1'b1;
        end
      end
      if (!checks_on && low_edges > RESET_GRACE)
        checks_on = 1'b1;
    end else begin
      if (low_edges > 0) begin
        if (!initial_reset)
          begin_segment();
        initial_reset = 1'b0;
        low_edges = 0;
      end
      high_edges++;
    end

    if (checks_on) begin
      quiet = (!rst_n && low_edges > RESET_GRACE) || (rst_n && high_edges <= 2);
      if (quiet && raw_tready)
        report_error("raw_tready is 1 while the core is in reset");
      if (quiet && seq_tvalid)
        report_error("seq_tvalid is 1 while the core is in reset");

      // Raw stream
      if (raw_tvalid && raw_tready) begin
        accept_beat(raw_index);
        last_progress = cycle;
      end

      // Sequence stream
      if (seq_waiting && rst_n && (!seq_tvalid || seq_tdata != held_data || seq_tkeep != held_keep
                                   || seq_tlast != held_last || seq_tid != held_id))
        report_error($sformatf("seq_* beat of engine %0d changed before it was taken: %b %04h %032h became %b %04h %032h",
                               held_id, 1'b1, held_keep, held_data, seq_tvalid, seq_tkeep, seq_tdata));
      seq_waiting = rst_n && seq_tvalid && !seq_tready;
      held_data = seq_tdata;
      held_keep = seq_tkeep;
      held_last = seq_tlast;
      held_id = seq_tid;
      if (seq_tvalid && seq_tready) begin
        take_sequence_beat();
        last_progress = cycle;
      end
    end

    // Watchdog
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR: no transfer for %0d clk cycles while %s", STALL_LIMIT, activity);
      print_state();
      finish_failed("watchdog");
    end
    if (max_cycles > 0 && cycle > max_cycles) begin
      $display("ERROR: over %0d clk cycles while %s", max_cycles, activity);
      print_state();
      finish_failed("watchdog");
    end
  end

  // Back-pressure on seq_*
  int stall_left = 0;

  always @(negedge clk) begin
    if (phases && cycle % 1024 == 0) begin
      ready_random = xorshift(ready_random);
      case (ready_random[1:0])
        2'd0:    ready_percent = 100;
        2'd1:    ready_percent = 80;
        2'd2:    ready_percent = 50;
        default: ready_percent = 25;
      endcase
    end
    if (ready_percent >= 100) begin
      seq_tready <= 1'b1;
    end else begin
      ready_random = xorshift(ready_random);
      if (stall_left > 0) begin
        stall_left--;
        seq_tready <= 1'b0;
      end else if (long_stalls && ready_random[31:24] == 8'd0) begin
        stall_left = 64 + int'(ready_random[7:0]);
        seq_tready <= 1'b0;
      end else begin
        seq_tready <= int'(ready_random[15:0]) % 100 < ready_percent;
      end
    end
  end

  // Random values on raw_* while raw_tvalid is 0, half of them shaped like the
  // partial last beat of a block, which state kept from an idle bus would hold
  function automatic void drive_noise();
    noise_random = xorshift(noise_random);
    raw_tdata = {noise_random, ~noise_random, noise_random ^ 32'h5555_5555, noise_random};
    raw_tdest = noise_random[3:2];
    if (noise_random[4]) begin
      raw_tkeep = 16'((32'h1 << (1 + int'(noise_random[11:8]) % 15)) - 1);
      raw_tlast = 1'b1;
      raw_tuser = 1'b0;
    end else begin
      raw_tkeep = noise_random[31:16];
      raw_tlast = noise_random[0];
      raw_tuser = noise_random[1];
    end
  endfunction

  // Raw source
  //
  // In the simulator a process woken by a clock edge can change an input before
  // the design's flops of that edge sample it. The bench therefore drives every
  // input on the falling edge of its clock and samples on the rising edge.
  task automatic send_beat(int index, bit at_once);
    logic [159:0] word;
    word = stim[index];
    @(negedge clk);
    if (!at_once && gap_percent > 0) begin
      gap_random = xorshift(gap_random);
      while (int'(gap_random[15:0]) % 100 < gap_percent) begin
        raw_tvalid = 1'b0;
        if (idle_noise)
          drive_noise();
        @(negedge clk);
        gap_random = xorshift(gap_random);
      end
    end
    raw_tvalid = 1'b1;
    raw_tdata = word[127:0];
    raw_tkeep = word[143:128];
    raw_tlast = word[144];
    raw_tuser = word[145];
    raw_tdest = word[147:146];
    raw_index = index;
    do
      @(posedge clk);
    while (!raw_tready);
  endtask

  // The last beat stays offered until the next falling edge
  task automatic release_raw();
    if (raw_tvalid) begin
      @(negedge clk);
      raw_tvalid = 1'b0;
      if (idle_noise)
        drive_noise();
    end
  endtask

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input bit at_once, output logic [31:0] read_data, output logic error);
    int waited;
    while (!at_once && (apb_busy || !apb_presetn))
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    if (!at_once)
      @(negedge apb_pclk);
    apb_start_ns = $realtime;
    apb_start_edges = core_reset_edges;
    apb_start_low = !rst_n;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        report_error($sformatf("APB access (pwrite %b) of 0x%03x has no apb_pready after %0d cycles",
                               write, address, APB_TIMEOUT));
        finish_failed("APB access never ended");
      end
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (idle_noise) begin
      apb_random = xorshift(apb_random);
      apb_paddr = apb_random[11:0];
      apb_pwrite = apb_random[12];
      apb_pwdata = xorshift(apb_random);
    end
    apb_busy = 1'b0;
    apb_accesses++;
    if (waited > APB_WAIT_LIMIT)
      report_error($sformatf("APB access (pwrite %b) of 0x%03x took %0d access-phase cycles, more than %0d",
                             write, address, waited, APB_WAIT_LIMIT));
  endtask

  // One access, judged by the interface's rules for its place against a core reset
  task automatic apb_checked(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected_data, input logic expected_error, input bit at_once,
                             input bit in_cut);
    bit disturbed;
    bit in_reset;
    logic [31:0] got;
    logic error;
    string access;

    apb_transfer(write, address, data, at_once, got, error);
    last_progress = cycle;
    if (write)
      access = $sformatf("APB write of %08h to 0x%03x", data, address);
    else
      access = $sformatf("APB read of 0x%03x", address);

    in_reset = apb_start_low && !rst_n && core_reset_edges == apb_start_edges
               && apb_start_ns >= core_reset_fall_ns + RESET_MARGIN_NS;
    disturbed = in_cut || apb_start_low || !rst_n || core_reset_edges != apb_start_edges
                || apb_start_ns < core_reset_rise_ns + RESET_MARGIN_NS;

    if (in_reset) begin
      if (!error || (!write && got != '0))
        report_error($sformatf("%s while the core is in reset: pslverr %b prdata %08h, expected pslverr 1 and prdata 0",
                               access, error, got));
    end else if (disturbed) begin
      if (write) begin
        if (!error && address[11:2] != ADDRESS_CTRL[11:2])
          report_error($sformatf("%s across a core reset: pslverr 0 on a register that cannot be written", access));
        if (!error && address[11:2] == ADDRESS_CTRL[11:2])
          tracked_ctrl = data;
      end else if (!((error && got == '0) || (!error && is_mapped(address) && got == reset_value(address)))) begin
        report_error($sformatf("%s across a core reset: pslverr %b prdata %08h, expected pslverr 1 and 0, or the reset value %08h",
                               access, error, got, reset_value(address)));
      end
    end else if (write) begin
      if (error != (address[11:2] != ADDRESS_CTRL[11:2]))
        report_error($sformatf("%s: pslverr %b", access, error));
      if (!error && address[11:2] == ADDRESS_CTRL[11:2])
        tracked_ctrl = data;
    end else if (got != expected_data || error != expected_error) begin
      report_error($sformatf("%s: expected %08h pslverr %b, got %08h pslverr %b", access,
                             expected_data, expected_error, got, error));
    end
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected_data, input string what);
    logic [31:0] got;
    logic error;
    apb_transfer(1'b0, address, '0, 1'b0, got, error);
    last_progress = cycle;
    if (error || got != expected_data)
      report_error($sformatf("%s (APB read of 0x%03x): expected %08h, got %08h pslverr %b", what, address,
                             expected_data, got, error));
  endtask

  // STATUS against the blocks in flight. Bit e must be 1 if the engine's oldest
  // block in flight at the start of the read still has no end record when the
  // read ends, and 0 if the engine had nothing in flight and took no beat
  // meanwhile. Bit 4 + e is free while the engine works, but never set without
  // bit e.
  task automatic check_status();
    bit in_flight [ENGINES];
    int ended [ENGINES];
    int beats [ENGINES];
    logic [31:0] got;
    logic error;
    bit undisturbed;
    for (int e = 0; e < ENGINES; e++) begin
      in_flight[e] = block_open[e] || blocks_ended[e] < blocks_sent[e];
      ended[e] = blocks_ended[e];
      beats[e] = beats_accepted[e];
    end
    apb_transfer(1'b0, ADDRESS_STATUS, '0, 1'b0, got, error);
    undisturbed = !apb_start_low && rst_n && core_reset_edges == apb_start_edges
                  && apb_start_ns >= core_reset_rise_ns + RESET_MARGIN_NS;
    if (!undisturbed)
      return;
    if (error || got[31:8] != '0)
      report_error($sformatf("STATUS read: %08h pslverr %b", got, error));
    for (int e = 0; e < ENGINES; e++) begin
      if (got[4 + e] && !got[e])
        report_error($sformatf("STATUS %08h: bit %0d is 1 while bit %0d is 0", got, 4 + e, e));
      if (in_flight[e] && blocks_ended[e] == ended[e] && !got[e])
        report_error($sformatf("STATUS bit %0d is 0 while block %0d of the engine has no end record",
                               e, ended[e]));
      if (!in_flight[e] && beats_accepted[e] == beats[e] && got[e])
        report_error($sformatf("STATUS bit %0d is 1 with no block of the engine in flight", e));
    end
  endtask

  // STATUS now and then while the stimulus runs
  bit stimulus_done = 1'b0;

  initial begin
    @(posedge rst_n);
    while (status_watch && !stimulus_done) begin
      apb_random = xorshift(apb_random);
      repeat (100 + int'(apb_random[7:0])) @(posedge apb_pclk);
      if (!apb_busy && rst_n && apb_presetn && !stimulus_done)
        check_status();
    end
  end

  // Wait idle, then compare every counter with the bench's own count
  task automatic wait_idle();
    bit busy;
    activity = "waiting for every end record";
    @(posedge clk);
    check_status();
    do begin
      busy = 1'b0;
      for (int e = 0; e < ENGINES; e++)
        busy |= blocks_ended[e] < blocks_sent[e];
      if (busy)
        @(posedge clk);
    end while (busy);

    activity = "reading the registers at idle";
    for (int index = 0; index < 2 + 4 * ENGINES; index++) begin
      logic [11:0] address;
      logic [31:0] expected;
      string name;
      int e;
      e = (index - 2) / 4;
      if (index == 0) begin
        address = ADDRESS_STATUS;
        expected = '0;
        name = "STATUS after every end record left";
      end else if (index == 1) begin
        address = ADDRESS_CTRL;
        expected = tracked_ctrl;
        name = "ENGINE_CTRL";
      end else begin
        address = ADDRESS_ENGINES + 12'(4 * (index - 2));
        case ((index - 2) % 4)
          0: expected = bytes_accepted[e];
          1: expected = sequences_received[e];
          2: expected = 32'(blocks_ended[e]);
          default: expected = protocol_errors[e];
        endcase
        case ((index - 2) % 4)
          0: name = $sformatf("ENGINE_%0d_BYTES", e);
          1: name = $sformatf("ENGINE_%0d_SEQUENCES", e);
          2: name = $sformatf("ENGINE_%0d_BLOCKS", e);
          default: name = $sformatf("ENGINE_%0d_ERRORS", e);
        endcase
      end
      apb_read_expect(address, expected, name);
    end
  endtask

  // APB reset while a read is in flight
  task automatic apb_reset_during_read(input logic [11:0] address, input int cycles);
    int hold;
    while (!apb_presetn || apb_busy)
      @(posedge apb_pclk);
    // The bus stays reserved for the access that follows at once
    apb_busy = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    apb_random = xorshift(apb_random);
    hold = int'(apb_random[1:0]) % 3;
    if (hold > 0) begin
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      for (int i = 0; i < hold; i++) begin
        @(posedge apb_pclk);
        if (apb_pready) begin
          $display("note: the read of 0x%03x ended before the APB reset", address);
          break;
        end
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // Initial APB reset, released on an apb_pclk edge
  initial begin
    repeat (10) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // Settings and case files
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rotate=%d", rotation));
    if (test_name == "workload" || test_name == "bursts") begin
      gap_percent = 0;
      ready_percent = 100;
    end else if (test_name == "stalls") begin
      gap_percent = 10;
      ready_percent = 20;
      long_stalls = 1'b1;
      idle_noise = 1'b1;
    end else begin
      gap_percent = 15;
      ready_percent = 70;
      phases = 1'b1;
      idle_noise = 1'b1;
    end
    status_watch = idle_noise;
    if ($value$plusargs("gap_pct=%d", gap_percent) | $value$plusargs("ready_pct=%d", ready_percent))
      phases = 1'b0;
    gap_random = seed_stream(1);
    ready_random = seed_stream(2);
    noise_random = seed_stream(3);
    apb_random = seed_stream(4);

    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = {KIND_UNREAD, 156'b0};
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = {KIND_UNREAD, 76'b0};
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
    if (stim[0][159:156] == KIND_UNREAD)
      finish_failed($sformatf("tests/cases/%s/stim.hex is missing or empty", test_name));
    if (expect_words[0][79:76] == KIND_UNREAD)
      finish_failed($sformatf("tests/cases/%s/expect.hex is missing or empty", test_name));
    load_stimulus();
    if (!failed)
      load_expected();
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 100000 + 10 * send_bytes_total;
    if (!failed)
      $display("bench: case %s, seed %0d, engines rotated by %0d, %0d entries, %0d beats, %0d bytes, %0d core resets, clk %0.3f ns",
               test_name, seed, rotation, stim_entries, send_beats_total, send_bytes_total, stim_resets, period_ns);
  end

  // Stimulus
  initial begin
    logic [159:0] word;
    int index;
    bit early_read;
    bit in_cut;
    bit beat_at_once;
    bit apb_at_once;
    bit own_read;
    bit read_at_rise;

    // The initial core reset lasts through an APB read, which must be refused,
    // and the first beat goes out in the first cycle after rst_n rises
    activity = "in the initial reset";
    apb_checked(1'b0, ADDRESS_ID, '0, '0, 1'b1, 1'b0, 1'b1);
    @(negedge clk);
    reset_countdown = 1;
    @(posedge rst_n);
    beat_at_once = 1'b1;
    apb_at_once = 1'b0;
    in_cut = 1'b0;
    own_read = 1'b0;
    read_at_rise = 1'b0;
    index = 0;

    while (index < stim_entries) begin
      // After an APB reset the bench reads ID itself if the stimulus has no access next
      if (own_read) begin
        word = {KIND_READ, 107'b0, 1'b0, 4'b0, ADDRESS_ID, ID_VALUE};
        own_read = 1'b0;
      end else begin
        word = stim[index];
        index++;
      end

      case (word[159:156])
        KIND_BEAT:
          if (!in_cut) begin
            if (phases && index % 256 == 0) begin
              gap_random = xorshift(gap_random);
              case (gap_random[1:0])
                2'd0:    gap_percent = 0;
                2'd1:    gap_percent = 15;
                2'd2:    gap_percent = 40;
                default: gap_percent = 70;
              endcase
            end
            activity = $sformatf("sending beat %0d", index - 1);
            first_cycle_beats += int'(beat_at_once);
            send_beat(index - 1, beat_at_once);
            beat_at_once = 1'b0;
          end
        KIND_WRITE, KIND_READ: begin
          bit write;
          write = word[159:156] == KIND_WRITE;
          release_raw();
          activity = $sformatf("in the APB access of 0x%03x before entry %0d", word[43:32], index);
          // an access of the stimulus inside a core reset starts once the APB side has seen the reset
          while (in_cut && !rst_n && $realtime < core_reset_fall_ns + RESET_MARGIN_NS)
            @(posedge clk);
          apb_checked(write, word[43:32], write ? word[31:0] : '0, word[31:0], word[48], apb_at_once, in_cut);
          apb_at_once = 1'b0;
          beat_at_once = 1'b0;
        end
        KIND_IDLE, KIND_END: begin
          release_raw();
          wait_idle();
          beat_at_once = 1'b0;
        end
        KIND_CORE_RESET: begin
          release_raw();

          // Before a long core reset, a read of ID whose access phase has begun as
          // rst_n falls, so that its request meets the reset on its way into the
          // core. It must still end after a few wait states.
          early_read = !apb_busy && apb_presetn && word[7:0] >= 8'd128;
          if (early_read) begin
            fork
              apb_checked(1'b0, ADDRESS_ID, '0, ID_VALUE, 1'b0, 1'b0, 1'b1);
            join_none
            wait (apb_psel && apb_penable);
          end

          @(negedge clk);
          note_reset_edge();
          rst_n = 1'b0;
          reset_countdown = int'(word[7:0]);
          tracked_ctrl = CTRL_RESET;
          in_cut = 1'b1;
          beat_at_once = 1'b0;

          // The bench's own read that the core reset overlaps, beside the stimulus.
          // An access in flight when rst_n falls may wait for the end of the reset,
          // so when the stimulus has accesses inside the reset, the read overlaps
          // the rise instead.
          read_at_rise = 1'b0;
          for (int ahead = index; ahead < stim_entries && stim[ahead][159:156] != KIND_RESUME; ahead++)
            read_at_rise |= stim[ahead][159:156] inside {KIND_WRITE, KIND_READ};
          if (!read_at_rise)
            fork
              apb_checked(1'b0, ADDRESS_CTRL, '0, CTRL_RESET, 1'b0, 1'b0, 1'b1);
            join_none
        end
        KIND_APB_RESET: begin
          release_raw();
          activity = $sformatf("in the APB reset of entry %0d", index - 1);
          apb_reset_during_read(word[43:32], int'(word[7:0]));
          beat_at_once = 1'b0;
          // An access starts in the first apb_pclk cycle after the reset
          apb_at_once = 1'b1;
          own_read = stim[index][159:156] != KIND_WRITE && stim[index][159:156] != KIND_READ;
        end
        KIND_RESUME: begin
          in_cut = 1'b0;
          if (!rst_n) begin
            activity = "in a core reset";
            if (read_at_rise) begin
              while (!rst_n && reset_countdown > RISE_LEAD)
                @(posedge clk);
              fork
                apb_checked(1'b0, ADDRESS_CTRL, '0, CTRL_RESET, 1'b0, 1'b0, 1'b1);
              join_none
            end
            if (!rst_n)
              @(posedge rst_n);
            beat_at_once = 1'b1;
          end else begin
            $display("note: rst_n rose before the resume at entry %0d, so no beat was offered in the first cycle",
                     index - 1);
          end
        end
        default: ;
      endcase
    end

    stimulus_done = 1'b1;
    activity = "checking that nothing more arrives";
    repeat (64) @(posedge clk);
    for (int e = 0; e < ENGINES; e++)
      if (expect_next[e] != expect_sequences[e].size())
        report_error($sformatf("engine %0d: %0d of %0d expected sequences arrived", e, expect_next[e],
                               expect_sequences[e].size()));
    if (segment != stim_resets)
      report_error($sformatf("%0d of %0d core resets took place", segment, stim_resets));

    $display("bench: %0d bytes in, %0d sequences out, %0d APB accesses, %0d beats offered in the first cycle after rst_n rose",
             bytes_total, sequences_total, apb_accesses, first_cycle_beats);
    if (test_name == "workload" || test_name == "bursts") begin
      real megabytes_per_second;
      if (three_quarter_cycle <= quarter_cycle)
        report_error("no time between 25% and 75% of the bytes");
      megabytes_per_second = real'(three_quarter_bytes - quarter_bytes) * 1000.0
                             / (real'(three_quarter_cycle - quarter_cycle) * period_ns);
      if (test_name == "workload")
        $display("FIGURE incompressible_mbps %0.1f", megabytes_per_second);
      else
        $display("FIGURE burst_mbps %0.1f", megabytes_per_second);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0)
      finish_failed($sformatf("%0d errors", errors));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
