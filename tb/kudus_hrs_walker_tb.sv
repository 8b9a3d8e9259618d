// Walker rate and block-skip testbench of the Kudus-HRS slice.
`timescale 1ns/1ps

module kudus_hrs_walker_tb;

  import kudus_hrs_pkg::*;

  // SIZES AND TIME-OUTS
  localparam int INPUT_DEPTH     = 16384;
  localparam int RESULT_DEPTH    = 4096;
  localparam int WINDOW_DEPTH    = 64;
  localparam int PAIR_DEPTH      = 32;
  localparam int RESET_CYCLES    = 8;
  localparam int DRAIN_CYCLES    = 256;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_CYCLES      = 400000;
  localparam int FAIL_LINES      = 20;
  localparam int FAIL_TAIL       = 200;      // cycles run on after the first failure

  // LISTS
  localparam int FIRST_DOC      = 100;
  localparam int SPACER_DOC     = 3000000;   // past every list, so the spacer's block stays current
  localparam int MARKER_DOC     = 4000000;
  localparam int MARKER_FIRST   = 248;       // marker loads use the last 8 blocks
  localparam int MARKER_BLOCKS  = 8;
  localparam int WINNER_BLOCKS  = TOP_K / 4;
  localparam int SPACER_IMPACT  = 100;
  localparam int SPACER_HOLD    = 255;       // spacer weight that keeps every block bound above T

  localparam logic signed [15:0] ONE = 16'sd16384;   // 1.0 in Q2.14

  typedef enum int {PAIR_RATE, PAIR_SKIP, PAIR_WALK} pair_kind_t;

  // RUN OPTIONS
  string test_name = "";
  real   period_ns = 0.909;

  // FAILURES
  // A failed check ends the run shortly after it. A figure below its target is reported at
  // once but lets the other figures of the run be measured.
  int     fail_count = 0;
  int     miss_count = 0;
  longint first_fail = 0;
  longint cycle      = 0;

  function automatic void fail(input string reason);
    if (fail_count == 0)
      first_fail = cycle;
    fail_count++;
    if (fail_count <= FAIL_LINES)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    else if (fail_count == FAIL_LINES + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void miss(input string reason);
    miss_count++;
    $display("BENCH FAIL %s", reason);
  endfunction

  // DEVICE UNDER TEST
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [4:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [15:0]  scan_out;

  kudus_hrs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // STIMULUS AND MEMORY
  int          reset_left = RESET_CYCLES;
  logic        next_rst_n;
  logic [31:0] source_limit;
  logic [31:0] source_index;
  int          memory_pending;

  assign next_rst_n    = reset_left == 0;
  assign m_axis_tready = rst_n;

  always @(posedge clk) begin
    if (reset_left != 0)
      reset_left <= reset_left - 1;
    rst_n <= next_rst_n;
  end

  kudus_hrs_stream_source #(
    .DEPTH (INPUT_DEPTH)
  ) u_source (
    .clk           (clk),
    .run           (next_rst_n),
    .restart       (1'b0),
    .restart_index (32'd0),
    .limit         (source_limit),
    .tvalid        (s_axis_tvalid),
    .tready        (s_axis_tready),
    .tdata         (s_axis_tdata),
    .tlast         (s_axis_tlast),
    .index         (source_index)
  );

  kudus_hrs_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .pending (memory_pending)
  );

  // INDEX AND INPUT BEATS
  // The block arrays follow the posting buffers as the loads written so far leave them, so a
  // query's expected result is taken from them when the query is written.
  logic [21:0] block_doc    [256][4];
  logic [7:0]  block_impact [256][4];
  int          block_size   [256];
  int          beat_count = 0;

  function automatic void push_beat(input logic [127:0] data, input logic last);
    if (beat_count >= INPUT_DEPTH) begin
      fail($sformatf("more than %0d input beats", INPUT_DEPTH));
      return;
    end
    u_source.beats[beat_count] = {3'd0, last, data};
    beat_count++;
  endfunction

  function automatic void set_posting(input int block, input int position, input int doc, input int impact);
    block_doc[block][position]    = 22'(doc);
    block_impact[block][position] = 8'(impact);
    if (block_size[block] < position + 1)
      block_size[block] = position + 1;
  endfunction

  // Blocks first to first + count - 1, as set in the block arrays
  function automatic void push_load(input int first, input int count);
    logic [127:0] data;
    data = '0;
    data[3:0]   = PACKET_INDEX;
    data[15:8]  = 8'(first);
    data[23:16] = 8'(count - 1);
    push_beat(data, 1'b0);
    for (int block = first; block < first + count; block++) begin
      data = '0;
      for (int p = 0; p < block_size[block]; p++) begin
        data[30*p +: 22]      = block_doc[block][p];
        data[30*p + 22 +: 8]  = block_impact[block][p];
      end
      data[121:120] = 2'(block_size[block] - 1);
      push_beat(data, block == first + count - 1);
    end
  endfunction

  function automatic void clear_blocks(input int first, input int count);
    for (int block = first; block < first + count; block++)
      block_size[block] = 0;
  endfunction

  // One posting a block, past every list, so that the walk behind it is not changed
  function automatic void push_marker();
    clear_blocks(MARKER_FIRST, MARKER_BLOCKS);
    for (int block = 0; block < MARKER_BLOCKS; block++)
      set_posting(MARKER_FIRST + block, 0, MARKER_DOC + block, 1);
    push_load(MARKER_FIRST, MARKER_BLOCKS);
  endfunction

  // SCORING
  function automatic longint rnd(input longint product);
    longint magnitude;
    magnitude = product < 0 ? -product : product;
    magnitude = (magnitude + 8192) / 16384;
    return product < 0 ? -magnitude : magnitude;
  endfunction

  function automatic longint sat(input longint value);
    if (value > 8388607)
      return 8388607;
    if (value < -8388608)
      return -8388608;
    return value;
  endfunction

  function automatic longint fuse(input longint x, input longint lexical, input longint a0, input longint a1,
                                  input longint a2, input longint b);
    longint m1;
    longint h1;
    longint m0;
    longint c;
    longint l;
    m1 = sat(rnd(a2 * x));
    h1 = sat(m1 + a1);
    m0 = sat(rnd(h1 * x));
    c  = sat(m0 + a0);
    l  = sat(rnd(b * lexical));
    return sat(c + l);
  endfunction

  // QUERIES AND EXPECTED RESULTS
  logic [64:0] expected_beats [RESULT_DEPTH];   // bit 64 is tlast
  int          expected_count = 0;
  int          term_count     = 0;
  int          term_first     [TERMS];
  int          term_blocks    [TERMS];
  int          term_weight    [TERMS];
  int          query_id       = 0;

  function automatic void add_term(input int first, input int count, input int weight);
    term_first[term_count]  = first;
    term_blocks[term_count] = count;
    term_weight[term_count] = weight;
    term_count++;
  endfunction

  function automatic void push_expected(input logic [63:0] data, input logic last);
    if (expected_count >= RESULT_DEPTH) begin
      fail($sformatf("more than %0d expected result beats", RESULT_DEPTH));
      return;
    end
    expected_beats[expected_count] = {last, data};
    expected_count++;
  endfunction

  // Every query's embedding is zero, so x is 0 for every document whatever the memory returns.
  function automatic void push_query(input logic signed [23:0] bound, input logic signed [15:0] a0,
                                     input logic signed [15:0] a1, input logic signed [15:0] a2,
                                     input logic signed [15:0] b);
    logic [127:0] data;
    int           lexical [int];
    int           docs    [$];
    longint       scores  [$];
    logic         taken   [$];
    int           entries;

    data = '0;
    data[3:0]    = PACKET_QUERY;
    data[7:4]    = 4'(term_count);
    data[15:8]   = 8'(query_id);
    data[39:16]  = bound;
    data[55:40]  = a0;
    data[71:56]  = a1;
    data[87:72]  = a2;
    data[103:88] = b;
    push_beat(data, 1'b0);
    for (int beat = 0; beat < 2; beat++) begin
      data = '0;
      for (int t = 0; t < 4; t++)
        if (4 * beat + t < term_count)
          data[32*t +: 24] = {8'(term_weight[4*beat+t]), 8'(term_blocks[4*beat+t]), 8'(term_first[4*beat+t])};
      push_beat(data, 1'b0);
    end
    for (int beat = 3; beat < 19; beat++)
      push_beat('0, beat == 18);

    // Exhaustive scoring of the union
    for (int t = 0; t < term_count; t++)
      for (int block = term_first[t]; block < term_first[t] + term_blocks[t]; block++)
        for (int p = 0; p < block_size[block]; p++) begin
          int doc;
          doc = int'(block_doc[block][p]);
          if (!lexical.exists(doc))
            lexical[doc] = 0;
          lexical[doc] += term_weight[t] * int'(block_impact[block][p]);
        end
    foreach (lexical[doc]) begin
      docs.push_back(doc);
      scores.push_back(fuse(0, longint'(lexical[doc]), longint'(a0), longint'(a1), longint'(a2), longint'(b)));
      taken.push_back(1'b0);
    end

    // Top 32, higher score first, then lower document ID
    entries = docs.size() < TOP_K ? docs.size() : TOP_K;
    for (int rank = 0; rank < entries; rank++) begin
      int best;
      best = -1;
      for (int i = 0; i < docs.size(); i++)
        if (!taken[i] && (best < 0 || scores[i] > scores[best] || (scores[i] == scores[best] && docs[i] < docs[best])))
          best = i;
      taken[best] = 1'b1;
      push_expected({2'd0, 6'(rank), 8'(query_id), 24'(scores[best]), 2'd0, 22'(docs[best])}, 1'b0);
    end
    push_expected({2'd1, 6'd0, 8'(query_id), 38'd0, 1'b0, 1'b0, 2'd0, 6'(entries)}, 1'b1);

    query_id   = (query_id + 1) % 256;
    term_count = 0;
  endfunction

  // MEASURED WINDOWS
  // A window runs from the acceptance of a query's last beat to the acceptance of the last
  // beat of the marker load behind it. The load waits until the query has left the walker, so
  // its last beat follows the end of the walk by a fixed time. The input stops in front of
  // every measured query until every earlier result has arrived and no read is outstanding.
  int         window_count = 0;
  int         window_pause   [WINDOW_DEPTH];
  int         window_results [WINDOW_DEPTH];
  int         window_start   [WINDOW_DEPTH];
  int         window_stop    [WINDOW_DEPTH];
  longint     window_open    [WINDOW_DEPTH];
  longint     window_close   [WINDOW_DEPTH];
  logic       window_done    [WINDOW_DEPTH];
  int         pair_count = 0;
  pair_kind_t pair_kind      [PAIR_DEPTH];
  string      pair_figure    [PAIR_DEPTH];
  int         pair_short     [PAIR_DEPTH];
  int         pair_long      [PAIR_DEPTH];
  int         pair_amount    [PAIR_DEPTH];   // extra candidates, or extra blocks
  int         pair_target    [PAIR_DEPTH];   // rate target in thousandths, or the twin pair
  longint     pair_cycles    [PAIR_DEPTH];

  // Every measured query has B = 0, a2 = 0, a1 = 1.0, a0 = 0 and b = 1.0, so s = L.
  function automatic int push_window();
    if (window_count >= WINDOW_DEPTH) begin
      fail($sformatf("more than %0d windows", WINDOW_DEPTH));
      return 0;
    end
    window_pause[window_count]   = beat_count;
    window_results[window_count] = expected_count;
    push_query(24'sd0, 16'sd0, ONE, 16'sd0, ONE);
    window_start[window_count] = beat_count - 1;
    push_marker();
    window_stop[window_count] = beat_count - 1;
    window_done[window_count] = 1'b0;
    window_count++;
    return window_count - 1;
  endfunction

  function automatic int push_pair(input pair_kind_t kind, input string figure, input int short_window,
                                   input int long_window, input int amount, input int target);
    if (pair_count >= PAIR_DEPTH) begin
      fail($sformatf("more than %0d pairs", PAIR_DEPTH));
      return 0;
    end
    pair_kind[pair_count]   = kind;
    pair_figure[pair_count] = figure;
    pair_short[pair_count]  = short_window;
    pair_long[pair_count]   = long_window;
    pair_amount[pair_count] = amount;
    pair_target[pair_count] = target;
    pair_count++;
    return pair_count - 1;
  endfunction

  // WALKER RATE
  // Two lists hold the same documents, four to a block, so each candidate advances every
  // cursor. The first 8 blocks hold the 32 winners. After them list A peaks at the first
  // posting of a block and list B at the third, so k - 1 terms on A and one on B give a summed
  // block bound (110k) above the threshold (100k + 10) while no loser reaches it. One cursor
  // alone cannot do that, so k = 1 adds a spacer term whose block lies past the list.
  // Losing documents of impact 1 placed ahead of the winners (lead) move the last winners into
  // a ninth block. The threshold is then first valid at the losers' score, which prunes only the
  // later postings of impact 1, and it reaches the winners' score once the last winners are
  // scored. The walk is released in steps and runs free from another posting and refill state.
  function automatic void rate_lists(input int list_blocks, input int lead);
    int lead_blocks;
    lead_blocks = WINNER_BLOCKS + (lead + 3) / 4;
    clear_blocks(0, 2 * list_blocks + 1);
    for (int block = 0; block < list_blocks; block++)
      for (int p = 0; p < 4; p++) begin
        int   position;
        int   doc;
        logic winner;
        position = 4 * block + p;
        doc      = FIRST_DOC + position;
        winner   = position >= lead && position < lead + TOP_K;
        if (block < lead_blocks) begin
          set_posting(block, p, doc, winner ? 100 : 1);
          set_posting(list_blocks + block, p, doc, winner ? 110 : 1);
        end else begin
          set_posting(block, p, doc, p == 0 ? 110 : 1);
          set_posting(list_blocks + block, p, doc, p == 2 ? 110 : 1);
        end
      end
    set_posting(2 * list_blocks, 0, SPACER_DOC, SPACER_IMPACT);
    push_load(0, 2 * list_blocks + 1);
  endfunction

  function automatic int rate_window(input int list_blocks, input int cursors, input int blocks);
    if (cursors == 1) begin
      add_term(list_blocks, blocks, 1);
      add_term(2 * list_blocks, 1, 1);
    end else begin
      for (int t = 0; t < cursors - 1; t++)
        add_term(0, blocks, 1);
      add_term(list_blocks, blocks, 1);
    end
    return push_window();
  endfunction

  // The empty-start walks end before the candidate queue fills, so the walker never waits and
  // nothing is pruned. The resumed walks are held by the full queue while the winners are
  // scored, and go on with full cursors once the threshold is valid.
  function automatic void build_rate(input string prefix, input int list_blocks, input int short_blocks,
                                     input int long_blocks, input int lead);
    rate_lists(list_blocks, lead);
    for (int cursors = 1; cursors <= TERMS; cursors++) begin
      int short_window;
      int long_window;
      short_window = rate_window(list_blocks, cursors, short_blocks);
      long_window  = rate_window(list_blocks, cursors, long_blocks);
      void'(push_pair(PAIR_RATE, $sformatf("%s_k%0d", prefix, cursors), short_window, long_window,
                      4 * (long_blocks - short_blocks), cursors <= 4 ? 1000 : milli(4.0 / real'(cursors))));
    end
  endfunction

  // BLOCK SKIP
  // One list of consecutive IDs with 32 winners at impact 255 in its first 8 blocks and 1
  // after, read by one or two terms, and a spacer term. With the spacer at weight 1 every
  // later block can be skipped (U(S) is 101 or 102 against T of 255 or 510). The twin gives
  // the spacer weight 255, which keeps U(S) above T, and its walk is otherwise the same. Its
  // spacer document then ranks first, but it leaves the walker last and is not timed.
  // The near list has its later blocks at impact 254 and a spacer of impact 1, which the skip
  // walks weight by the number of list cursors. S is then exactly T (255 or 510), so a bound
  // sum even 1 too high stops the skips and fails the run.
  function automatic void skip_list(input int first, input int long_blocks, input int impact,
                                    input int spacer_impact);
    clear_blocks(first, long_blocks + 1);
    for (int block = 0; block < long_blocks; block++)
      for (int p = 0; p < 4; p++)
        set_posting(first + block, p, FIRST_DOC + 4 * block + p, block < WINNER_BLOCKS ? 255 : impact);
    set_posting(first + long_blocks, 0, SPACER_DOC, spacer_impact);
    push_load(first, long_blocks + 1);
  endfunction

  function automatic void skip_pairs(input string label, input int first, input int short_blocks,
                                     input int long_blocks, input logic near);
    for (int cursors = 1; cursors <= 2; cursors++) begin
      string name;
      int    windows [4];
      int    twin;
      name = {label, cursors == 1 ? "" : "_two"};
      for (int i = 0; i < 4; i++) begin
        for (int t = 0; t < cursors; t++)
          add_term(first, i % 2 == 0 ? short_blocks : long_blocks, 1);
        add_term(first + long_blocks, 1, i < 2 ? SPACER_HOLD : near ? cursors : 1);
        windows[i] = push_window();
      end
      twin = push_pair(PAIR_WALK, {"walker_walk", name, "_cycles_per_block"}, windows[0], windows[1],
                       long_blocks - short_blocks, 0);
      void'(push_pair(PAIR_SKIP, {"walker_skip", name, "_cycles_per_block"}, windows[2], windows[3],
                      long_blocks - short_blocks, twin));
    end
  endfunction

  function automatic void build_skip(input int short_blocks, input int long_blocks);
    skip_list(0, long_blocks, 1, SPACER_IMPACT);
    skip_pairs("", 0, short_blocks, long_blocks, 1'b0);

    skip_list(long_blocks + 1, long_blocks, 254, 1);
    skip_pairs("_near", long_blocks + 1, short_blocks, long_blocks, 1'b1);
  endfunction

  // FIGURES
  function automatic int milli(input real value);
    return int'($floor(value * 1000.0 + 0.5));
  endfunction

  function automatic void judge_pairs();
    for (int p = 0; p < pair_count; p++) begin
      longint short_length;
      longint long_length;
      real    value;
      short_length   = window_close[pair_short[p]] - window_open[pair_short[p]];
      long_length    = window_close[pair_long[p]] - window_open[pair_long[p]];
      pair_cycles[p] = long_length - short_length;
      $display("%s: %s, windows of %0d and %0d cycles", test_name, pair_figure[p], short_length, long_length);
      if (pair_cycles[p] <= 0) begin
        fail($sformatf("%s: window %0d is no longer than window %0d", pair_figure[p], pair_long[p],
                       pair_short[p]));
        continue;
      end
      if (pair_kind[p] == PAIR_RATE) begin
        value = real'(pair_amount[p]) / real'(pair_cycles[p]);
        $display("FIGURE %s %.3f", pair_figure[p], value);
        if (milli(value) < pair_target[p])
          miss($sformatf("%s is %.3f candidates a cycle, below the target of %.3f", pair_figure[p], value,
                         real'(pair_target[p]) / 1000.0));
      end else begin
        value = real'(pair_cycles[p]) / real'(pair_amount[p]);
        $display("FIGURE %s %.2f", pair_figure[p], value);
      end
    end

    for (int p = 0; p < pair_count; p++)
      if (pair_kind[p] == PAIR_SKIP && pair_cycles[p] >= pair_cycles[pair_target[p]])
        miss($sformatf("%s: %0d skippable blocks took %0d cycles, not fewer than the %0d of walking them",
                       pair_figure[p], pair_amount[p], pair_cycles[p], pair_cycles[pair_target[p]]));
  endfunction

  // END OF RUN
  logic complete = 1'b0;
  logic finished = 1'b0;
  int   result_index = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d of %0d input beats, %0d of %0d result beats, %0d reads, %0d cycles", test_name,
             source_index, beat_count, result_index, expected_count, reads_issued, cycle);
    if (complete)
      judge_pairs();
    if (fail_count == 0 && miss_count == 0 && complete)
      $display("BENCH PASS");
    else if (fail_count == 0 && miss_count == 0)
      $display("BENCH FAIL run ended before every expected beat arrived");
    else
      $display("BENCH FAIL %0d failures, %0d figures off target", fail_count, miss_count);
    $finish;
  endtask

  // SETUP AND CLOCK
  initial begin
    int period_ps;
    int high_ps;
    int resume_leads [$];

    foreach (block_size[i])
      block_size[i] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, the clock runs at %.3f ns", period_ns);
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");

    case (test_name)
      "rate":   build_rate("walker_rate", 20, 8, 20, 0);
      "resume": resume_leads = '{0};
      "phases": resume_leads = '{1, 2, 3};
      "skip":   build_skip(60, 100);
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    // Resumed walks behind each number of leading losers
    foreach (resume_leads[i])
      build_rate(resume_leads[i] == 0 ? "walker_resumed_rate" : $sformatf("walker_phase%0d_rate", resume_leads[i]),
                 110, 60, 110, resume_leads[i]);

    if (fail_count != 0)
      finish_run();
    $display("%s: %0d input beats, %0d result beats, %0d windows", test_name, beat_count, expected_count,
             window_count);

    // Fixed read latency, so that two walks differ only where their lists differ
    u_memory.configure(32'd1, 1'b1, 1'b0, 1'b0, 1'b0);

    // The two half periods are whole picoseconds that add up to the period.
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // PAUSES AND WINDOW TIMES
  int pause_next = 0;

  assign source_limit = pause_next < window_count ? 32'(window_pause[pause_next]) : 32'(beat_count);

  always @(posedge clk) begin
    if (pause_next < window_count && rst_n && source_index == 32'(window_pause[pause_next]) &&
        result_index >= window_results[pause_next] && reads_outstanding == 0 && memory_pending == 0)
      pause_next <= pause_next + 1;

    if (rst_n && s_axis_tvalid && s_axis_tready)
      for (int w = 0; w < window_count; w++) begin
        if (source_index == 32'(window_start[w]))
          window_open[w] <= cycle;
        if (source_index == 32'(window_stop[w])) begin
          window_close[w] <= cycle;
          window_done[w]  <= 1'b1;
        end
      end
  end

  // READ MASTER
  logic [31:0] reads_outstanding = '0;
  logic [2:0]  read_beats [32];
  longint      reads_issued = 0;

  initial
    foreach (read_beats[i])
      read_beats[i] = '0;

  always @(posedge clk) begin
    logic [31:0] outstanding;
    outstanding = reads_outstanding;
    if (rst_n) begin
      if (m_axi_rvalid && m_axi_rready) begin
        if (!outstanding[m_axi_rid])
          fail($sformatf("R beat with id %0d and no read outstanding", m_axi_rid));
        if (m_axi_rresp != 2'd0)
          fail($sformatf("R beat with id %0d has response %0d", m_axi_rid, m_axi_rresp));
        if (read_beats[m_axi_rid] == 3'd7)
          outstanding[m_axi_rid] = 1'b0;
        read_beats[m_axi_rid] <= read_beats[m_axi_rid] + 3'd1;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        if (outstanding[m_axi_arid])
          fail($sformatf("arid %0d reused while its read is outstanding", m_axi_arid));
        if (m_axi_arlen != 8'd7 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_araddr[7:0] != 8'd0)
          fail($sformatf("read at %08h with arlen %0d, arsize %0d, arburst %0d", m_axi_araddr, m_axi_arlen,
                         m_axi_arsize, m_axi_arburst));
        outstanding[m_axi_arid] = 1'b1;
        reads_issued <= reads_issued + 1;
      end
    end
    reads_outstanding <= outstanding;
  end

  // RESULT CHECK
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (result_index >= expected_count)
        fail($sformatf("extra result beat %016h", m_axis_tdata));
      else if (m_axis_tdata != expected_beats[result_index][63:0] || m_axis_tlast != expected_beats[result_index][64])
        fail($sformatf("result beat %0d is %016h tlast %0d, expected %016h tlast %0d", result_index, m_axis_tdata,
                       m_axis_tlast, expected_beats[result_index][63:0], expected_beats[result_index][64]));
      result_index <= result_index + 1;
    end
  end

  // WATCHDOG AND DRAIN
  int idle_cycles = 0;
  int drain_quiet = 0;

  always @(posedge clk) begin
    logic transfer;
    transfer = (s_axis_tvalid && s_axis_tready) || (m_axi_arvalid && m_axi_arready) ||
               (m_axi_rvalid && m_axi_rready) || (m_axis_tvalid && m_axis_tready);
    cycle       <= cycle + 1;
    idle_cycles <= transfer ? 0 : idle_cycles + 1;

    if (!finished) begin
      if (idle_cycles >= WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles, at input beat %0d of %0d, result beat %0d of %0d",
                       WATCHDOG_CYCLES, source_index, beat_count, result_index, expected_count));
        finish_run();
      end
      if (cycle >= RUN_CYCLES) begin
        fail($sformatf("watchdog: run passed %0d cycles", RUN_CYCLES));
        finish_run();
      end
      if (fail_count > 0 && cycle >= first_fail + longint'(FAIL_TAIL))
        finish_run();

      if (rst_n && source_index == 32'(beat_count) && result_index >= expected_count) begin
        if (m_axis_tvalid || m_axi_arvalid || m_axi_rvalid || reads_outstanding != 0)
          drain_quiet <= 0;
        else
          drain_quiet <= drain_quiet + 1;
        if (drain_quiet + 1 >= DRAIN_CYCLES) begin
          complete = 1'b1;
          for (int w = 0; w < window_count; w++)
            if (!window_done[w])
              fail($sformatf("window %0d never closed", w));
          finish_run();
        end
      end
    end
  end

endmodule
