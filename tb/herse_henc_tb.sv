// Self-checking top-level testbench of the encoder, driven by the reference model's cases.
`timescale 1ns/1ps

module herse_henc_tb;

  // SIZES
  localparam int MAX_TOKENS = 1 << 17;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_STREAMS = 1 << 12;
  localparam int MAX_GROUPS = 1 << 12;
  localparam int WINDOW_TOKENS = 256;
  localparam int GROUP_TOKENS = 2048;
  localparam real RING_PERIOD_NS = 10.0;

  // EVENT KINDS
  localparam logic [7:0] EVENT_SETTINGS = 8'h01;
  localparam logic [7:0] EVENT_DRAIN = 8'h02;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h03;
  localparam logic [7:0] EVENT_RING_RESET = 8'h04;
  localparam logic [7:0] EVENT_SETTINGS_WAITING = 8'h05;

  // SETTINGS DEFAULTS
  localparam logic DEFAULT_ENABLE = 1'b1;
  localparam logic DEFAULT_SPLIT_ENABLE = 1'b1;
  localparam logic [15:0] DEFAULT_HDR_BASE = 16'd70;
  localparam logic [7:0] DEFAULT_HDR_PER_SYMBOL = 8'd5;

  // RING CHAIN
  localparam int RING_LENGTH = 159;
  localparam int RING_ENABLE = 0;
  localparam int RING_SPLIT_ENABLE = 1;
  localparam int RING_HDR_BASE = 2;
  localparam int RING_HDR_PER_SYMBOL = 18;
  localparam int RING_PENDING = 26;
  localparam int RING_CORE_IN_RESET = 27;
  localparam int RING_CORE_RESET = 28;
  localparam int RING_MALFORMED = 29;
  localparam int RING_IDLE = 30;
  localparam int RING_ACCEPTED = 31;
  localparam int RING_DROPPED = 63;
  localparam int RING_GROUPS = 79;
  localparam int RING_BLOCKS = 103;
  localparam int RING_BYTES = 127;

  // RING TIMING
  localparam int PENDING_EDGES = 5;        // pending reads 1 at edges 1 to 5 after an update
  localparam int IN_RESET_EDGES = 3;       // core_in_reset rises within 3 edges
  localparam int RESEND_EDGES = 10;        // pending reads 0 from edge 11 after a core reset
  localparam int STATUS_AGE_HIGH = 9;      // oldest snapshot at a capture, ring periods
  localparam int CORE_SETTINGS_EDGES = 4;  // the core holds an update from this clk edge

  // HISTOGRAM CLEAR
  // After a core reset HIST clears both banks, and tok_ready is 1 first at this edge.
  localparam int READY_EDGE = 83;

  // WAITS AND LIMITS
  localparam int PROGRESS_LIMIT = 30000;   // clk cycles with out_ready high and no transfer
  localparam int IDLE_POLLS = 40;
  localparam int GROUP_CLOSE_LIMIT = 6000; // clk edges from a waiting update to the group's close
  localparam int WAIT_MARGIN = 4;          // clk edges of the wait left after the update lands
  localparam int STOP_LIMIT = 6000;        // clk edges from a stop under a waiting token to enable 1

  typedef struct {
    logic        enable;
    logic        split_enable;
    logic [15:0] hdr_base;
    logic [7:0]  hdr_per_symbol;
    logic        pending;
    logic        core_in_reset;
    logic        core_reset;
    logic        malformed;
    logic        idle;
    logic [31:0] accepted;
    logic [15:0] dropped;
    logic [23:0] groups;
    logic [23:0] blocks;
    logic [31:0] bytes;
  } ring_status_t;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        tok_valid;
  logic        tok_ready;
  logic [35:0] tok_data;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic [7:0]  out_keep;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_out;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  herse_henc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_data     (tok_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_keep     (out_keep),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN OPTIONS
  string test_name;
  string case_name;
  string case_directory;
  string traffic;
  int unsigned seed;
  real clock_period_ns;
  bit verbose;
  bit ring_run;

  // CASE DATA
  logic [35:0] tokens [MAX_TOKENS];
  logic [75:0] expect_words [MAX_WORDS];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] counts [3];
  int token_count;
  int expect_count;
  int event_count;

  // TOKEN PROPERTIES
  bit token_bad [MAX_TOKENS];
  int token_stream [MAX_TOKENS];
  int token_well_formed_index [MAX_TOKENS];

  // STREAMS
  int stream_count;
  int stream_first_token [MAX_STREAMS];
  int stream_tokens [MAX_STREAMS];
  int stream_well_formed [MAX_STREAMS];
  bit stream_ended [MAX_STREAMS];
  bit stream_abandoned [MAX_STREAMS];
  int stream_first_word [MAX_STREAMS];
  int stream_words [MAX_STREAMS];
  int stream_blocks [MAX_STREAMS];

  // SOURCE AND MONITOR STATE
  int accepted_total;
  int cycle;
  int cycle_limit;
  int progress_cycles;
  int receiver_stream;
  int receiver_offset;
  int words_checked;
  int words_discarded;
  int ready_low_offers;
  int stale_accepted;
  int stale_decoded;
  int ready_deadline;
  int ready_deadline_index;
  bit checking;
  bit source_done;

  // STATUS EXPECTED
  // Counters follow the bench's own count of transfers since the last core reset.
  longint unsigned expected_accepted;
  longint unsigned expected_dropped;
  longint unsigned expected_groups;
  longint unsigned expected_blocks;
  longint unsigned expected_bytes;
  bit expected_malformed;
  bit expected_core_reset_flag;
  int group_fill;

  // SETTINGS EXPECTED
  // The expected shadow of the ring, and whether the core is stopped by enable = 0.
  logic expected_enable;
  logic expected_split_enable;
  logic [15:0] expected_hdr_base;
  logic [7:0] expected_hdr_per_symbol;
  logic core_enable;

  // GROUP STARTS
  int group_start_count;
  int group_start_cycle [MAX_GROUPS];
  int group_start_stream [MAX_GROUPS];

  // RESET TRACKING
  int core_edges_since_release;
  realtime ring_reset_end_time;

  // SNAPSHOT DATING
  // The bench's accepted count and time after every clk edge, for the ring reset sweep.
  localparam int DATING_EDGES = 8192;
  localparam logic [35:0] FILLER_TOKEN = 36'h800000000;  // reserved bit set, no last
  longint unsigned dating_count [DATING_EDGES];
  realtime dating_time [DATING_EDGES];
  bit filler_on;

  // FAILURE
  // A failure stops the run at once, also inside a loop at one time step.
  function automatic void fail(string message);
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL test=%s case=%s", test_name, case_name);
    $fatal(1, "bench check failed");
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // TOKEN RULES
  function automatic int length_extra_bits(int symbol);
    if (symbol >= 265 && symbol <= 284) begin
      return (symbol - 261) / 4;
    end
    return 0;
  endfunction

  function automatic int distance_extra_bits(int code);
    if (code >= 4) begin
      return code / 2 - 1;
    end
    return 0;
  endfunction

  function automatic bit malformed(logic [35:0] token);
    int symbol;
    int length_extra;
    int distance_code;
    int distance_extra;
    symbol = int'(token[8:0]);
    length_extra = int'(token[13:9]);
    distance_code = int'(token[18:14]);
    distance_extra = int'(token[31:19]);
    if (token[35:33] != 3'b000) begin
      return 1'b1;
    end
    if (symbol == 256 || symbol > 285) begin
      return 1'b1;
    end
    // a literal's bits [31:9] are not read
    if (symbol < 256) begin
      return 1'b0;
    end
    if (length_extra >= (1 << length_extra_bits(symbol))) begin
      return 1'b1;
    end
    if (distance_code > 29) begin
      return 1'b1;
    end
    return distance_extra >= (1 << distance_extra_bits(distance_code));
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int total;
    total = 0;
    for (int position = 0; position < 8; position++) begin
      total += int'(value[position]);
    end
    return total;
  endfunction

  function automatic bit keep_legal(logic [7:0] keep, logic last);
    if (!last) begin
      return keep == 8'hff;
    end
    for (int bytes = 1; bytes <= 8; bytes++) begin
      if (keep == 8'((1 << bytes) - 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CASE LOADING
  function automatic void require_file(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", name));
    end
    $fclose(handle);
  endfunction

  function automatic void load_case();
    require_file({case_directory, "/counts.hex"});
    require_file({case_directory, "/tokens.hex"});
    require_file({case_directory, "/expect.hex"});
    require_file({case_directory, "/events.hex"});
    counts[0] = '1;
    $readmemh({case_directory, "/counts.hex"}, counts);
    token_count = int'(counts[0]);
    expect_count = int'(counts[1]);
    event_count = int'(counts[2]);
    if (token_count > MAX_TOKENS || expect_count > MAX_WORDS || event_count > MAX_EVENTS ||
        token_count < 0 || expect_count < 0 || event_count < 0) begin
      fail($sformatf("case size out of range: %0d tokens, %0d words, %0d events", token_count,
                     expect_count, event_count));
    end
    if (token_count > 0) begin
      $readmemh({case_directory, "/tokens.hex"}, tokens, 0, token_count - 1);
    end
    if (expect_count > 0) begin
      $readmemh({case_directory, "/expect.hex"}, expect_words, 0, expect_count - 1);
    end
    if (event_count > 0) begin
      $readmemh({case_directory, "/events.hex"}, events, 0, event_count - 1);
    end
  endfunction

  function automatic int event_token(int index);
    return int'(events[index][63:40]);
  endfunction

  function automatic logic [7:0] event_kind(int index);
    return events[index][39:32];
  endfunction

  // STREAM MAP
  // Streams are cut by tokens with last and by core resets. A stream that a core reset
  // ends has no expected words, and the words it already sent are discarded.
  function automatic void map_streams();
    bit open;
    int current;
    int event_index;
    int word;
    open = 1'b0;
    current = -1;
    event_index = 0;
    stream_count = 0;
    for (int index = 0; index <= token_count; index++) begin
      while (event_index < event_count && event_token(event_index) == index) begin
        if (event_index > 0 && event_token(event_index) < event_token(event_index - 1)) begin
          fail($sformatf("event %0d out of order", event_index));
        end
        if (event_kind(event_index) == EVENT_CORE_RESET && open) begin
          stream_abandoned[current] = 1'b1;
          open = 1'b0;
        end
        event_index++;
      end
      if (index == token_count) begin
        break;
      end
      if (!open) begin
        if (stream_count == MAX_STREAMS) begin
          fail("too many streams");
        end
        current = stream_count;
        stream_count++;
        stream_first_token[current] = index;
        stream_tokens[current] = 0;
        stream_well_formed[current] = 0;
        stream_ended[current] = 1'b0;
        stream_abandoned[current] = 1'b0;
        stream_blocks[current] = 0;
        open = 1'b1;
      end
      token_bad[index] = malformed(tokens[index]);
      token_stream[index] = current;
      token_well_formed_index[index] = stream_well_formed[current];
      stream_tokens[current]++;
      if (!token_bad[index]) begin
        stream_well_formed[current]++;
      end
      if (tokens[index][32]) begin
        stream_ended[current] = 1'b1;
        open = 1'b0;
      end
    end
    if (event_index != event_count) begin
      fail($sformatf("event %0d names token %0d beyond the case", event_index,
                     event_token(event_index)));
    end

    // expected words of each stream
    word = 0;
    for (int stream = 0; stream < stream_count; stream++) begin
      stream_first_word[stream] = word;
      if (!stream_abandoned[stream]) begin
        if (stream_ended[stream]) begin
          while (word < expect_count && !expect_words[word][72]) begin
            word++;
          end
          if (word == expect_count) begin
            fail($sformatf("expected words end inside stream %0d", stream));
          end
          word++;
        end
        else begin
          word = expect_count;
        end
      end
      stream_words[stream] = word - stream_first_word[stream];
    end
    if (word != expect_count) begin
      fail($sformatf("%0d expected words follow the last stream", expect_count - word));
    end
  endfunction

  // EXPECTED STREAM DECODER
  // The expected words are decoded as a Deflate stream and compared with the case's
  // well-formed tokens. This checks the vectors against the token rules above and gives
  // the block counts that the status must report.
  localparam int CODE_LENGTHS = 0;
  localparam int CODE_LITERAL = 1;
  localparam int CODE_DISTANCE = 2;

  int huffman_count [3][16];
  int huffman_symbol [3][288];
  int code_length_list [320];
  int decode_word;
  longint decode_position;
  longint decode_limit;
  int decode_stream;

  function automatic void decode_fail(string message);
    fail($sformatf("expected stream %0d (words %0d to %0d), bit %0d: %s", decode_stream,
                   stream_first_word[decode_stream],
                   stream_first_word[decode_stream] + stream_words[decode_stream] - 1,
                   decode_position, message));
  endfunction

  function automatic int read_bit();
    logic [75:0] word;
    int position;
    if (decode_position >= decode_limit) begin
      decode_fail("stream ends inside a block");
    end
    word = expect_words[decode_word + int'(decode_position / 64)];
    position = int'(decode_position % 64);
    decode_position++;
    return int'(word[position]);
  endfunction

  function automatic int read_bits(int count);
    int value;
    value = 0;
    for (int position = 0; position < count; position++) begin
      value = value | (read_bit() << position);
    end
    return value;
  endfunction

  function automatic void build_code(int code, int offset, int symbols, int limit);
    int offsets [17];
    int left;
    for (int length = 0; length < 16; length++) begin
      huffman_count[code][length] = 0;
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if (code_length_list[offset + symbol] > limit) begin
        decode_fail($sformatf("code %0d: length %0d above %0d", code,
                              code_length_list[offset + symbol], limit));
      end
      huffman_count[code][code_length_list[offset + symbol]]++;
    end
    left = 1;
    for (int length = 1; length < 16; length++) begin
      left = left * 2 - huffman_count[code][length];
      if (left < 0) begin
        decode_fail($sformatf("code %0d over-subscribed", code));
      end
    end
    if (left != 0) begin
      decode_fail($sformatf("code %0d incomplete", code));
    end
    offsets[1] = 0;
    for (int length = 1; length < 16; length++) begin
      offsets[length + 1] = offsets[length] + huffman_count[code][length];
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      int length;
      length = code_length_list[offset + symbol];
      if (length != 0) begin
        huffman_symbol[code][offsets[length]] = symbol;
        offsets[length]++;
      end
    end
  endfunction

  // Canonical decoding, one code bit at a time, most significant bit first.
  function automatic int decode_symbol(int code);
    int value;
    int first;
    int index;
    value = 0;
    first = 0;
    index = 0;
    for (int length = 1; length < 16; length++) begin
      value = value | read_bit();
      if (value - first < huffman_count[code][length]) begin
        return huffman_symbol[code][index + value - first];
      end
      index += huffman_count[code][length];
      first += huffman_count[code][length];
      first = first << 1;
      value = value << 1;
    end
    decode_fail($sformatf("no symbol of code %0d", code));
    return 0;
  endfunction

  function automatic int next_token(int stream, int position);
    int index;
    index = position;
    while (index < stream_first_token[stream] + stream_tokens[stream] && token_bad[index]) begin
      index++;
    end
    return index;
  endfunction

  function automatic void decode_block_header();
    int order [19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};
    int hlit;
    int hdist;
    int hclen;
    int filled;
    if (read_bits(2) != 2) begin
      decode_fail("block is not dynamic");
    end
    hlit = read_bits(5) + 257;
    hdist = read_bits(5) + 1;
    hclen = read_bits(4) + 4;
    for (int index = 0; index < 19; index++) begin
      code_length_list[order[index]] = 0;
    end
    for (int index = 0; index < hclen; index++) begin
      code_length_list[order[index]] = read_bits(3);
    end
    build_code(CODE_LENGTHS, 0, 19, 7);
    filled = 0;
    while (filled < hlit + hdist) begin
      int symbol;
      int repeat_count;
      int value;
      symbol = decode_symbol(CODE_LENGTHS);
      if (symbol < 16) begin
        code_length_list[filled] = symbol;
        filled++;
      end
      else begin
        if (symbol == 16) begin
          if (filled == 0) begin
            decode_fail("repeat with no length before it");
          end
          value = code_length_list[filled - 1];
          repeat_count = 3 + read_bits(2);
        end
        else if (symbol == 17) begin
          value = 0;
          repeat_count = 3 + read_bits(3);
        end
        else begin
          value = 0;
          repeat_count = 11 + read_bits(7);
        end
        if (filled + repeat_count > hlit + hdist) begin
          decode_fail("code length run too long");
        end
        for (int index = 0; index < repeat_count; index++) begin
          code_length_list[filled] = value;
          filled++;
        end
      end
    end
    if (code_length_list[256] == 0) begin
      decode_fail("end-of-block has no code");
    end
    // distance lengths move up from the top end, so no source is overwritten first
    for (int index = hdist - 1; index >= 0; index--) begin
      code_length_list[288 + index] = code_length_list[hlit + index];
    end
    build_code(CODE_LITERAL, 0, hlit, 15);
    build_code(CODE_DISTANCE, 288, hdist, 15);
  endfunction

  function automatic void decode_stream_words(int stream);
    int token_index;
    int well_formed;
    int last_word;
    bit final_block;
    decode_stream = stream;
    decode_word = stream_first_word[stream];
    decode_position = 0;
    last_word = decode_word + stream_words[stream] - 1;
    for (int word = decode_word; word < last_word; word++) begin
      if (expect_words[word][72] || expect_words[word][71:64] != 8'hff) begin
        decode_fail($sformatf("word %0d: last or keep wrong inside the stream", word));
      end
    end
    if (!keep_legal(expect_words[last_word][71:64], 1'b1)) begin
      decode_fail("keep of the last word is not contiguous from byte 0");
    end
    decode_limit = 64 * (longint'(stream_words[stream]) - 1) +
                   8 * longint'(popcount8(expect_words[last_word][71:64]));
    token_index = stream_first_token[stream];
    well_formed = 0;
    final_block = 1'b0;
    stream_blocks[stream] = 0;
    while (!final_block) begin
      int block_start;
      block_start = well_formed;
      final_block = read_bit() != 0;
      decode_block_header();
      forever begin
        int symbol;
        logic [35:0] token;
        symbol = decode_symbol(CODE_LITERAL);
        if (symbol == 256) begin
          break;
        end
        token_index = next_token(stream, token_index);
        if (token_index >= stream_first_token[stream] + stream_tokens[stream]) begin
          decode_fail("more symbols than well-formed tokens");
        end
        token = tokens[token_index];
        if (int'(token[8:0]) != symbol) begin
          decode_fail($sformatf("token %0d: symbol %0d decoded, %0d in the case", token_index,
                                symbol, token[8:0]));
        end
        if (symbol < 256 && token[31:9] != 23'd0) begin
          stale_decoded++;
        end
        if (symbol > 256) begin
          int extra;
          int distance;
          extra = read_bits(length_extra_bits(symbol));
          distance = decode_symbol(CODE_DISTANCE);
          if (extra != int'(token[13:9]) || distance != int'(token[18:14])) begin
            decode_fail($sformatf("token %0d: length extra or distance code differs",
                                  token_index));
          end
          extra = read_bits(distance_extra_bits(distance));
          if (extra != int'(token[31:19])) begin
            decode_fail($sformatf("token %0d: distance extra differs", token_index));
          end
        end
        token_index++;
        well_formed++;
      end

      // blocks start at window edges and stay inside their group
      if (block_start % WINDOW_TOKENS != 0) begin
        decode_fail($sformatf("block starts at well-formed token %0d", block_start));
      end
      if (well_formed > block_start &&
          block_start / GROUP_TOKENS != (well_formed - 1) / GROUP_TOKENS) begin
        decode_fail($sformatf("block of tokens %0d to %0d crosses a group", block_start,
                              well_formed - 1));
      end
      if (verbose) begin
        $display("stream %0d block %0d: well-formed tokens %0d to %0d, group %0d, final %0d",
                 stream, stream_blocks[stream], block_start, well_formed - 1,
                 block_start / GROUP_TOKENS, final_block);
      end
      stream_blocks[stream]++;
    end
    if (well_formed != stream_well_formed[stream]) begin
      decode_fail($sformatf("%0d tokens decoded, %0d well-formed in the case", well_formed,
                            stream_well_formed[stream]));
    end
    if (decode_limit - decode_position >= 8) begin
      decode_fail("bytes follow the final block");
    end
    while (decode_position < decode_limit) begin
      if (read_bit() != 0) begin
        decode_fail("padding bit set");
      end
    end
  endfunction

  function automatic void check_vectors();
    for (int stream = 0; stream < stream_count; stream++) begin
      if (stream_ended[stream] && !stream_abandoned[stream]) begin
        decode_stream_words(stream);
      end
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 1.11;
    end
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(3.3);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // RESET ASSERTION CHECK
  // Both port signals are gated by the synchronized reset, which asserts with the pin,
  // so they must be low a moment after the pin falls and before any clock edge.
  always @(negedge rst_n) begin
    if (checking) begin
      #0.005;
      if (tok_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("rst_n fell but tok_ready=%b out_valid=%b", tok_ready, out_valid));
      end
    end
  end

  // OUTPUT STABILITY BETWEEN EDGES
  // Outputs come from flops, so they change only at a clock edge or with the reset.
  logic sample_valid;
  logic sample_tok_ready;
  logic sample_out_valid;
  logic [63:0] sample_out_data;
  logic sample_out_last;
  logic [7:0] sample_out_keep;
  bit reset_moved;

  always @(rst_n) begin
    reset_moved = 1'b1;
  end

  always @(posedge clk) begin
    #(clock_period_ns / 4.0);
    sample_tok_ready = tok_ready;
    sample_out_valid = out_valid;
    sample_out_data = out_data;
    sample_out_last = out_last;
    sample_out_keep = out_keep;
    reset_moved = 1'b0;
    sample_valid = 1'b1;
  end

  // MONITOR
  logic hold_pending;
  logic [63:0] hold_data;
  logic hold_last;
  logic [7:0] hold_keep;

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles, %0d of %0d tokens accepted, %0d words checked",
                       cycle, accepted_total, token_count, words_checked));
      end
      if (progress_cycles > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d tokens accepted, %0d of %0d words checked, tok_ready=%b out_valid=%b",
                       progress_cycles, accepted_total, token_count, words_checked,
                       expect_count, tok_ready, out_valid));
      end
      if (ready_deadline > 0 && cycle > ready_deadline) begin
        if (accepted_total <= ready_deadline_index) begin
          fail($sformatf("token %0d offered in the first allowed cycle after a core reset was not taken",
                         ready_deadline_index));
        end
        ready_deadline = 0;
      end

      // reset gating, also on the two edges that release the synchronizer
      if (!rst_n || core_edges_since_release < 2) begin
        if (tok_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("core in reset (%0d edges after release) but tok_ready=%b out_valid=%b",
                         core_edges_since_release, tok_ready, out_valid));
        end
      end
      if (sample_valid && !reset_moved && rst_n) begin
        if (tok_ready !== sample_tok_ready || out_valid !== sample_out_valid ||
            out_data !== sample_out_data || out_last !== sample_out_last ||
            out_keep !== sample_out_keep) begin
          fail("an output changed between clock edges");
        end
      end

      // output hold under back-pressure
      if (hold_pending && rst_n) begin
        if (out_valid !== 1'b1 || out_data !== hold_data || out_last !== hold_last ||
            out_keep !== hold_keep) begin
          fail($sformatf("output word changed or withdrawn while out_ready was low (word %0d of stream %0d)",
                         receiver_offset, receiver_stream));
        end
      end
      hold_pending = out_valid && !out_ready && rst_n;
      hold_data = out_data;
      hold_last = out_last;
      hold_keep = out_keep;
      if (out_valid === 1'b1 && !keep_legal(out_keep, out_last)) begin
        fail($sformatf("out_keep=%h with out_last=%b", out_keep, out_last));
      end

      // transfers
      // The progress count runs while the bench waits for the block and does not
      // hold out_ready low itself.
      if ((tok_valid || waiting_output) && out_ready) begin
        progress_cycles++;
      end
      if (tok_valid && !tok_ready) begin
        ready_low_offers++;
      end
      if (tok_valid && tok_ready) begin
        accept_token();
        progress_cycles = 0;
      end
      if (out_valid && out_ready) begin
        receive_word();
        progress_cycles = 0;
      end
      dating_count[cycle % DATING_EDGES] = expected_accepted;
      dating_time[cycle % DATING_EDGES] = $realtime;
    end
    if (rst_n) begin
      core_edges_since_release++;
    end
    else begin
      core_edges_since_release = 0;
    end
  end

  function automatic void accept_token();
    int index;
    logic [35:0] token;
    if (filler_on) begin
      if (tok_data !== FILLER_TOKEN) begin
        fail($sformatf("filler token accepted with data %h", tok_data));
      end
      expected_accepted++;
      expected_dropped++;
      expected_malformed = 1'b1;
      return;
    end
    index = accepted_total;
    if (index >= token_count) begin
      fail("a token was accepted that was never offered");
    end
    token = tokens[index];
    if (tok_data !== token) begin
      fail($sformatf("token %0d accepted with data %h, offered %h", index, tok_data, token));
    end
    accepted_total++;
    expected_accepted++;
    if (token[8:0] < 9'd256 && token[31:9] != 23'd0) begin
      stale_accepted++;
    end
    if (token_bad[index]) begin
      expected_dropped++;
      expected_malformed = 1'b1;
    end
    else begin
      if (token_well_formed_index[index] % GROUP_TOKENS == 0) begin
        if (group_start_count < MAX_GROUPS) begin
          group_start_cycle[group_start_count] = cycle;
          group_start_stream[group_start_count] = token_stream[index];
          group_start_count++;
        end
      end
      group_fill++;
      if (group_fill == GROUP_TOKENS) begin
        expected_groups++;
        group_fill = 0;
      end
    end

    // last closes a partial group, and a malformed last may close an empty one
    if (token[32]) begin
      if (token_bad[index] || group_fill != 0) begin
        expected_groups++;
      end
      group_fill = 0;
    end
  endfunction

  function automatic void receive_word();
    int stream;
    int word;
    logic [75:0] expected;
    expected_bytes += longint'(popcount8(out_keep));
    stream = receiver_stream;
    if (stream >= stream_count) begin
      fail($sformatf("output word %h after the last stream", out_data));
    end
    if (stream_abandoned[stream]) begin
      if (out_last) begin
        fail($sformatf("stream %0d sent out_last although a core reset abandons it", stream));
      end
      words_discarded++;
      return;
    end
    if (receiver_offset >= stream_words[stream]) begin
      fail($sformatf("stream %0d: word %0d beyond its %0d expected words", stream,
                     receiver_offset, stream_words[stream]));
    end
    word = stream_first_word[stream] + receiver_offset;
    expected = expect_words[word];
    if (out_data !== expected[63:0] || out_keep !== expected[71:64] ||
        out_last !== expected[72]) begin
      $display("stream %0d (tokens %0d to %0d), word %0d of the stream, line %0d of expect.hex",
               stream, stream_first_token[stream],
               stream_first_token[stream] + stream_tokens[stream] - 1, receiver_offset,
               word + 2);
      $display("  expected last=%b keep=%h data=%h", expected[72], expected[71:64],
               expected[63:0]);
      $display("  received last=%b keep=%h data=%h", out_last, out_keep, out_data);
      $display("  tokens accepted so far %0d", accepted_total);
      fail($sformatf("output word %0d differs", word));
    end
    words_checked++;
    receiver_offset++;
    if (out_last) begin
      expected_blocks += longint'(stream_blocks[stream]);
      receiver_stream++;
      receiver_offset = 0;
    end
  endfunction

  // OUTPUT READY
  int ready_run;
  bit ready_level;

  initial begin
    out_ready = 1'b0;
    ready_run = 0;
    ready_level = 1'b1;
    forever begin
      @(negedge clk);
      if (traffic == "full") begin
        out_ready = 1'b1;
      end
      else begin
        if (ready_run == 0) begin
          if (traffic == "stall") begin
            ready_level = !ready_level;
            ready_run = ready_level ? random_range(300, 2500) : random_range(5000, 9000);
          end
          else begin
            ready_level = random_range(0, 9) < 7;
            ready_run = random_range(1, 12);
            if (random_range(0, 49) == 0) begin
              ready_level = 1'b0;
              ready_run = random_range(100, 600);
            end
          end
        end
        ready_run--;
        out_ready = ready_level;
      end
    end
  end

  // CLOCK WAITS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Every stream that ended before this token has all its words out.
  function automatic int words_due(int index);
    int due;
    due = 0;
    for (int stream = 0; stream < stream_count; stream++) begin
      if (stream_ended[stream] && !stream_abandoned[stream] &&
          stream_first_token[stream] + stream_tokens[stream] <= index) begin
        due = stream_first_word[stream] + stream_words[stream];
      end
    end
    return due;
  endfunction

  function automatic int words_done();
    if (receiver_stream >= stream_count) begin
      return expect_count;
    end
    return stream_first_word[receiver_stream] + receiver_offset;
  endfunction

  bit waiting_output;

  task automatic wait_words(int due);
    waiting_output = 1'b1;
    while (words_done() < due) begin
      @(negedge clk);
    end
    waiting_output = 1'b0;
  endtask

  // RING ACCESS
  // One caller holds the ring at a time. Inputs change on the falling ring clock edge, and
  // an aligned caller is already there, so its first operation takes the next rising edge.
  bit ring_busy;
  int ring_cycle;
  int capture_cycle;

  // Mid-traffic captures are judged against the bench's counts at each ring edge.
  localparam int HISTORY = 32;
  longint unsigned accepted_history [HISTORY];
  longint unsigned dropped_history [HISTORY];
  int core_reset_ring_cycle;
  longint unsigned capture_accepted_low;
  longint unsigned capture_accepted_high;
  longint unsigned capture_dropped_low;
  longint unsigned capture_dropped_high;

  bit busy_history [HISTORY];
  bit capture_busy;

  always @(posedge ring_clk) begin
    ring_cycle++;
    accepted_history[ring_cycle % HISTORY] = expected_accepted;
    dropped_history[ring_cycle % HISTORY] = expected_dropped;
    busy_history[ring_cycle % HISTORY] = words_done() < words_due(accepted_total);
    if (!rst_n) begin
      core_reset_ring_cycle = ring_cycle;
    end
  end

  task automatic ring_acquire(bit aligned);
    if (ring_busy || !aligned) begin
      do begin
        while (ring_busy) begin
          @(negedge ring_clk);
        end
        @(negedge ring_clk);
      end while (ring_busy);
    end
    ring_busy = 1'b1;
  endtask

  function automatic logic [RING_LENGTH-1:0] settings_chain();
    logic [RING_LENGTH-1:0] chain;
    chain = '0;
    chain[RING_ENABLE] = expected_enable;
    chain[RING_SPLIT_ENABLE] = expected_split_enable;
    chain[RING_HDR_BASE +: 16] = expected_hdr_base;
    chain[RING_HDR_PER_SYMBOL +: 8] = expected_hdr_per_symbol;
    return chain;
  endfunction

  // Bit 0 is on ring_out; the bit shifted in first ends in bit 0.
  task automatic ring_shift_chain(input logic [RING_LENGTH-1:0] chain_in,
                                  output logic [RING_LENGTH-1:0] chain_out);
    for (int step = 0; step < RING_LENGTH; step++) begin
      chain_out[step] = ring_out;
      ring_in = chain_in[step];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  function automatic ring_status_t unpack_chain(logic [RING_LENGTH-1:0] chain);
    ring_status_t status;
    status.enable = chain[RING_ENABLE];
    status.split_enable = chain[RING_SPLIT_ENABLE];
    status.hdr_base = chain[RING_HDR_BASE +: 16];
    status.hdr_per_symbol = chain[RING_HDR_PER_SYMBOL +: 8];
    status.pending = chain[RING_PENDING];
    status.core_in_reset = chain[RING_CORE_IN_RESET];
    status.core_reset = chain[RING_CORE_RESET];
    status.malformed = chain[RING_MALFORMED];
    status.idle = chain[RING_IDLE];
    status.accepted = chain[RING_ACCEPTED +: 32];
    status.dropped = chain[RING_DROPPED +: 16];
    status.groups = chain[RING_GROUPS +: 24];
    status.blocks = chain[RING_BLOCKS +: 24];
    status.bytes = chain[RING_BYTES +: 32];
    return status;
  endfunction

  // Capture, then shift the status out while the expected settings go back in.
  task automatic ring_read(output ring_status_t status, input bit aligned);
    logic [RING_LENGTH-1:0] chain;
    ring_acquire(aligned);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    capture_cycle = ring_cycle;
    if (capture_cycle >= HISTORY) begin
      capture_accepted_low = accepted_history[(capture_cycle - STATUS_AGE_HIGH - 1) % HISTORY];
      capture_accepted_high = accepted_history[capture_cycle % HISTORY];
      capture_dropped_low = dropped_history[(capture_cycle - STATUS_AGE_HIGH - 1) % HISTORY];
      capture_dropped_high = dropped_history[capture_cycle % HISTORY];
      capture_busy = 1'b1;
      for (int age = 0; age <= STATUS_AGE_HIGH + 1; age++) begin
        capture_busy &= busy_history[(capture_cycle - age) % HISTORY];
      end
    end
    ring_capture = 1'b0;
    ring_shift_chain(settings_chain(), chain);
    status = unpack_chain(chain);
    ring_busy = 1'b0;
  endtask

  // Shift the expected settings in; the update takes the next edge.
  task automatic ring_load(bit aligned);
    logic [RING_LENGTH-1:0] chain;
    ring_acquire(aligned);
    ring_shift_chain(settings_chain(), chain);
    ring_busy = 1'b0;
  endtask

  // The clk edge count at the update edge dates the settings' arrival in the core.
  int update_cycle;

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = cycle;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_pulse_shift(logic value);
    ring_in = value;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // STATUS CHECKS
  function automatic void compare_field(string where, string name, longint unsigned value,
                                        longint unsigned expected, int width);
    longint unsigned mask;
    mask = (longint'(1) << width) - 1;
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: status %s is %0d, expected %0d", where, name, value & mask,
                     expected & mask));
    end
  endfunction

  function automatic void check_settings(string where, ring_status_t status);
    if (status.enable !== expected_enable || status.split_enable !== expected_split_enable ||
        status.hdr_base !== expected_hdr_base ||
        status.hdr_per_symbol !== expected_hdr_per_symbol) begin
      fail($sformatf("%s: chain settings enable %b split %b hdr_base %0d hdr_per_symbol %0d, expected %b %b %0d %0d",
                     where, status.enable, status.split_enable, status.hdr_base,
                     status.hdr_per_symbol, expected_enable, expected_split_enable,
                     expected_hdr_base, expected_hdr_per_symbol));
    end
  endfunction

  function automatic void show_status(string where, ring_status_t status);
    if (verbose) begin
      $display("%s: accepted %0d dropped %0d groups %0d blocks %0d bytes %0d, malformed %b core_reset %b core_in_reset %b pending %b idle %b",
               where, status.accepted, status.dropped, status.groups, status.blocks,
               status.bytes, status.malformed, status.core_reset, status.core_in_reset,
               status.pending, status.idle);
    end
  endfunction

  // Counters are compared at rest, where the published status has settled.
  function automatic void compare_status(string where, ring_status_t status);
    show_status(where, status);
    compare_field(where, "accepted tokens", longint'(status.accepted), expected_accepted, 32);
    compare_field(where, "dropped tokens", longint'(status.dropped), expected_dropped, 16);
    compare_field(where, "groups", longint'(status.groups), expected_groups, 24);
    compare_field(where, "blocks", longint'(status.blocks), expected_blocks, 24);
    compare_field(where, "output bytes", longint'(status.bytes), expected_bytes, 32);
    compare_field(where, "malformed flag", longint'(status.malformed),
                  longint'(expected_malformed), 1);
    compare_field(where, "core-reset flag", longint'(status.core_reset),
                  longint'(expected_core_reset_flag), 1);
    compare_field(where, "core in reset", longint'(status.core_in_reset), 0, 1);
    compare_field(where, "transfer pending", longint'(status.pending), 0, 1);
    compare_field(where, "idle", longint'(status.idle), 1, 1);
    check_settings(where, status);
  endfunction

  // The idle bit may be up to nine ring periods old, so a read after the
  // output is complete can still show the block busy.
  task automatic wait_idle_and_check(string where);
    ring_status_t status;
    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      ring_read(status, 1'b0);
      if (status.idle) begin
        ring_read(status, 1'b0);
        compare_status(where, status);
        return;
      end
      core_cycles(200);
    end
    fail($sformatf("%s: the block never reported idle", where));
  endtask

  // A capture at the first allowed edge after a ring reset reads the defaults and zeros.
  function automatic void check_cleared(string where, ring_status_t status);
    show_status(where, status);
    check_settings(where, status);
    if (status.pending || status.core_in_reset || status.core_reset || status.malformed ||
        status.idle || status.accepted != 0 || status.dropped != 0 || status.groups != 0 ||
        status.blocks != 0 || status.bytes != 0) begin
      fail($sformatf("%s: status not cleared by the ring reset", where));
    end
  endfunction

  // SETTINGS WRITE
  // After an update at edge 0, a capture at edge 6 must read pending low and the new shadow.
  task automatic write_settings(logic enable, logic split_enable, logic [15:0] hdr_base,
                                logic [7:0] hdr_per_symbol, string where);
    ring_status_t status;
    logic [RING_LENGTH-1:0] chain;
    ring_acquire(1'b0);
    expected_enable = enable;
    expected_split_enable = split_enable;
    expected_hdr_base = hdr_base;
    expected_hdr_per_symbol = hdr_per_symbol;
    ring_shift_chain(settings_chain(), chain);
    if (enable && stop_watch) begin
      $display("INFO %s: tok_ready low for %0d clk edges with enable 0 in the core and no group open at the port",
               where, stop_watch_edges);
      stop_watch = 1'b0;
    end
    ring_pulse_update();
    if (!enable) begin
      stop_arrival_cycle = update_cycle + CORE_SETTINGS_EDGES;
    end
    ring_cycles(PENDING_EDGES);
    ring_busy = 1'b0;
    ring_read(status, 1'b1);
    check_settings(where, status);
    if (status.pending) begin
      fail($sformatf("%s: transfer still pending %0d edges after the update", where,
                     PENDING_EDGES + 1));
    end
    core_enable = enable;
  endtask

  // Two updates back to back: a shift between them changes the chain, and the second
  // update falls inside the first transfer, so it is dropped and the shadow is held.
  task automatic write_settings_twice(string where);
    ring_status_t status;
    ring_load(1'b0);
    ring_busy = 1'b1;
    ring_pulse_update();
    ring_pulse_shift(1'b0);
    ring_pulse_update();
    ring_busy = 1'b0;
    ring_read(status, 1'b1);
    check_settings(where, status);
    if (!status.pending) begin
      fail($sformatf("%s: pending low in a capture 3 edges after an update", where));
    end
    ring_read(status, 1'b1);
    check_settings(where, status);
    if (status.pending) begin
      fail($sformatf("%s: transfer still pending", where));
    end
  endtask

  // CORE RESET
  // The pin falls between clock edges so that the asynchronous gating is seen alone.
  task automatic core_reset_assert(bit hold_token, int next_index);
    @(posedge clk);
    #(clock_period_ns / 4.0);
    rst_n = 1'b0;
    #(clock_period_ns / 4.0);
    if (hold_token && next_index < token_count) begin
      tok_valid = 1'b1;
      tok_data = tokens[next_index];
    end
    else begin
      tok_valid = 1'b0;
    end
    expected_accepted = 0;
    expected_dropped = 0;
    expected_groups = 0;
    expected_blocks = 0;
    expected_bytes = 0;
    expected_malformed = 1'b0;
    expected_core_reset_flag = 1'b1;
    group_fill = 0;
    core_enable = expected_enable;
  endtask

  // Two edges release the synchronizer. HIST then clears both banks, and tok_ready stays
  // low until that is done; its first edge high is the first allowed one, and a token held
  // on the port is taken there with the default settings.
  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_ring_cycle = ring_cycle + 1;
    @(posedge clk);
    @(posedge clk);
    for (int edge_number = 1; edge_number <= READY_EDGE; edge_number++) begin
      @(negedge clk);
      if (tok_ready !== (edge_number == READY_EDGE)) begin
        fail($sformatf("tok_ready=%b at edge %0d after a core reset; the histogram clear holds it low until edge %0d",
                       tok_ready, edge_number, READY_EDGE));
      end
    end
  endtask

  // During a core reset the ring shows the reset, and an update is dropped.
  task automatic check_core_reset_seen(string where);
    ring_status_t status;
    ring_cycles(IN_RESET_EDGES + 1);
    ring_read(status, 1'b1);
    show_status(where, status);
    if (!status.core_in_reset || !status.core_reset || !status.pending) begin
      fail($sformatf("%s: core in reset %b, core-reset flag %b, pending %b during a core reset",
                     where, status.core_in_reset, status.core_reset, status.pending));
    end
    check_settings(where, status);
  endtask

  // RING RESET
  task automatic ring_reset_assert();
    ring_acquire(1'b0);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    expected_enable = DEFAULT_ENABLE;
    expected_split_enable = DEFAULT_SPLIT_ENABLE;
    expected_hdr_base = DEFAULT_HDR_BASE;
    expected_hdr_per_symbol = DEFAULT_HDR_PER_SYMBOL;
    expected_core_reset_flag = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_cycles(1);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset_end_time = $realtime;
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_reset_pulse(string where);
    ring_status_t status;
    ring_reset_assert();
    ring_cycles(random_range(1, 4));
    ring_reset_release();
    ring_read(status, 1'b1);
    check_cleared({where, ", first capture after the ring reset"}, status);
  endtask

  // EVENTS
  task automatic run_event(int index, int token_index);
    logic [31:0] argument;
    string where;
    argument = events[index][31:0];
    where = $sformatf("event %0d before token %0d", index, token_index);
    case (event_kind(index))
      EVENT_SETTINGS: begin
        if (!core_enable && argument[25] && group_fill == 0) begin
          stop_offer_start(index, token_index);
        end
        if (!core_enable) begin
          check_ready_stays_low(where);
        end
        write_settings(argument[25], argument[24], argument[15:0], argument[23:16], where);
        stop_offer = 1'b0;
      end
      EVENT_DRAIN: begin
        wait_words(words_due(token_index));
        wait_idle_and_check(where);
      end
      EVENT_CORE_RESET: begin
        int abandoned;
        bit hold_token;
        wait_words(words_due(token_index));
        abandoned = token_index > 0 ? token_stream[token_index - 1] : -1;
        hold_token = index % 2 == 1;
        core_reset_assert(hold_token, token_index);
        if (ring_run) begin
          check_core_reset_seen(where);
        end
        else begin
          core_cycles(random_range(1, 6));
        end
        core_reset_release();
        skip_gap = 1'b1;
        if (abandoned >= 0 && stream_abandoned[abandoned]) begin
          if (receiver_stream != abandoned) begin
            fail($sformatf("%s: output of stream %0d incomplete at the core reset", where,
                           receiver_stream));
          end
          receiver_stream++;
          receiver_offset = 0;
        end
        if (token_index < token_count &&
            (index + 1 == event_count || event_token(index + 1) != token_index)) begin
          ready_deadline_index = token_index;
          ready_deadline = cycle + 1;
        end
      end
      EVENT_RING_RESET: begin
        ring_reset_pulse(where);
      end
      EVENT_SETTINGS_WAITING: begin
        fail($sformatf("%s: waiting settings outside the source", where));
      end
      default: begin
        fail($sformatf("%s: unknown kind %h", where, event_kind(index)));
      end
    endcase
  endtask

  // With enable clear and no group open, the block must hold tok_ready low.
  task automatic check_ready_stays_low(string where);
    if (group_fill != 0) begin
      return;
    end
    core_cycles(8);
    repeat (32) begin
      @(negedge clk);
      if (tok_ready !== 1'b0) begin
        fail($sformatf("%s: tok_ready high with enable clear and no group open", where));
      end
    end
  endtask

  // TOKEN SOURCE
  // Valid is held until the transfer; gaps and events come only between tokens.
  task automatic source_gap();
    int gap;
    gap = 0;
    if (traffic == "random") begin
      if (random_range(0, 3) == 0) begin
        gap = random_range(1, 3);
      end
      if (random_range(0, 99) == 0) begin
        gap = random_range(20, 300);
      end
    end
    if (gap > 0) begin
      tok_valid = 1'b0;
      core_cycles(gap);
    end
  endtask

  bit skip_gap;

  // SETTINGS WHILE A TOKEN WAITS
  // The chain is loaded at a pause ahead, because a full shift outlasts the wait, and the
  // ring stays held so that no capture overwrites it. The update then takes the first ring
  // edge after the waiting token's handshake while tokens keep coming. That token opens a
  // group, or else it leaves no group open at the port (a malformed token waiting alone, or
  // the token that closes a group), and the settings stop the core.
  bit waiting_loaded;
  int waiting_handshake_cycle;
  int waiting_update_cycle;
  int waiting_update_ring_cycle;
  int waiting_arrival_cycle;
  int waiting_close_index;
  int last_handshake_cycle;
  int handshakes_after_opener;
  int ready_low_since;
  int ready_low_last;
  bit waiting_in_flight;                   // until the waiting settings are in the core

  always @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      last_handshake_cycle = cycle;
      handshakes_after_opener++;
    end
    if (tok_ready) begin
      ready_low_since = -1;
    end
    else begin
      ready_low_last = cycle;
      if (ready_low_since < 0) begin
        ready_low_since = cycle;
      end
    end
  end

  // STOP WITH NO GROUP OPEN
  // With enable 0 in the core and no group open at the port, tok_ready must stay low until
  // settings with enable 1 are written. Because it is decided a cycle ahead, it may still be
  // high on the edge after enable 0 reaches the core, and on the two edges after the
  // handshake that closed the last group.
  bit stop_watch;
  int stop_watch_from;
  int stop_watch_edges;
  int stop_arrival_cycle;

  always @(posedge clk) begin
    if (stop_watch && cycle >= stop_watch_from) begin
      stop_watch_edges++;
      if (tok_ready !== 1'b0 && tok_valid) begin
        fail($sformatf("token taken at clk edge %0d with enable 0 in the core and no group open at the port (tok_ready must be low from edge %0d)",
                       cycle, stop_watch_from));
      end
      if (tok_ready !== 1'b0) begin
        fail($sformatf("tok_ready high at clk edge %0d with enable 0 in the core and no group open at the port (low from edge %0d)",
                       cycle, stop_watch_from));
      end
      if (stop_watch_edges > STOP_LIMIT) begin
        fail($sformatf("no settings with enable 1 within %0d clk edges of a stop", STOP_LIMIT));
      end
    end
  end

  function automatic void stop_watch_start(int from);
    if (!stop_watch) begin
      stop_watch_edges = 0;
      stop_watch_from = from;
      stop_watch = 1'b1;
    end
  endfunction

  // TOKENS OFFERED THROUGH A STOP
  // While settings with enable 1 are written into a stopped core, the tokens up to the next
  // event are offered, so that a tok_ready that rises too early takes one.
  bit stop_offer;
  int stop_offer_end;

  task automatic stop_offer_start(int index, int token_index);
    int from;
    if (token_index >= token_count ||
        (index + 1 < event_count && event_token(index + 1) == token_index)) begin
      return;
    end
    stop_offer_end = token_count;
    if (index + 1 < event_count) begin
      stop_offer_end = event_token(index + 1);
      // a waiting update needs its chain loaded before the token ahead of it is offered
      if (event_kind(index + 1) == EVENT_SETTINGS_WAITING) begin
        stop_offer_end--;
      end
    end
    if (stop_offer_end <= token_index) begin
      return;
    end
    from = stop_arrival_cycle + 2;
    if (last_handshake_cycle + 3 > from) begin
      from = last_handshake_cycle + 3;
    end
    stop_watch_start(from);
    tok_data = tokens[token_index];
    tok_valid = 1'b1;
    stop_offer = 1'b1;
  endtask

  always @(negedge clk) begin
    if (stop_offer) begin
      if (accepted_total < stop_offer_end) begin
        tok_data = tokens[accepted_total];
        tok_valid = 1'b1;
      end
      else begin
        tok_valid = 1'b0;
      end
    end
  end

  function automatic logic [RING_LENGTH-1:0] argument_chain(logic [31:0] argument);
    logic [RING_LENGTH-1:0] chain;
    chain = '0;
    chain[RING_ENABLE] = argument[25];
    chain[RING_SPLIT_ENABLE] = argument[24];
    chain[RING_HDR_BASE +: 16] = argument[15:0];
    chain[RING_HDR_PER_SYMBOL +: 8] = argument[23:16];
    return chain;
  endfunction

  task automatic waiting_settings_load(int index);
    logic [RING_LENGTH-1:0] chain;
    ring_acquire(1'b0);
    ring_shift_chain(argument_chain(events[index][31:0]), chain);
    waiting_loaded = 1'b1;
  endtask

  // Index of the token that closes the group opened by token opener.
  function automatic int group_close_index(int opener);
    int index;
    index = opener;
    while (index + 1 < token_count && token_stream[index + 1] == token_stream[opener] &&
           !tokens[index][32] &&
           (token_bad[index + 1] ||
            token_well_formed_index[index + 1] / GROUP_TOKENS ==
            token_well_formed_index[opener] / GROUP_TOKENS)) begin
      index++;
    end
    return index;
  endfunction

  // A group is open at the port after a token unless the token ends its stream or is its
  // group's 2,048th well-formed token; a malformed token opens none.
  function automatic bit group_open_after(int index);
    if (tokens[index][32]) begin
      return 1'b0;
    end
    return (token_well_formed_index[index] + int'(!token_bad[index])) % GROUP_TOKENS != 0;
  endfunction

  task automatic waiting_settings_update(int index, int token_index);
    logic [31:0] argument;
    string where;
    ring_status_t status;
    int opener;
    bit closed;
    bit waits;
    argument = events[index][31:0];
    opener = token_index - 1;
    where = $sformatf("waiting settings, event %0d after token %0d", index, opener);
    if (!waiting_loaded) begin
      fail($sformatf("%s: chain not loaded ahead", where));
    end
    closed = opener >= 0 && !group_open_after(opener);
    if (closed && (group_fill != 0 || argument[25])) begin
      fail($sformatf("%s: token %0d leaves no group open, yet the bench has one open or enable is 1",
                     where, opener));
    end
    if (!closed && (opener < 0 || token_bad[opener] ||
                    token_well_formed_index[opener] % GROUP_TOKENS != 0)) begin
      fail($sformatf("%s: token %0d does not open a group", where, opener));
    end

    // The token still waits for its bank when it is malformed or ends its stream, as the
    // case puts it behind two streams. A group's 2,048th token flows on.
    waits = closed && (token_bad[opener] || tokens[opener][32]);
    waiting_handshake_cycle = last_handshake_cycle;
    handshakes_after_opener = 0;
    waiting_close_index = group_close_index(opener);

    // update at the first ring edge after the handshake
    ring_update = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    waiting_update_cycle = cycle;
    @(negedge ring_clk);
    waiting_update_ring_cycle = ring_cycle;
    ring_update = 1'b0;
    waiting_loaded = 1'b0;
    expected_enable = argument[25];
    expected_split_enable = argument[24];
    expected_hdr_base = argument[15:0];
    expected_hdr_per_symbol = argument[23:16];
    waiting_arrival_cycle = waiting_update_cycle + CORE_SETTINGS_EDGES;
    core_enable = argument[25];
    if (!argument[25]) begin
      stop_arrival_cycle = waiting_arrival_cycle;
    end

    // While one entry waits under enable 1, tok_ready alternates, and with two it stays
    // low, so a low level on one of the two edges before the update shows that the
    // token still waits.
    if (waits && (ready_low_last <= waiting_handshake_cycle ||
                  ready_low_last < waiting_update_cycle - 2)) begin
      fail($sformatf("%s: token %0d no longer waits at the update (tok_ready last low at %0d)",
                     where, opener, ready_low_last));
    end
    if (closed) begin
      stop_watch_start(waiting_arrival_cycle + 2);
    end

    // the opener still waits when the settings land
    while (cycle < waiting_arrival_cycle + WAIT_MARGIN) begin
      @(negedge clk);
    end
    $display("INFO %s: handshake at clk edge %0d, update at %0d, settings in the core by %0d, tok_ready low since %0d, %0d handshakes since the opener",
             where, waiting_handshake_cycle, waiting_update_cycle, waiting_arrival_cycle,
             ready_low_since, handshakes_after_opener);
    if (waiting_update_cycle <= waiting_handshake_cycle) begin
      fail($sformatf("%s: update at clk edge %0d, not after the handshake at %0d", where,
                     waiting_update_cycle, waiting_handshake_cycle));
    end
    if (closed && handshakes_after_opener != 0) begin
      fail($sformatf("%s: %0d tokens taken behind token %0d", where, handshakes_after_opener,
                     opener));
    end
    if (!closed && (ready_low_since < 0 || ready_low_since > waiting_arrival_cycle ||
                    handshakes_after_opener > 2)) begin
      fail($sformatf("%s: the opener no longer waits when the settings land (tok_ready low since %0d, %0d handshakes since the opener)",
                     where, ready_low_since, handshakes_after_opener));
    end
    waiting_in_flight = 1'b0;

    // pending low from edge 6 after the update
    while (ring_cycle < waiting_update_ring_cycle + PENDING_EDGES) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b0;
    ring_read(status, 1'b1);
    check_settings(where, status);
    if (status.pending) begin
      fail($sformatf("%s: transfer still pending", where));
    end
    if (closed) begin
      return;
    end

    // the open group takes all its tokens, whatever the new enable
    while (accepted_total <= waiting_close_index) begin
      if (cycle > waiting_update_cycle + GROUP_CLOSE_LIMIT) begin
        fail($sformatf("%s: the open group has not closed %0d clk edges after the update, %0d of its tokens to %0d taken",
                       where, GROUP_CLOSE_LIMIT, accepted_total, waiting_close_index));
      end
      @(negedge clk);
    end
    $display("INFO %s: group closed with token %0d at clk edge %0d", where,
             waiting_close_index, last_handshake_cycle);
  endtask

  task automatic run_source();
    int event_index;
    event_index = 0;
    skip_gap = 1'b0;
    waiting_loaded = 1'b0;
    for (int index = 0; index <= token_count; index++) begin
      while (event_index < event_count && event_token(event_index) == index) begin
        if (event_kind(event_index) == EVENT_SETTINGS_WAITING) begin
          automatic int number = event_index;
          automatic int position = index;
          waiting_in_flight = 1'b1;
          fork
            waiting_settings_update(number, position);
          join_none
        end
        else begin
          tok_valid = 1'b0;
          while (accepted_total < index || waiting_in_flight) begin
            @(negedge clk);
          end
          run_event(event_index, index);
        end
        event_index++;
      end
      if (event_index < event_count && event_kind(event_index) == EVENT_SETTINGS_WAITING &&
          !waiting_loaded && event_token(event_index) > index) begin
        tok_valid = 1'b0;
        while (accepted_total < index) begin
          @(negedge clk);
        end
        waiting_settings_load(event_index);
      end
      if (index == token_count) begin
        break;
      end
      if (!skip_gap) begin
        source_gap();
      end
      skip_gap = 1'b0;
      tok_valid = 1'b1;
      tok_data = tokens[index];
      while (accepted_total <= index) begin
        @(negedge clk);
      end
    end
    tok_valid = 1'b0;
  endtask

  // RING RUN
  // Power-on: the ring leaves reset first and is read in its first allowed cycle, then an
  // update while the core is still in reset must be dropped.
  task automatic ring_power_on_checks();
    ring_status_t status;
    check_core_reset_seen("power-on core reset");
    expected_enable = 1'b0;
    expected_split_enable = 1'b0;
    expected_hdr_base = 16'hffff;
    expected_hdr_per_symbol = 8'hff;
    ring_load(1'b1);
    ring_busy = 1'b1;
    ring_pulse_update();
    ring_busy = 1'b0;
    expected_enable = DEFAULT_ENABLE;
    expected_split_enable = DEFAULT_SPLIT_ENABLE;
    expected_hdr_base = DEFAULT_HDR_BASE;
    expected_hdr_per_symbol = DEFAULT_HDR_PER_SYMBOL;
    ring_read(status, 1'b1);
    check_settings("update during the power-on core reset", status);
    if (!status.pending) begin
      fail("pending low during the power-on core reset");
    end
  endtask

  // After a core reset ends the ring sends its shadow again by itself.
  task automatic wait_resend(string where);
    ring_status_t status;
    ring_acquire(1'b0);
    ring_busy = 1'b0;
    ring_cycles(RESEND_EDGES);
    ring_read(status, 1'b1);
    check_settings(where, status);
    if (status.pending || status.core_in_reset) begin
      fail($sformatf("%s: pending %b core in reset %b %0d ring edges after the core reset",
                     where, status.pending, status.core_in_reset, RESEND_EDGES + 1));
    end
  endtask

  // Mid-traffic captures: the snapshot is between three and nine ring periods old.
  function automatic void check_lagging(string name, longint unsigned value,
                                        longint unsigned low, longint unsigned high, int width);
    longint unsigned mask;
    mask = (longint'(1) << width) - 1;
    if (value < (low & mask) || value > (high & mask)) begin
      fail($sformatf("mid-traffic capture: status %s %0d, bench counted %0d to %0d", name,
                     value, low & mask, high & mask));
    end
  endfunction

  int traffic_captures;
  int busy_captures;

  task automatic check_status_in_traffic();
    ring_status_t status;
    ring_read(status, 1'b0);
    show_status("mid-traffic capture", status);
    if (!rst_n || capture_cycle - core_reset_ring_cycle < 4 * STATUS_AGE_HIGH ||
        capture_cycle < HISTORY) begin
      return;
    end
    traffic_captures++;
    busy_captures += int'(capture_busy);
    check_lagging("accepted", longint'(status.accepted), capture_accepted_low,
                  capture_accepted_high, 32);
    check_lagging("dropped", longint'(status.dropped), capture_dropped_low,
                  capture_dropped_high, 16);
    check_settings("mid-traffic capture", status);
    if (capture_busy && status.idle) begin
      fail("mid-traffic capture: idle set while words of a finished stream were still due");
    end
    if (status.core_in_reset || status.pending || status.core_reset !== expected_core_reset_flag) begin
      fail($sformatf("mid-traffic capture: core in reset %b, pending %b, core-reset flag %b",
                     status.core_in_reset, status.pending, status.core_reset));
    end
    if ((status.dropped >= 2 && !status.malformed) ||
        (status.malformed && capture_dropped_high == 0)) begin
      fail($sformatf("mid-traffic capture: malformed flag %b with %0d dropped tokens",
                     status.malformed, status.dropped));
    end
  endtask

  initial begin
    core_reset_ring_cycle = 0;
    traffic_captures = 0;
    busy_captures = 0;
    wait (checking);
    wait (rst_n);
    while (!source_done) begin
      ring_cycles(random_range(40, 160));
      if (!source_done && rst_n) begin
        check_status_in_traffic();
      end
    end
  end

  // After the case: a core reset held over captures and an update, two updates back to
  // back, and a ring reset with an update in its first allowed cycle.
  task automatic ring_closing_checks();
    ring_status_t status;
    core_reset_assert(1'b0, token_count);
    check_core_reset_seen("core reset after the case");
    expected_enable = 1'b0;
    expected_split_enable = 1'b0;
    expected_hdr_base = 16'h1234;
    expected_hdr_per_symbol = 8'h56;
    ring_load(1'b1);
    ring_busy = 1'b1;
    ring_pulse_update();
    ring_busy = 1'b0;
    expected_enable = DEFAULT_ENABLE;
    expected_split_enable = DEFAULT_SPLIT_ENABLE;
    expected_hdr_base = DEFAULT_HDR_BASE;
    expected_hdr_per_symbol = DEFAULT_HDR_PER_SYMBOL;
    ring_read(status, 1'b1);
    check_settings("update during a core reset", status);
    if (!status.pending || !status.core_in_reset) begin
      fail("update during a core reset: pending or core in reset low");
    end
    core_reset_release();
    wait_resend("after the core reset");
    wait_idle_and_check("after the core reset");

    // back to back, with settings that differ from the defaults
    expected_split_enable = 1'b0;
    expected_hdr_base = 16'h1234;
    expected_hdr_per_symbol = 8'h56;
    write_settings_twice("two updates back to back");
    wait_idle_and_check("after two updates");

    // ring reset, then an update in the first allowed cycle
    ring_reset_assert();
    ring_cycles(2);
    ring_reset_release();
    ring_busy = 1'b1;
    ring_pulse_update();
    ring_busy = 1'b0;
    ring_read(status, 1'b1);
    check_settings("update in the first cycle after a ring reset", status);
    if (!status.pending) begin
      fail("update in the first allowed cycle after a ring reset was not taken");
    end
    ring_read(status, 1'b1);
    compare_status("after the ring reset", status);
  endtask

  // RING RESET IN TRAFFIC
  // Malformed tokens on every clk edge open no group, so accepted counts one per edge and
  // dates each snapshot. Each capture follows its own ring reset, at edge 1 to
  // SWEEP_EDGES after the end, and must read the reset values or a snapshot taken after
  // the end and at most nine ring periods old.
  localparam int SWEEP_EDGES = 12;
  localparam int SWEEP_REPEATS = 3;
  localparam int SWEEP_CYCLES = 250000;    // watchdog allowance of the sweep, clk cycles
  localparam int FRESH_STATUS_EDGE = 10;   // captures from here on must read the core

  task automatic filler_start();
    @(negedge clk);
    filler_on = 1'b1;
    tok_data = FILLER_TOKEN;
    tok_valid = 1'b1;
  endtask

  task automatic filler_stop();
    @(negedge clk);
    tok_valid = 1'b0;
    @(negedge clk);
    filler_on = 1'b0;
  endtask

  // Earliest edge, within the record, from which the bench's count was at least the value
  function automatic int dating_edge(longint unsigned value);
    int edge_number;
    edge_number = cycle;
    if (dating_count[edge_number % DATING_EDGES] < value) begin
      return -1;
    end
    while (edge_number > cycle - DATING_EDGES + 2 &&
           dating_count[(edge_number - 1) % DATING_EDGES] >= value) begin
      edge_number--;
    end
    if (edge_number <= cycle - DATING_EDGES + 2) begin
      return -2;
    end
    return edge_number;
  endfunction

  int sweep_zero [3][SWEEP_EDGES + 1];
  int sweep_fresh [3][SWEEP_EDGES + 1];
  real sweep_age_low [3][SWEEP_EDGES + 1];
  real sweep_age_high [3][SWEEP_EDGES + 1];

  task automatic ring_reset_capture(int length_index, int length, int capture_edge,
                                    longint unsigned dropped_base, longint unsigned accepted_base);
    logic [RING_LENGTH-1:0] chain;
    ring_status_t status;
    realtime capture_time;
    int first_edge;
    int next_edge;
    real age_low;
    real age_high;
    string where;
    where = $sformatf("ring reset of %0d ring cycles in traffic, capture at edge %0d after the end",
                      length, capture_edge);
    ring_reset_assert();
    ring_cycles(length);
    ring_reset_release();
    ring_cycles(capture_edge - 1);
    ring_acquire(1'b1);
    ring_capture = 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift_chain(settings_chain(), chain);
    ring_busy = 1'b0;
    status = unpack_chain(chain);
    show_status(where, status);
    check_settings(where, status);
    if (status.pending || status.core_reset || status.core_in_reset) begin
      fail($sformatf("%s: pending %b, core-reset flag %b, core in reset %b", where,
                     status.pending, status.core_reset, status.core_in_reset));
    end

    // reset values
    if (!status.malformed && !status.idle && status.accepted == 0 && status.dropped == 0 &&
        status.groups == 0 && status.blocks == 0 && status.bytes == 0) begin
      sweep_zero[length_index][capture_edge]++;
      if (capture_edge >= FRESH_STATUS_EDGE) begin
        fail($sformatf("%s: reset values, not the core's status", where));
      end
      return;
    end

    // a dated snapshot of the core
    compare_field(where, "groups", longint'(status.groups), expected_groups, 24);
    compare_field(where, "blocks", longint'(status.blocks), expected_blocks, 24);
    compare_field(where, "output bytes", longint'(status.bytes), expected_bytes, 32);
    // drops are counted one edge after the handshakes
    if (status.dropped != 16'(dropped_base + longint'(status.accepted) - accepted_base) &&
        status.dropped != 16'(dropped_base + longint'(status.accepted) - accepted_base - 1)) begin
      fail($sformatf("%s: dropped %0d with accepted %0d", where, status.dropped,
                     status.accepted));
    end
    if (!status.malformed || status.idle || longint'(status.accepted) < accepted_base) begin
      fail($sformatf("%s: malformed %b idle %b accepted %0d in filler traffic", where,
                     status.malformed, status.idle, status.accepted));
    end

    // The core counts a handshake one edge later, so a count of v stands from the edge
    // after the bench reached v up to the edge after it reached v + 1.
    first_edge = dating_edge(longint'(status.accepted));
    next_edge = dating_edge(longint'(status.accepted) + 1);
    if (first_edge < 0) begin
      fail($sformatf("%s: accepted %0d cannot be dated (%0d)", where, status.accepted,
                     first_edge));
    end
    age_high = (capture_time - dating_time[(first_edge + 1) % DATING_EDGES]) / RING_PERIOD_NS;
    if (next_edge < 0 || next_edge + 1 > cycle) begin
      age_low = 0.0;
    end
    else begin
      age_low = (capture_time - dating_time[(next_edge + 1) % DATING_EDGES]) / RING_PERIOD_NS;
    end
    if (verbose) begin
      $display("%s: accepted %0d, snapshot %0.2f to %0.2f ring periods old", where,
               status.accepted, age_low, age_high);
    end
    if (next_edge >= 0 && next_edge + 1 <= cycle &&
        dating_time[(next_edge + 1) % DATING_EDGES] <= ring_reset_end_time) begin
      fail($sformatf("%s: snapshot taken before the ring reset ended (%0.2f ring periods old, the end %0.2f before the capture)",
                     where, age_low, (capture_time - ring_reset_end_time) / RING_PERIOD_NS));
    end
    if (age_low > real'(STATUS_AGE_HIGH) || age_high < 3.5) begin
      fail($sformatf("%s: snapshot %0.2f to %0.2f ring periods old", where, age_low,
                     age_high));
    end
    sweep_fresh[length_index][capture_edge]++;
    if (sweep_fresh[length_index][capture_edge] == 1 ||
        age_low < sweep_age_low[length_index][capture_edge]) begin
      sweep_age_low[length_index][capture_edge] = age_low;
    end
    if (sweep_fresh[length_index][capture_edge] == 1 ||
        age_high > sweep_age_high[length_index][capture_edge]) begin
      sweep_age_high[length_index][capture_edge] = age_high;
    end
  endtask

  task automatic ring_reset_sweep();
    int lengths [3] = '{1, 5, 100};
    longint unsigned accepted_base;
    longint unsigned dropped_base;
    ring_status_t status;
    accepted_base = expected_accepted;
    dropped_base = expected_dropped;
    cycle_limit = cycle + SWEEP_CYCLES;
    filler_start();
    core_cycles(100);
    for (int length_index = 0; length_index < 3; length_index++) begin
      for (int capture_edge = 1; capture_edge <= SWEEP_EDGES; capture_edge++) begin
        sweep_zero[length_index][capture_edge] = 0;
        sweep_fresh[length_index][capture_edge] = 0;
        for (int repeat_index = 0; repeat_index < SWEEP_REPEATS; repeat_index++) begin
          ring_cycles(random_range(0, 5));
          core_cycles(random_range(0, 8));
          ring_reset_capture(length_index, lengths[length_index], capture_edge, dropped_base,
                             accepted_base);
        end
      end
    end
    filler_stop();

    // first edge from which every capture read the core
    for (int length_index = 0; length_index < 3; length_index++) begin
      int first_fresh;
      first_fresh = SWEEP_EDGES + 1;
      for (int capture_edge = SWEEP_EDGES; capture_edge >= 1; capture_edge--) begin
        if (sweep_zero[length_index][capture_edge] != 0) begin
          break;
        end
        first_fresh = capture_edge;
      end
      $display("INFO ring reset of %0d ring cycles in traffic: captures read the core's status from edge %0d after the end",
               lengths[length_index], first_fresh);
      for (int capture_edge = 1; capture_edge <= SWEEP_EDGES; capture_edge++) begin
        if (sweep_fresh[length_index][capture_edge] > 0) begin
          $display("INFO   edge %0d: %0d reset values, %0d snapshots %0.2f to %0.2f ring periods old",
                   capture_edge, sweep_zero[length_index][capture_edge],
                   sweep_fresh[length_index][capture_edge],
                   sweep_age_low[length_index][capture_edge],
                   sweep_age_high[length_index][capture_edge]);
        end
        else begin
          $display("INFO   edge %0d: %0d reset values", capture_edge,
                   sweep_zero[length_index][capture_edge]);
        end
      end
    end
    wait_idle_and_check("after the ring reset sweep");
  endtask

  // FIGURE
  // Periods alternate between the two token banks, so the figure is the largest mean of two
  // consecutive periods: half the cycles from the start of group g to that of g + 2, rounded
  // up, from group 2 on. The largest single period is printed beside it.
  function automatic int group_cycles();
    int largest;
    largest = -1;
    for (int group = 1; group < group_start_count && verbose; group++) begin
      $display("group %0d of stream %0d starts at cycle %0d, %0d after the previous", group,
               group_start_stream[group], group_start_cycle[group],
               group_start_cycle[group] - group_start_cycle[group - 1]);
    end
    for (int group = 2; group + 2 < group_start_count; group++) begin
      int span;
      span = group_start_cycle[group + 2] - group_start_cycle[group];
      if (group_start_stream[group + 2] == group_start_stream[group] && (span + 1) / 2 > largest) begin
        largest = (span + 1) / 2;
      end
    end
    return largest;
  endfunction

  function automatic int group_period_max();
    int largest;
    largest = -1;
    for (int group = 3; group < group_start_count; group++) begin
      if (group_start_stream[group] == group_start_stream[group - 1] &&
          group_start_cycle[group] - group_start_cycle[group - 1] > largest) begin
        largest = group_start_cycle[group] - group_start_cycle[group - 1];
      end
    end
    return largest;
  endfunction

  // MAIN SEQUENCE
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tok_valid = 1'b0;
    tok_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    source_done = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    capture_cycle = 0;
    ring_busy = 1'b0;
    progress_cycles = 0;
    waiting_output = 1'b0;
    accepted_total = 0;
    receiver_stream = 0;
    receiver_offset = 0;
    words_checked = 0;
    words_discarded = 0;
    ready_low_offers = 0;
    stale_accepted = 0;
    stale_decoded = 0;
    ready_deadline = 0;
    ready_deadline_index = 0;
    group_start_count = 0;
    group_fill = 0;
    hold_pending = 1'b0;
    sample_valid = 1'b0;
    reset_moved = 1'b1;
    core_edges_since_release = 0;
    expected_accepted = 0;
    expected_dropped = 0;
    expected_groups = 0;
    expected_blocks = 0;
    expected_bytes = 0;
    expected_malformed = 1'b0;
    expected_core_reset_flag = 1'b0;
    expected_enable = DEFAULT_ENABLE;
    expected_split_enable = DEFAULT_SPLIT_ENABLE;
    expected_hdr_base = DEFAULT_HDR_BASE;
    expected_hdr_per_symbol = DEFAULT_HDR_PER_SYMBOL;
    core_enable = DEFAULT_ENABLE;

    // options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("traffic=%s", traffic)) begin
      traffic = "full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    ring_run = test_name == "ring";
    last_handshake_cycle = 0;
    filler_on = 1'b0;
    ring_reset_end_time = 0;
    handshakes_after_opener = 0;
    ready_low_since = -1;
    ready_low_last = -1;
    stop_watch = 1'b0;
    stop_watch_edges = 0;
    stop_arrival_cycle = 0;
    stop_offer = 1'b0;
    waiting_in_flight = 1'b0;
    update_cycle = 0;
    if (traffic != "full" && traffic != "random" && traffic != "stall") begin
      fail($sformatf("unknown traffic %s", traffic));
    end

    // The histogram run needs nonzero power-up contents in H0 and H1, which Verilator's
    // random initial values give. Without them its first stream would prove nothing.
    if (test_name == "hist_clear" && !$test$plusargs("verilator+rand+reset+2")) begin
      fail("hist_clear runs only with +verilator+rand+reset+2");
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    case_directory = {"tests/cases/", case_name};
    load_case();
    map_streams();
    check_vectors();
    cycle_limit = 200000 + 12 * token_count;
    $display("test %s case %s traffic %s seed %0d period %0.3f ns: %0d tokens, %0d words, %0d events, %0d streams",
             test_name, case_name, traffic, seed, clock_period_ns, token_count, expect_count,
             event_count, stream_count);

    // POWER-ON RESETS
    // Both pins fall together; the ring leaves reset first and is read in its first
    // allowed cycle while the core is still held.
    #(2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1.0);
    checking = 1'b1;
    ring_busy = 1'b1;
    ring_cycles(2);
    ring_reset_release();
    begin
      ring_status_t status;
      ring_read(status, 1'b1);
      check_cleared("power-on, first capture after the ring reset", status);
    end
    expected_core_reset_flag = 1'b1;
    if (ring_run) begin
      ring_power_on_checks();
    end
    core_reset_release();
    if (ring_run) begin
      wait_resend("after the power-on core reset");
    end

    // TRAFFIC
    run_source();
    source_done = 1'b1;
    wait_words(expect_count);
    wait_idle_and_check("end of case");
    core_cycles(50);
    if (words_checked != expect_count) begin
      fail($sformatf("%0d of %0d words checked at the end", words_checked, expect_count));
    end
    if (accepted_total != token_count) begin
      fail($sformatf("%0d of %0d tokens accepted", accepted_total, token_count));
    end
    if (ring_run) begin
      ring_closing_checks();
      ring_reset_sweep();
    end
    if (traffic == "stall" && ready_low_offers == 0) begin
      fail("tok_ready never fell under output back-pressure");
    end
    if (test_name == "workload") begin
      int figure;
      figure = group_cycles();
      if (figure < 0 || group_period_max() < 0) begin
        fail("fewer than five groups in one stream: no group period to report");
      end
      $display("FIGURE group_cycles %0d", figure);
      $display("INFO group_period_max %0d", group_period_max());
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d tokens accepted, %0d words checked, %0d discarded, %0d cycles with a token offered and tok_ready low, %0d status captures checked in traffic (%0d while output was due)",
             accepted_total, words_checked, words_discarded, ready_low_offers, traffic_captures,
             busy_captures);
    $display("INFO stale_literals accepted %0d decoded %0d", stale_accepted, stale_decoded);
    $display("BENCH PASS");
    $finish;
  end

endmodule
