// -----------------------------------------------------------------------------
// capricorn_fbc_tb.sv : self-checking testbench of the block
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module capricorn_fbc_tb;

  import fbc_tb_pkg::*;

  localparam int ENGINES = fbc_pkg::ENGINE_COUNT;

  // Inputs change 100 ps after their clock's rising edge, because a bench
  // write on the edge itself races the design's flops. Outputs are sampled
  // on the edge.
  localparam real DRIVE_SKEW = 0.1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic fm_clk;
  logic px_clk;
  logic apb_clk;
  logic scan_clk;
  real  core_period;
  bit   px_running;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    #0.1;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fm_clk = 1'b0;
    #0.23;
    forever begin
      #0.5;
      fm_clk = ~fm_clk;
    end
  end

  // px_clk, stoppable low
  initial begin
    px_clk     = 1'b0;
    px_running = 1'b1;
    #0.37;
    forever begin
      if (!px_running) begin
        wait (px_running);
      end
      px_clk = 1'b1;
      #1.666;
      px_clk = 1'b0;
      #1.667;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #0.61;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // scan_clk, one tester cycle every 10 ns from 7.9 ns. A cycle carries a
  // pulse unless the tester asks for an idle cycle before it starts.
  event tester_cycle;
  bit   scan_pulse_next;

  initial begin
    scan_clk        = 1'b0;
    scan_pulse_next = 1'b1;
    #7.9;
    forever begin
      bit pulse;
      pulse = scan_pulse_next;
      -> tester_cycle;
      if (pulse) begin
        scan_clk = 1'b1;
      end
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         px_valid;
  logic [119:0] px_data;
  logic         px_sof;
  logic         px_eol;
  logic         px_ready;

  logic         fm_valid;
  logic [23:0]  fm_addr;
  logic [63:0]  fm_data;
  logic         fm_grant;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic         test_mode;
  logic         scan_en;
  logic         occ_two_pulses;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         px_rst_n;
  logic         core_rst_n;
  logic         fm_rst_n;
  logic         apb_rst_n;

  capricorn_fbc dut (.*);

  // Clocks at the px and apb flops, as the clock muxes select them
  logic px_bus_clk;
  logic apb_bus_clk;

  assign px_bus_clk  = test_mode ? scan_clk : px_clk;
  assign apb_bus_clk = test_mode ? scan_clk : apb_clk;

  // Resets fall 10 ps after time 0, so that asynchronous clears see an edge
  initial begin
    px_rst_n       = 1'b1;
    core_rst_n     = 1'b1;
    fm_rst_n       = 1'b1;
    apb_rst_n      = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    occ_two_pulses = 1'b0;
    test_grant     = 1'b0;
    scan_in        = '0;
    px_valid       = 1'b0;
    px_data        = '0;
    px_sof         = 1'b0;
    px_eol         = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    #0.01;
    px_rst_n       = 1'b0;
    core_rst_n     = 1'b0;
    fm_rst_n       = 1'b0;
    apb_rst_n      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Frame store and port checks
  // ---------------------------------------------------------------------------

  int   grant_pattern;
  bit   armed;
  int   port_errors;
  logic store_grant;
  logic test_grant;
  bit   test_session;
  bit   chain_state;
  bit   grant_hold;

  // The tester grants frame-memory writes from test entry until the
  // functional reset that follows the exit. The store can also hold back
  // its grants for a while, which keeps at most one grant in four cycles.
  assign fm_grant = test_session ? test_grant : store_grant & !grant_hold;

  initial begin
    grant_pattern = GRANT_FULL;
    armed         = 1'b0;
    test_session  = 1'b0;
    chain_state   = 1'b0;
    grant_hold    = 1'b0;
    #1.0;
    armed         = 1'b1;
  end

  // Any clock edge with scan_en high shifts the chains of a netlist, after
  // which the flops hold chain data until the next functional reset, and no
  // port is checked. The test-mode run also sets chain_state where PLL or
  // port clock edges meet scan_en high.
  always @(posedge scan_clk) begin
    if (scan_en === 1'b1) begin
      chain_state = 1'b1;
    end
  end

  fbc_tb_grant u_grant (
    .fm_clk   (fm_clk),
    .pattern  (grant_pattern),
    .fm_grant (store_grant)
  );

  fbc_tb_port_checker u_checker (
    .armed       (armed && !chain_state),
    .test_session(test_session),
    .px_clk      (px_bus_clk),
    .px_valid    (px_valid),
    .px_ready    (px_ready),
    .fm_clk      (fm_clk),
    .fm_valid    (fm_valid),
    .fm_addr     (fm_addr),
    .fm_data     (fm_data),
    .fm_grant    (fm_grant),
    .apb_clk     (apb_bus_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .px_rst_n    (px_rst_n),
    .core_rst_n  (core_rst_n),
    .fm_rst_n    (fm_rst_n),
    .apb_rst_n   (apb_rst_n),
    .errors      (port_errors)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int    errors;
  string test_name;

  initial errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + port_errors;
    $display("RUN %s ended at %0.1f ns: %0d beats with %0d px_clk cycles waiting for px_ready, %0d writes checked",
             test_name, $realtime, beats_accepted, ready_waits, writes_seen);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    end
    $finish;
  endtask

  // Early end after 20 errors
  always @(errors or port_errors) begin
    if (errors + port_errors >= 20) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [127:0] beat_file     [MAX_BEATS];
  logic [383:0] settings_file [MAX_FRAMES];
  logic [31:0]  frame_file    [MAX_FRAMES];
  logic [87:0]  write_file    [MAX_ENGINES * MAX_WRITES];
  logic [31:0]  meta_file     [16];

  string case_name;
  int    case_frames;
  int    case_beats;
  int    case_writes       [MAX_ENGINES];
  int    frame_write_first [MAX_FRAMES][MAX_ENGINES];
  int    frame_write_count [MAX_FRAMES][MAX_ENGINES];

  function automatic int frame_width(input logic [383:0] line);
    return int'(set_word(line, REG_FRAME_SIZE) & 32'hFFF);
  endfunction

  function automatic int frame_height(input logic [383:0] line);
    return int'((set_word(line, REG_FRAME_SIZE) >> 16) & 32'h7FF);
  endfunction

  // Slice-line and frame words
  function automatic int slice_words(input logic [383:0] line);
    return (frame_width(line) + 8 * ENGINES - 1) / (8 * ENGINES);
  endfunction

  function automatic int frame_words(input logic [383:0] line);
    return set_word(line, REG_CTRL) & 32'h1 ? frame_height(line) * slice_words(line) : 0;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    running [MAX_ENGINES];

    case_name = name;
    folder    = {"tests/cases/", name};

    foreach (meta_file[i]) meta_file[i] = '1;
    if (!file_exists({folder, "/meta.hex"})) begin
      fail({"case file missing: ", folder, "/meta.hex"});
      finish_run();
    end
    $readmemh({folder, "/meta.hex"}, meta_file);

    if (meta_file[0] != ENGINES) begin
      fail($sformatf("case %s was made for %0d engines, the design has %0d", name, meta_file[0], ENGINES));
      finish_run();
    end
    case_frames = int'(meta_file[1]);
    case_beats  = int'(meta_file[2]);
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_beats < 1 || case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: %0d frames and %0d beats do not fit the bench", name, case_frames, case_beats));
      finish_run();
    end

    foreach (running[e]) running[e] = 0;
    for (int e = 0; e < ENGINES; e++) begin
      case_writes[e] = int'(meta_file[3 + e]);
      if (case_writes[e] > MAX_WRITES) begin
        fail($sformatf("case %s: %0d writes of engine %0d do not fit the bench", name, case_writes[e], e));
        finish_run();
      end
    end

    foreach (frame_file[i]) frame_file[i] = '1;
    foreach (settings_file[i]) settings_file[i] = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!file_exists($sformatf("%s/writes_%0d.hex", folder, e))) begin
        fail($sformatf("case file missing: %s/writes_%0d.hex", folder, e));
        finish_run();
      end
    end
    if (!file_exists({folder, "/beats.hex"}) || !file_exists({folder, "/settings.hex"})
        || !file_exists({folder, "/frames.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "/beats.hex"}, beat_file);
    $readmemh({folder, "/settings.hex"}, settings_file);
    $readmemh({folder, "/frames.hex"}, frame_file);
    for (int e = 0; e < ENGINES; e++) begin
      if (case_writes[e] > 0) begin
        $readmemh($sformatf("%s/writes_%0d.hex", folder, e), write_file, e * MAX_WRITES);
      end
    end

    // Each frame's share of the writes
    for (int f = 0; f < case_frames; f++) begin
      if (frame_file[f] >= case_beats || (f > 0 && frame_file[f] <= frame_file[f - 1])) begin
        fail($sformatf("case %s: frame %0d starts at beat %0d", name, f, frame_file[f]));
        finish_run();
      end
      if (beat_file[frame_file[f]][120] !== 1'b1) begin
        fail($sformatf("case %s: frame %0d does not start with px_sof", name, f));
        finish_run();
      end
      for (int e = 0; e < ENGINES; e++) begin
        frame_write_first[f][e] = running[e];
        frame_write_count[f][e] = frame_words(settings_file[f]);
        running[e] += frame_write_count[f][e];
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (running[e] != case_writes[e]) begin
        fail($sformatf("case %s: settings give %0d writes for engine %0d, meta.hex %0d",
                       name, running[e], e, case_writes[e]));
        finish_run();
      end
    end

    $display("CASE %s: %0d frames, %0d beats, %0d writes per engine", name, case_frames, case_beats, case_writes[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Expected writes, one queue per engine
  // ---------------------------------------------------------------------------

  logic [87:0] queue_word  [MAX_ENGINES][QUEUE_DEPTH];
  bit          queue_check [MAX_ENGINES][QUEUE_DEPTH];
  int          queue_entry [MAX_ENGINES][QUEUE_DEPTH];
  int          queue_head  [MAX_ENGINES];
  int          queue_tail  [MAX_ENGINES];
  int          writes_seen;

  // Write times, by frame entry and engine
  real         last_write_ns;
  real         entry_first_ns[MAX_ENTRIES];
  real         entry_last_ns [MAX_ENTRIES][MAX_ENGINES];

  initial begin
    foreach (queue_head[e]) queue_head[e] = 0;
    foreach (queue_tail[e]) queue_tail[e] = 0;
    writes_seen   = 0;
    last_write_ns = -1.0;
    foreach (entry_first_ns[k]) entry_first_ns[k] = -1.0;
  end

  function automatic bit queues_empty();
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] != queue_tail[e]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void clear_queues();
    for (int e = 0; e < ENGINES; e++) begin
      queue_head[e] = queue_tail[e];
    end
  endfunction

  // Address-only checking of what is queued
  function automatic void forget_queued_data();
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = queue_head[e]; i < queue_tail[e]; i++) begin
        queue_check[e][i % QUEUE_DEPTH] = 1'b0;
      end
    end
  endfunction

  // Scoreboard
  function automatic void check_write(input logic [23:0] addr, input logic [63:0] data);
    int          chosen;
    int          candidates;
    int          entry;
    logic [87:0] word;
    chosen     = -1;
    candidates = 0;

    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] != queue_tail[e]) begin
        word = queue_word[e][queue_head[e] % QUEUE_DEPTH];
        if (word[87:64] === addr) begin
          candidates++;
          if (chosen < 0 || (!queue_check[e][queue_head[e] % QUEUE_DEPTH] || word[63:0] === data)) begin
            chosen = e;
          end
        end
      end
    end

    writes_seen++;
    if (chosen < 0) begin
      chosen = resolve_alternative(addr);
    end
    if (chosen < 0) begin
      fail($sformatf("write %06h %016h is not the next word of any engine (next: %s)", addr, data, queue_heads()));
      return;
    end
    if (candidates > 1) begin
      $display("NOTE at %0.3f ns: write %06h is the next word of %0d engines", $realtime, addr, candidates);
    end
    word = queue_word[chosen][queue_head[chosen] % QUEUE_DEPTH];
    if (queue_check[chosen][queue_head[chosen] % QUEUE_DEPTH] && word[63:0] !== data) begin
      fail($sformatf("write %06h of engine %0d: data %016h, expected %016h", addr, chosen, data, word[63:0]));
    end

    // Frame order across streams
    entry = queue_entry[chosen][queue_head[chosen] % QUEUE_DEPTH];
    entry_resolved[entry] = 1'b1;
    if (entry > 0 && entry_pushed[entry - 1] && !entry_done(entry - 1)) begin
      fail($sformatf("write %06h of engine %0d starts frame entry %0d before entry %0d is done (next:%s)",
                     addr, chosen, entry, entry - 1, queue_heads()));
    end
    queue_head[chosen]++;

    // Store of overlapping slices
    if (entry_store[entry]) begin
      store_write(entry, addr, data);
      if (entry_done(entry)) begin
        check_store(entry);
      end
    end

    // Write times
    last_write_ns = $realtime;
    if (entry_first_ns[entry] < 0.0) begin
      entry_first_ns[entry] = $realtime;
    end
    entry_last_ns[entry][chosen] = $realtime;
  endfunction

  function automatic string queue_heads();
    string text;
    logic [87:0] word;
    text = "";
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] == queue_tail[e]) begin
        text = {text, $sformatf(" e%0d none", e)};
      end
      else begin
        word = queue_word[e][queue_head[e] % QUEUE_DEPTH];
        text = {text, $sformatf(" e%0d %06h", e, word[87:64])};
      end
    end
    return text;
  endfunction

  always @(posedge fm_clk) begin
    if (armed && !test_session && fm_valid === 1'b1 && fm_grant === 1'b1) begin
      check_write(fm_addr, fm_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame entries: the frames that a run sends, in order
  // ---------------------------------------------------------------------------

  int           entry_count;
  int           entry_frame      [MAX_ENTRIES];
  logic [383:0] entry_settings   [MAX_ENTRIES];
  int           entry_beat_first [MAX_ENTRIES];
  int           entry_beat_end   [MAX_ENTRIES];
  bit           entry_ready      [MAX_ENTRIES];
  bit           entry_stop_px    [MAX_ENTRIES];
  bit           entry_pushed     [MAX_ENTRIES];
  int           entry_queue_first[MAX_ENTRIES][MAX_ENGINES];
  int           entry_queue_end  [MAX_ENTRIES][MAX_ENGINES];
  int           entry_alternative[MAX_ENTRIES];
  bit           entry_resolved   [MAX_ENTRIES];
  bit           entry_waited     [MAX_ENTRIES];
  logic [23:0]  entry_shift      [MAX_ENTRIES];

  initial begin
    entry_count = 0;
    foreach (entry_shift[k]) entry_shift[k] = '0;
    foreach (entry_ready[k]) entry_ready[k] = 1'b0;
    foreach (entry_stop_px[k]) entry_stop_px[k] = 1'b0;
    foreach (entry_pushed[k]) entry_pushed[k] = 1'b0;
    foreach (entry_alternative[k]) entry_alternative[k] = -1;
    foreach (entry_resolved[k]) entry_resolved[k] = 1'b0;
    foreach (entry_waited[k]) entry_waited[k] = 1'b0;
  end

  // All frames of the case, stray beats included
  task automatic add_case_entries();
    for (int f = 0; f < case_frames; f++) begin
      entry_frame[f]      = f;
      entry_settings[f]   = settings_file[f];
      entry_beat_first[f] = f == 0 ? 0 : int'(frame_file[f]);
      entry_beat_end[f]   = f == case_frames - 1 ? case_beats : int'(frame_file[f + 1]);
    end
    entry_count = case_frames;
  endtask

  // One frame in a chosen buffer. The other base gets bit 23 inverted, so a
  // frame in the wrong buffer misses every expected address.
  function automatic int add_entry(input int frame, input int parity);
    int          k;
    logic [31:0] base;
    k = entry_count;
    entry_count++;
    entry_frame[k]      = frame;
    entry_beat_first[k] = int'(frame_file[frame]);
    entry_beat_end[k]   = int'(frame_file[frame]) + frame_width(settings_file[frame]) * frame_height(settings_file[frame]) / 4;
    base                = set_word(settings_file[frame], parity == 0 ? REG_BASE0 : REG_BASE1);
    entry_settings[k]   = set_with(settings_file[frame], parity == 0 ? REG_BASE1 : REG_BASE0, base ^ 32'h0080_0000);
    return k;
  endfunction

  // Addresses move by the entry's shift, which is 0 unless the entry was
  // placed in a buffer of its own
  function automatic void push_expected(input int k);
    int          f;
    logic [87:0] word;
    f = entry_frame[k];
    for (int e = 0; e < ENGINES; e++) begin
      entry_queue_first[k][e] = queue_tail[e];
      for (int i = 0; i < frame_write_count[f][e]; i++) begin
        word        = write_file[e * MAX_WRITES + frame_write_first[f][e] + i];
        word[87:64] = word[87:64] + entry_shift[k];
        queue_word[e][queue_tail[e] % QUEUE_DEPTH]  = word;
        queue_check[e][queue_tail[e] % QUEUE_DEPTH] = 1'b1;
        queue_entry[e][queue_tail[e] % QUEUE_DEPTH] = k;
        queue_tail[e]++;
      end
      entry_queue_end[k][e] = queue_tail[e];
    end
    entry_pushed[k] = 1'b1;
  endfunction

  // Frame in the case with the settings of its own line
  function automatic int add_plain_entry(input int frame);
    int k;
    k = entry_count;
    entry_count++;
    entry_frame[k]      = frame;
    entry_beat_first[k] = int'(frame_file[frame]);
    entry_beat_end[k]   = int'(frame_file[frame]) + frame_width(settings_file[frame]) * frame_height(settings_file[frame]) / 4;
    entry_settings[k]   = settings_file[frame];
    return k;
  endfunction

  // An entry that may take either of two sets of the same geometry is
  // queued with the first and switched to its alternative when its first
  // write is the alternative's.
  function automatic int resolve_alternative(input logic [23:0] addr);
    int          k;
    int          f;
    int          index;
    logic [87:0] word;
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] != queue_tail[e]) begin
        k = queue_entry[e][queue_head[e] % QUEUE_DEPTH];
        f = entry_alternative[k];
        if (f >= 0 && !entry_resolved[k]) begin
          index = queue_head[e] - entry_queue_first[k][e];
          word  = write_file[e * MAX_WRITES + frame_write_first[f][e] + index];
          if (word[87:64] === addr) begin
            for (int other = 0; other < ENGINES; other++) begin
              for (int i = entry_queue_first[k][other]; i < entry_queue_end[k][other]; i++) begin
                queue_word[other][i % QUEUE_DEPTH] =
                  write_file[other * MAX_WRITES + frame_write_first[f][other] + i - entry_queue_first[k][other]];
              end
            end
            entry_frame[k]    = f;
            entry_resolved[k] = 1'b1;
            return e;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic bit entry_done(input int k);
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] < entry_queue_end[k][e]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Words of an entry still to be written on the engine furthest behind
  function automatic int entry_words_left(input int k);
    int most;
    int left;
    most = 0;
    for (int e = 0; e < ENGINES; e++) begin
      left = entry_queue_end[k][e] - (queue_head[e] > entry_queue_first[k][e] ? queue_head[e] : entry_queue_first[k][e]);
      most = left > most ? left : most;
    end
    return most;
  endfunction

  // Time at which the last engine wrote its last word of an entry
  function automatic real entry_done_ns(input int k);
    real latest;
    latest = 0.0;
    for (int e = 0; e < ENGINES; e++) begin
      latest = entry_last_ns[k][e] > latest ? entry_last_ns[k][e] : latest;
    end
    return latest;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame store of overlapping slices
  // ---------------------------------------------------------------------------

  // Where LINE_PITCH is less than E x L, each address of a frame must end
  // with a word that one of the slices addressing it may leave there, and
  // each word written must be one of theirs. store.hex lists those words,
  // grouped by frame and address.
  logic [99:0] store_file  [MAX_STORE];
  int          store_lines;
  int          store_first [int];
  int          store_count [int];
  bit          store_frame [MAX_FRAMES];
  bit          entry_store [MAX_ENTRIES];
  logic [63:0] store_word  [int];
  int          store_writes[int];

  initial begin
    store_lines = 0;
    foreach (store_frame[f]) store_frame[f] = 1'b0;
    foreach (entry_store[k]) entry_store[k] = 1'b0;
  end

  function automatic int store_key(input int frame, input logic [23:0] addr);
    return (frame << 24) | int'(addr);
  endfunction

  function automatic bit slices_overlap(input logic [383:0] line);
    return (set_word(line, REG_CTRL) & 32'h1) != 0
           && int'(set_word(line, REG_LINE_PITCH)) < ENGINES * slice_words(line);
  endfunction

  task automatic load_store();
    string       path;
    int          frame;
    int          key;
    logic [99:0] line;

    path = {"tests/cases/", case_name, "/store.hex"};
    if (!file_exists(path)) begin
      fail({"case file missing: ", path});
      finish_run();
      return;
    end
    foreach (store_file[i]) store_file[i] = '1;
    $readmemh(path, store_file);
    store_first.delete();
    store_count.delete();
    foreach (store_frame[f]) store_frame[f] = 1'b0;

    store_lines = 0;
    while (store_lines < MAX_STORE && store_file[store_lines] !== '1) begin
      line  = store_file[store_lines];
      frame = int'(line[99:92]);
      key   = store_key(frame, line[87:64]);
      if ($isunknown(line) || frame >= case_frames || line[91:88] > 4'd1) begin
        fail($sformatf("%s entry %0d is not a frame, a flag and a write", path, store_lines + 1));
        finish_run();
        return;
      end
      if (!store_first.exists(key)) begin
        store_first[key] = store_lines;
        store_count[key] = 0;
      end
      else if (store_first[key] + store_count[key] != store_lines) begin
        fail($sformatf("%s entry %0d: address %06h of frame %0d is listed in two places",
                       path, store_lines + 1, line[87:64], frame));
        finish_run();
        return;
      end
      store_count[key]++;
      store_frame[frame] = 1'b1;
      store_lines++;
    end

    if (store_lines == 0) begin
      fail({path, " lists no word"});
      finish_run();
      return;
    end

    // Listed frames are exactly those whose slices overlap
    for (int f = 0; f < case_frames; f++) begin
      if (store_frame[f] && !slices_overlap(settings_file[f])) begin
        fail($sformatf("case %s: store.hex lists frame %0d, whose slices do not overlap", case_name, f));
        finish_run();
        return;
      end
      if (!store_frame[f] && slices_overlap(settings_file[f])) begin
        fail($sformatf("case %s: store.hex leaves out frame %0d, whose slices overlap", case_name, f));
        finish_run();
        return;
      end
    end
    $display("STORE %s: %0d words of %0d frame-store addresses", case_name, store_lines, store_first.num());
  endtask

  function automatic void store_write(input int k, input logic [23:0] addr, input logic [63:0] data);
    int key;
    bit allowed;
    key = store_key(entry_frame[k], addr);
    if (!store_first.exists(key)) begin
      fail($sformatf("write %06h of frame entry %0d: no slice of the frame addresses it", addr, k));
      return;
    end
    allowed = 1'b0;
    for (int i = store_first[key]; i < store_first[key] + store_count[key]; i++) begin
      allowed |= store_file[i][63:0] === data;
    end
    if (!allowed) begin
      fail($sformatf("write %06h %016h of frame entry %0d is none of the %0d words that its slices write there",
                     addr, data, k, store_count[key]));
    end
    store_word[int'(addr)]   = data;
    store_writes[int'(addr)] = store_writes.exists(int'(addr)) ? store_writes[int'(addr)] + 1 : 1;
  endfunction

  // Store once the entry is done on every engine
  function automatic void check_store(input int k);
    int          frame;
    int          key;
    int          count;
    int          exact;
    int          overlapped;
    int          contested;
    int          earlier;
    bit          kept;
    bit          differ;
    logic [23:0] addr;
    logic [63:0] word;

    frame      = entry_frame[k];
    exact      = 0;
    overlapped = 0;
    contested  = 0;
    earlier    = 0;
    for (int i = 0; i < store_lines; i += count) begin
      addr  = store_file[i][87:64];
      key   = store_key(int'(store_file[i][99:92]), addr);
      count = store_count[key];
      if (int'(store_file[i][99:92]) == frame) begin
        if (!store_word.exists(int'(addr))) begin
          fail($sformatf("frame entry %0d: address %06h was never written", k, addr));
          continue;
        end
        word   = store_word[int'(addr)];
        kept   = 1'b0;
        differ = 1'b0;
        for (int j = i; j < i + count; j++) begin
          kept   |= store_file[j][88] && store_file[j][63:0] === word;
          differ |= store_file[j][63:0] !== store_file[i][63:0];
        end
        if (!kept) begin
          fail($sformatf("frame entry %0d: address %06h holds %016h, %s", k, addr, word,
                         count == 1 ? $sformatf("expected %016h", store_file[i][63:0])
                                    : "which no slice addressing it may leave there"));
        end
        if (store_writes[int'(addr)] != count) begin
          fail($sformatf("frame entry %0d: address %06h written %0d times, its slices address it %0d times",
                         k, addr, store_writes[int'(addr)], count));
        end
        if (count == 1) begin
          exact++;
        end
        else begin
          overlapped++;
          contested += differ;
          earlier   += word !== store_file[i + count - 1][63:0];
        end
      end
    end
    $display("NOTE frame entry %0d in the store: %0d addresses exact, %0d overlapped, %0d of them with different words, %0d keeping an earlier row's word",
             k, exact, overlapped, contested, earlier);
    if (contested == 0) begin
      fail($sformatf("frame entry %0d: no address was written with two different words, so the overlap went unchecked", k));
    end
    store_word.delete();
    store_writes.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit  apb_busy;
  real apb_last_end;

  initial begin
    apb_busy     = 1'b0;
    apb_last_end = -1.0;
  end

  // Back to back when called right after the last transfer
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waited;
    while (apb_busy) begin
      @(posedge apb_bus_clk);
    end
    apb_busy = 1'b1;
    if ($realtime != apb_last_end) begin
      @(posedge apb_bus_clk);
      #(DRIVE_SKEW);
    end

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_bus_clk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    @(posedge apb_bus_clk);

    waited = 0;
    while (apb_pready !== 1'b1 && waited < 16) begin
      waited++;
      @(posedge apb_bus_clk);
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB transfer at %03h never completed", addr));
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;

    #(DRIVE_SKEW);
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_last_end = $realtime;
    apb_busy     = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        slverr;
    apb_transfer(1'b1, addr, data, unused, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, addr, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    logic slverr;
    apb_transfer(1'b0, addr, 32'h0, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  bit run_abort;
  initial run_abort = 1'b0;

  task automatic check_reset_values(input string what);
    apb_expect(ADDR_ID, ID_VALUE, what);
    for (int i = 0; i < SET_SIZE; i++) begin
      apb_expect(SET_ADDRESS[i], SET_RESET[i], what);
    end
    apb_expect(ADDR_COMMIT, 32'h0, what);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, what);
  endtask

  // Stage a whole set and commit it
  task automatic program_settings(input logic [383:0] line);
    logic [31:0] value;
    for (int i = 0; i < SET_SIZE; i++) begin
      apb_write(SET_ADDRESS[i], set_word(line, i));
    end
    apb_write(ADDR_COMMIT, 32'h1);
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(ADDR_COMMIT, value);
      if (value[0] === 1'b0) begin
        return;
      end
    end
    fail("COMMIT_PENDING never cleared");
  endtask

  task automatic wait_load_count(input int target);
    logic [31:0] status;
    real         started;
    started = $realtime;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (int'(status[15:8]) == (target & 255)) begin
        return;
      end
      if ($realtime - started > 30000.0) begin
        fail($sformatf("LOAD_COUNT stayed at %0d, waiting for %0d", status[15:8], target & 255));
        finish_run();
      end
    end
  endtask

  // FRAME_COUNT poll, then a settled read
  task automatic check_status(input int frames, input int last_buffer, input int loads, input string what);
    logic [31:0] status;
    real         started;
    started = $realtime;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (int'(status[31:16]) == (frames & 16'hFFFF) || $realtime - started > 5000.0) begin
        break;
      end
    end
    #300.0;
    apb_read(ADDR_STATUS, status);
    if (int'(status[31:16]) != (frames & 16'hFFFF)) begin
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, status[31:16], frames));
    end
    if (int'(status[15:8]) != (loads & 255)) begin
      fail($sformatf("%s: LOAD_COUNT %0d, expected %0d", what, status[15:8], loads & 255));
    end
    if (status[1] !== last_buffer[0]) begin
      fail($sformatf("%s: LAST_BUFFER %b, expected %0d", what, status[1], last_buffer));
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: COMMIT_PENDING still set", what));
    end
    if (status[7:2] !== '0) begin
      fail($sformatf("%s: STATUS %08h has unnamed bits set", what, status));
    end
  endtask

  // Interrupts, then a clear
  task automatic check_interrupts(input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(ADDR_IRQ_STATUS, value);
    if (value !== expected) begin
      fail($sformatf("%s: IRQ_STATUS %08h, expected %08h", what, value, expected));
    end
    @(posedge apb_bus_clk);
    if (apb_irq !== (expected != 0)) begin
      fail($sformatf("%s: apb_irq %b with IRQ_STATUS %08h enabled", what, apb_irq, expected));
    end
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", after clearing"});
    repeat (2) @(posedge apb_bus_clk);
    if (apb_irq !== 1'b0) begin
      fail($sformatf("%s: apb_irq still high after IRQ_STATUS was cleared", what));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pixel host
  // ---------------------------------------------------------------------------

  bit  host_abort;
  int  host_entry;
  int  host_entry_beats;
  int  beats_accepted;
  int  ready_waits;
  bit  px_stop_restart;

  // Throughput window
  int  window_first_beat;
  int  window_beats;
  real window_start;
  real window_end;
  bit  window_paused;

  initial begin
    host_abort        = 1'b0;
    host_entry        = -1;
    host_entry_beats  = 0;
    beats_accepted    = 0;
    ready_waits       = 0;
    px_stop_restart   = 1'b0;
    window_first_beat = -1;
    window_beats      = 0;
    window_start      = 0.0;
    window_end        = 0.0;
    window_paused     = 1'b0;
  end

  task automatic wait_entry_done(input int k, input real limit_ns);
    real started;
    started = $realtime;
    while (!entry_done(k) && $realtime - started < limit_ns) begin
      @(posedge fm_clk);
    end
    if (!entry_done(k)) begin
      fail($sformatf("frame entry %0d not written within %0.0f ns (next:%s)", k, limit_ns, queue_heads()));
      finish_run();
    end
  endtask

  // Frames and their beats
  task automatic send_entries(input int first, input int last);
    for (int k = first; k <= last && !host_abort; k++) begin
      entry_waited[k] = !entry_ready[k];
      if (!entry_ready[k]) begin
        px_valid = 1'b0;
        if (window_beats > 0) begin
          window_paused = 1'b1;
        end
        while (!entry_ready[k] && !host_abort) begin
          @(posedge px_bus_clk);
        end
        #(DRIVE_SKEW);
      end
      if (host_abort) begin
        break;
      end

      push_expected(k);
      host_entry       = k;
      host_entry_beats = 0;

      for (int b = entry_beat_first[k]; b < entry_beat_end[k]; b++) begin
        px_valid = 1'b1;
        px_data  = beat_file[b][119:0];
        px_sof   = beat_file[b][120];
        px_eol   = beat_file[b][121];
        @(posedge px_bus_clk);
        while (px_ready !== 1'b1 && !host_abort) begin
          ready_waits++;
          @(posedge px_bus_clk);
        end
        if (host_abort) begin
          break;
        end

        beats_accepted++;
        host_entry_beats++;
        if (b == window_first_beat) begin
          window_start = $realtime;
        end
        if (window_first_beat >= 0 && b >= window_first_beat) begin
          window_beats++;
          window_end = $realtime;
        end
        #(DRIVE_SKEW);
      end

      // Stop px_clk right after the frame's last beat
      if (entry_stop_px[k] && !host_abort) begin
        px_valid   = 1'b0;
        px_running = 1'b0;
        if (px_stop_restart) begin
          wait_entry_done(k, 20000.0);
          #50.0;
          px_running = 1'b1;
        end
      end
    end
    px_valid = 1'b0;
  endtask

  // Settings of each frame, after the load of the frame before
  task automatic send_settings(input int first, input int last, input int loads_before);
    for (int k = first; k <= last && !host_abort; k++) begin
      if (k > first) begin
        wait_load_count(loads_before + k - first);
      end
      if (host_abort) begin
        break;
      end
      program_settings(entry_settings[k]);
      entry_ready[k] = 1'b1;
    end
  endtask

  task automatic run_entries(input int first, input int last, input int loads_before);
    fork
      send_settings(first, last, loads_before);
      send_entries(first, last);
    join
  endtask

  // ---------------------------------------------------------------------------
  // Start of every run
  // ---------------------------------------------------------------------------

  // Reset release and the first transfers
  task automatic first_apb_cycle();
    @(posedge apb_bus_clk);
    #(DRIVE_SKEW);
    apb_last_end = $realtime;
  endtask

  task automatic reset_and_run(input int first, input int last);
    repeat (4) @(posedge apb_bus_clk);
    #1.0;
    apb_rst_n = 1'b1;
    first_apb_cycle();
    check_reset_values("after reset");
    apb_expect(ADDR_STATUS, 32'h2, "after reset");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "after reset");
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    fork
      run_entries(first, last, 0);
      begin
        wait (px_valid === 1'b1);
        repeat (2) @(posedge px_bus_clk);
        #0.7;
        fm_rst_n = 1'b1;
        #3.1;
        core_rst_n = 1'b1;
        #2.3;
        px_rst_n = 1'b1;
      end
    join
  endtask

  // End-of-run checks
  task automatic finish_checks(input int frames, input int last_buffer, input int loads,
                               input logic [31:0] irq, input real drain_ns);
    real started;
    started = $realtime;
    while (!queues_empty() && $realtime - started < drain_ns) begin
      @(posedge fm_clk);
    end
    if (!queues_empty()) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (queue_head[e] != queue_tail[e]) begin
          fail($sformatf("engine %0d: %0d expected writes never came (next:%s)",
                         e, queue_tail[e] - queue_head[e], queue_heads()));
        end
      end
    end
    check_status(frames, last_buffer, loads, "at the end");
    check_interrupts(irq, "at the end");
    #300.0;
  endtask

  // All four resets asserted and the frame entries forgotten, so that a
  // second case can follow in the same run
  task automatic restart_bench();
    @(posedge apb_bus_clk);
    #(DRIVE_SKEW);
    $display("RESTART at %0.3f ns", $realtime);
    px_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    fm_rst_n   = 1'b0;
    apb_rst_n  = 1'b0;
    clear_queues();
    entry_count      = 0;
    host_entry       = -1;
    host_entry_beats = 0;
    apb_last_end     = -1.0;
    foreach (entry_ready[k]) begin
      entry_ready[k]       = 1'b0;
      entry_stop_px[k]     = 1'b0;
      entry_pushed[k]      = 1'b0;
      entry_alternative[k] = -1;
      entry_resolved[k]    = 1'b0;
      entry_waited[k]      = 1'b0;
      entry_store[k]       = 1'b0;
      entry_first_ns[k]    = -1.0;
      entry_shift[k]       = '0;
    end
    store_word.delete();
    store_writes.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Runs on one case
  // ---------------------------------------------------------------------------

  task automatic run_case(input string name, input bit stop_px, input bit figure, input bit store = 1'b0);
    load_case(name);
    add_case_entries();
    if (store) begin
      load_store();
      for (int k = 0; k < entry_count; k++) begin
        entry_store[k] = store_frame[entry_frame[k]];
      end
    end
    if (stop_px) begin
      foreach (entry_stop_px[k]) entry_stop_px[k] = 1'b1;
      px_stop_restart = 1'b1;
    end
    if (figure) begin
      window_first_beat = int'(frame_file[0]) + frame_width(settings_file[0]) / 4;
    end

    reset_and_run(0, entry_count - 1);
    finish_checks(int'(meta_file[3 + ENGINES]), int'(meta_file[4 + ENGINES]), int'(meta_file[6 + ENGINES]),
                  meta_file[5 + ENGINES], 60000.0);

    if (figure) begin
      report_throughput();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full-width frames back to back
  // ---------------------------------------------------------------------------

  localparam int FULL_WIDTH = 2880;

  // Enabled frames among the first n entries, which is FRAME_COUNT once
  // they are written. Frames alternate between the buffers from BASE0.
  function automatic int enabled_entries(input int n);
    int count;
    count = 0;
    for (int k = 0; k < n; k++) begin
      count += set_word(entry_settings[k], REG_CTRL) & 32'h1;
    end
    return count;
  endfunction

  // STATUS and IRQ_STATUS of a case run while entry k is in flight, with
  // the frames before it reported and FRAME_DONE cleared
  function automatic void expect_reported(input int k, input logic [31:0] status, input logic [31:0] irq,
                                          input logic [31:0] done_bit, input string what);
    int frames;
    int buffer;
    frames = enabled_entries(k);
    buffer = frames > 0 ? (frames - 1) % 2 : 1;
    if (int'(status[31:16]) != frames || status[1] !== buffer[0] || (irq & IRQ_FRAME_DONE) !== done_bit) begin
      fail($sformatf("%s: STATUS %08h and IRQ_STATUS %08h, expected FRAME_COUNT %0d, LAST_BUFFER %0d and FRAME_DONE %0d",
                     what, status, irq, frames, buffer, done_bit[0]));
    end
  endfunction

  // Each frame of the section is reported once its last word is written on
  // every engine, and not before. FRAME_DONE is cleared after each report,
  // but not after the last, which the end-of-run checks read.
  task automatic watch_frame_order(input int first, input int last);
    logic [31:0] status;
    logic [31:0] irq;
    bit          done;
    int          reads;

    for (int k = first; k <= last + 1; k++) begin
      wait (host_entry >= k - 1);
      wait_entry_done(k - 1, 60000.0);
      #300.0;
      apb_read(ADDR_IRQ_STATUS, irq);
      apb_read(ADDR_STATUS, status);
      expect_reported(k, status, irq, IRQ_FRAME_DONE, $sformatf("after frame entry %0d", k - 1));
      if (k > last) begin
        break;
      end
      if (entry_done(k)) begin
        fail($sformatf("frame entry %0d was done 300 ns after entry %0d, so its report was not watched", k, k - 1));
      end
      apb_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);

      // Nothing more until entry k is written
      reads = 0;
      do begin
        apb_read(ADDR_IRQ_STATUS, irq);
        apb_read(ADDR_STATUS, status);
        done = entry_done(k);
        if (!done) begin
          expect_reported(k, status, irq, 32'h0, $sformatf("while frame entry %0d is written", k));
          reads++;
        end
      end while (!done);
      $display("NOTE frame entry %0d unreported in %0d reads until its last word at %0.3f ns", k, reads,
               entry_done_ns(k));
    end
  endtask

  // The frames case ends with full-width frames, which the host offers
  // back to back
  task automatic test_frames();
    int first;
    int last;

    load_case("frames");
    add_case_entries();
    last  = entry_count - 1;
    first = last;
    while (first > 0 && frame_width(entry_settings[first - 1]) == FULL_WIDTH) begin
      first--;
    end
    if (frame_width(entry_settings[last]) != FULL_WIDTH || last == first || first == 0) begin
      fail("the frames case does not end with two or more full-width frames after smaller ones");
      finish_run();
    end

    fork
      reset_and_run(0, last);
      watch_frame_order(first, last);
    join

    for (int k = first + 1; k <= last; k++) begin
      if (entry_waited[k]) begin
        fail($sformatf("the host waited for the settings of frame entry %0d, so it did not follow entry %0d directly",
                       k, k - 1));
      end
      $display("NOTE frame entry %0d: first word %0.1f ns after entry %0d was done, whose first engine ended %0.1f ns before its last",
               k, entry_first_ns[k] - entry_done_ns(k - 1), k - 1, entry_done_ns(k - 1) - entry_last_ns[k - 1][0]);
    end
    finish_checks(int'(meta_file[3 + ENGINES]), int'(meta_file[4 + ENGINES]), int'(meta_file[6 + ENGINES]),
                  meta_file[5 + ENGINES], 60000.0);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS read in the cycle of a frame report
  // ---------------------------------------------------------------------------

  localparam int SWEEP_TRIALS = 6;
  localparam int SWEEP_READS  = 64;

  int apb_edges;
  initial apb_edges = 0;
  always @(posedge apb_bus_clk) apb_edges++;

  // Frame of the loaded case in a chosen buffer, at the base that its
  // expected writes use. The other base gets bit 23 inverted.
  function automatic int add_moved_entry(input int frame, input int parity);
    int          k;
    int          used;
    logic [31:0] base;
    used = 0;
    for (int f = 0; f < frame; f++) begin
      used += int'(set_word(settings_file[f], REG_CTRL) & 32'h1);
    end
    base = set_word(settings_file[frame], used % 2 == 0 ? REG_BASE0 : REG_BASE1);
    k    = add_plain_entry(frame);
    entry_settings[k] = set_with(set_with(settings_file[frame], parity == 0 ? REG_BASE0 : REG_BASE1, base),
                                 parity == 0 ? REG_BASE1 : REG_BASE0, base ^ 32'h0080_0000);
    return k;
  endfunction

  // With FRAME_DONE enabled alone, apb_irq rises at the edge at which
  // FRAME_COUNT and LAST_BUFFER change. A read whose data phase starts at
  // that edge returns the old value, and every later read the new value.
  // Reads start 0 to 2 idle cycles after the frame's last word, so the
  // 3-cycle transfers put a data phase on every cycle around the change.
  task automatic status_sweep_trial(input int frame, input int idle, inout int at_change, inout int after_change);
    int          k;
    int          change_edge;
    int          reads;
    int          data_edge [SWEEP_READS];
    logic [31:0] value     [SWEEP_READS];
    logic [31:0] old_status;
    logic [31:0] new_status;
    logic [31:0] expected;
    real         started;
    string       phases;

    k          = add_moved_entry(frame, 1 - expected_last);
    old_status = {16'(expected_frames), 8'(expected_loads + 1), 6'b0, expected_last[0], 1'b0};
    new_status = {16'(expected_frames + 1), 8'(expected_loads + 1), 6'b0, ~expected_last[0], 1'b0};
    apb_write(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high before a STATUS sweep with FRAME_DONE cleared");
    end

    change_edge = -1;
    reads       = 0;
    fork
      run_entries(k, k, expected_loads);
      begin
        started = $realtime;
        while (change_edge < 0 && $realtime - started < 20000.0) begin
          @(posedge apb_bus_clk);
          #1.0;
          if (apb_irq === 1'b1) begin
            change_edge = apb_edges;
          end
        end
      end
      begin
        wait (host_entry == k);
        wait_entry_done(k, 20000.0);
        repeat (idle) @(posedge apb_bus_clk);
        do begin
          apb_read(ADDR_STATUS, value[reads]);
          data_edge[reads] = apb_edges - 1;
          reads++;
        end while ((change_edge < 0 || data_edge[reads - 1] <= change_edge) && reads < SWEEP_READS);
      end
    join

    if (change_edge < 0) begin
      fail($sformatf("STATUS sweep, frame entry %0d: apb_irq never rose for its report", k));
    end
    else begin
      phases = "";
      for (int i = 0; i < reads; i++) begin
        expected = data_edge[i] > change_edge ? new_status : old_status;
        if (value[i] !== expected) begin
          fail($sformatf("STATUS read with its data phase %0d cycles after the first with apb_irq high: %08h, expected %08h",
                         data_edge[i] - change_edge, value[i], expected));
        end
        at_change    += data_edge[i] == change_edge;
        after_change += data_edge[i] == change_edge + 1;
        phases = {phases, $sformatf(" %0d", data_edge[i] - change_edge)};
      end
      if (data_edge[reads - 1] <= change_edge) begin
        fail($sformatf("STATUS sweep, frame entry %0d: no read after its report", k));
      end
      $display("NOTE STATUS sweep, frame entry %0d after %0d idle cycles: data phases at%s", k, idle, phases);
    end
    expected_frames = expected_frames + 1;
    expected_loads  = expected_loads + 1;
    expected_last   = 1 - expected_last;
  endtask

  // Small frames of the loaded case, one a trial, each to the other buffer
  task automatic status_meets_report();
    int at_change;
    int after_change;

    expected_frames = int'(meta_file[3 + ENGINES]);
    expected_last   = int'(meta_file[4 + ENGINES]);
    expected_loads  = int'(meta_file[6 + ENGINES]);
    at_change       = 0;
    after_change    = 0;
    apb_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      if (frame_width(settings_file[trial]) == FULL_WIDTH) begin
        fail($sformatf("STATUS sweep: frame %0d of case %s is not a small frame", trial, case_name));
        finish_run();
      end
      status_sweep_trial(trial, trial % 3, at_change, after_change);
    end
    $display("NOTE STATUS sweep: %0d reads in the first cycle of a report, %0d in the cycle after", at_change,
             after_change);
    if (at_change == 0 || after_change == 0) begin
      fail("STATUS sweep: no read had its data phase in the first cycle of a report, or none in the cycle after");
    end

    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    check_status(expected_frames, expected_last, expected_loads, "after the STATUS sweep");
    check_interrupts(IRQ_FRAME_DONE, "after the STATUS sweep");
  endtask

  // Throughput figure
  task automatic report_throughput();
    real rate;
    if (beats_accepted * 4 != int'(meta_file[7 + ENGINES])) begin
      fail($sformatf("%0d pixels accepted, the case counts %0d", beats_accepted * 4, meta_file[7 + ENGINES]));
    end
    if (window_paused || window_beats < 2 || window_end <= window_start) begin
      fail("the throughput window is not a stretch of px_valid held high");
      return;
    end
    rate = 4.0 * (window_beats - 1) / ((window_end - window_start) / 1000.0);
    $display("WINDOW %0d beats from %0.3f ns to %0.3f ns", window_beats, window_start, window_end);
    $display("FIGURE throughput_mpix_s %0.1f", rate);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", window_end);
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs
  // ---------------------------------------------------------------------------

  // Expected STATUS of a reset run
  int expected_frames;
  int expected_loads;
  int expected_last;

  // Three frames in buffers 0, 1 and 0
  task automatic reset_run_start();
    int k;
    load_case("after_reset");
    if (case_frames < 3) begin
      fail("the after_reset case needs three frames");
      finish_run();
    end
    k = add_entry(0, 0);
    k = add_entry(1, 1);
    k = add_entry(2, 0);
    reset_and_run(0, 2);
    wait_entry_done(2, 20000.0);
    expected_frames = 3;
    expected_loads  = 3;
    expected_last   = 0;
    check_status(expected_frames, expected_last, expected_loads, "before the reset");
  endtask

  task automatic set_reset(input string which, input logic level);
    case (which)
      "px_rst_n":   px_rst_n   = level;
      "core_rst_n": core_rst_n = level;
      "fm_rst_n":   fm_rst_n   = level;
      default:      apb_rst_n  = level;
    endcase
  endtask

  // Datapath reset losing one frame
  task automatic datapath_reset(input string which, input string trigger, input int lost_frame, input int count);
    int          lost;
    int          first;
    int          writes_before;
    logic [31:0] value;

    lost          = add_entry(lost_frame, 1 - expected_last);
    writes_before = writes_seen;
    fork
      run_entries(lost, lost, expected_loads);
      begin
        case (trigger)
          "beats":  wait (host_entry == lost && host_entry_beats >= 24);
          "writes": wait (writes_seen >= writes_before + 3);
          default:  wait (host_entry == lost && host_entry_beats >= 1);
        endcase
        #(trigger == "load" ? 30.4 : 0.4);
        $display("RESET %s asserted at %0.3f ns (%s), %0d beats and %0d writes of the frame done",
                 which, $realtime, trigger, host_entry_beats, writes_seen - writes_before);
        set_reset(which, 1'b0);
        host_abort = 1'b1;
        clear_queues();
      end
    join
    host_abort = 1'b0;

    apb_expect(ADDR_IRQ_STATUS, 32'h0, {"during ", which});
    apb_read(ADDR_STATUS, value);
    if (int'(value[31:16]) != expected_frames || value[1] !== expected_last[0]) begin
      fail($sformatf("during %s: STATUS %08h, expected FRAME_COUNT %0d and LAST_BUFFER %0d",
                     which, value, expected_frames, expected_last));
    end

    // Whether a load that the reset cut short counts is left open, so
    // either count is taken and the run goes on from it.
    if (trigger == "load" && (int'(value[15:8]) == expected_loads || int'(value[15:8]) == ((expected_loads + 1) & 255))) begin
      expected_loads = int'(value[15:8]);
      $display("NOTE LOAD_COUNT %0d after a reset during a load", expected_loads);
    end
    else if (int'(value[15:8]) != ((expected_loads + 1) & 255)) begin
      fail($sformatf("during %s: LOAD_COUNT %0d, expected %0d", which, value[15:8], expected_loads + 1));
    end
    else begin
      expected_loads = expected_loads + 1;
    end

    first = entry_count;
    for (int i = 0; i < count; i++) begin
      void'(add_entry((lost_frame + 1 + i) % 3, (1 - expected_last + i) % 2));
    end
    fork
      run_entries(first, first + count - 1, expected_loads);
      begin
        wait (host_entry == first && px_valid === 1'b1);
        repeat (3) @(posedge px_bus_clk);
        #0.9;
        set_reset(which, 1'b1);
      end
    join
    wait_entry_done(first + count - 1, 20000.0);
    expected_frames = expected_frames + count;
    expected_loads  = expected_loads + count;
    expected_last   = (1 - expected_last + count - 1) % 2;
    check_status(expected_frames, expected_last, expected_loads, {"after ", which});
    check_interrupts(IRQ_FRAME_DONE, {"after ", which});
  endtask

  task automatic test_reset_datapath();
    reset_run_start();
    check_interrupts(IRQ_FRAME_DONE, "before the resets");
    datapath_reset("core_rst_n", "beats", 1, 4);
    datapath_reset("fm_rst_n", "writes", 1, 3);
    datapath_reset("core_rst_n", "load", 2, 2);
    finish_checks(expected_frames, expected_last, expected_loads, 32'h0, 20000.0);
  endtask

  // px_rst_n alone
  task automatic test_reset_px();
    int k;
    int first;

    reset_run_start();

    k = add_entry(1, 1);
    fork
      run_entries(k, k, expected_loads);
      begin
        wait (host_entry == k && host_entry_beats >= 24);
        #0.4;
        $display("RESET px_rst_n asserted at %0.3f ns, host holding its beat", $realtime);
        px_rst_n = 1'b0;
        repeat (3) @(posedge px_bus_clk);
        #0.9;
        px_rst_n = 1'b1;
      end
    join
    wait_entry_done(k, 20000.0);

    k = add_entry(2, 0);
    fork
      run_entries(k, k, expected_loads + 1);
      begin
        wait (host_entry == k && host_entry_beats >= 1);
        #10.4;
        $display("RESET px_rst_n asserted at %0.3f ns, during a settings load", $realtime);
        px_rst_n = 1'b0;
        #20.0;
        px_rst_n = 1'b1;
      end
    join
    wait_entry_done(k, 20000.0);
    expected_frames = expected_frames + 2;
    expected_loads  = expected_loads + 2;
    expected_last   = 0;
    check_status(expected_frames, expected_last, expected_loads, "after px_rst_n");

    k = add_entry(1, 1);
    fork
      run_entries(k, k, expected_loads);
      begin
        wait (host_entry == k && host_entry_beats >= 24);
        #0.4;
        $display("RESET px_rst_n asserted at %0.3f ns, host restarting with px_sof", $realtime);
        px_rst_n   = 1'b0;
        host_abort = 1'b1;
        forget_queued_data();
      end
    join
    host_abort = 1'b0;

    // Cut frame completes, so buffer 0 is next
    first = add_entry(2, 0);
    void'(add_entry(0, 1));
    void'(add_entry(1, 0));
    entry_stop_px[first + 2] = 1'b1;
    fork
      run_entries(first, first + 2, expected_loads + 1);
      begin
        wait (host_entry == first && px_valid === 1'b1);
        repeat (3) @(posedge px_bus_clk);
        #0.9;
        px_rst_n = 1'b1;
      end
    join

    // px_clk stopped right after the last beat
    #2.0;
    $display("RESET px_rst_n pulsed with px_clk stopped at %0.3f ns", $realtime);
    px_rst_n = 1'b0;
    #20.0;
    px_rst_n = 1'b1;
    wait_entry_done(first + 2, 20000.0);
    expected_frames = expected_frames + 4;
    expected_loads  = expected_loads + 4;
    expected_last   = 0;
    check_status(expected_frames, expected_last, expected_loads, "after px_rst_n with px_clk stopped");
    #40.0;
    px_running = 1'b1;

    first = add_entry(0, 1);
    void'(add_entry(2, 0));
    run_entries(first, first + 1, expected_loads);
    wait_entry_done(first + 1, 20000.0);
    expected_frames = expected_frames + 2;
    expected_loads  = expected_loads + 2;
    expected_last   = 0;

    finish_checks(expected_frames, expected_last, expected_loads, IRQ_FRAME_DONE | IRQ_SOF_EARLY, 20000.0);
  endtask

  // Field rules of the register file
  task automatic check_field_rules();
    logic [31:0] width_step;
    width_step = 32'(4 * ENGINES);

    // Refused frame sizes leave the register as it was
    apb_write(ADDR_FRAME_SIZE, 32'h0708_0B40);
    apb_write(ADDR_FRAME_SIZE, (32'd1800 << 16) | (width_step + 32'd4), 1'b1);
    apb_write(ADDR_FRAME_SIZE, (32'd1800 << 16), 1'b1);
    apb_write(ADDR_FRAME_SIZE, (32'd1800 << 16) | (32'd2880 + width_step), 1'b1);
    apb_write(ADDR_FRAME_SIZE, (32'd1 << 16) | width_step, 1'b1);
    apb_write(ADDR_FRAME_SIZE, (32'd1801 << 16) | width_step, 1'b1);
    apb_expect(ADDR_FRAME_SIZE, 32'h0708_0B40, "refused FRAME_SIZE");

    // Smallest frame, and bits that no field names
    apb_write(ADDR_FRAME_SIZE, (32'd2 << 16) | width_step);
    apb_expect(ADDR_FRAME_SIZE, (32'd2 << 16) | width_step, "smallest FRAME_SIZE");
    apb_write(ADDR_FRAME_SIZE, 32'hFF08_FB40);
    apb_expect(ADDR_FRAME_SIZE, 32'h0708_0B40, "FRAME_SIZE with unnamed bits");
    for (int i = 0; i < SET_SIZE; i++) begin
      if (i != REG_FRAME_SIZE) begin
        apb_write(SET_ADDRESS[i], 32'hFFFF_FFFF);
        apb_expect(SET_ADDRESS[i], SET_MASK[i], "all ones");
      end
    end
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, IRQ_ALL, "all ones");

    // Addresses outside the map
    begin
      logic [31:0] value;
      apb_read(12'h01C, value, 1'b1);
      apb_read(12'h038, value, 1'b1);
      apb_read(12'h050, value, 1'b1);
      apb_read(12'hFFC, value, 1'b1);
      apb_write(12'h03C, 32'h1, 1'b1);
      apb_write(12'h800, 32'h1, 1'b1);
    end
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
  endtask

  // Beats of a frame that is given up
  int loose_accepted;
  initial loose_accepted = 0;

  task automatic offer_loose_beats(input int count);
    loose_accepted = 0;
    for (int b = 0; b < count && !host_abort; b++) begin
      px_valid = 1'b1;
      px_data  = beat_file[b][119:0];
      px_sof   = b == 0;
      px_eol   = 1'b0;
      @(posedge px_bus_clk);
      while (px_ready !== 1'b1 && !host_abort) begin
        @(posedge px_bus_clk);
      end
      if (host_abort) begin
        break;
      end
      loose_accepted++;
      #(DRIVE_SKEW);
    end
    px_valid = 1'b0;
  endtask

  // apb_rst_n alone
  task automatic test_reset_apb();
    int  lost;
    int  first;
    int  held;
    bit  flight_done;

    reset_run_start();
    check_field_rules();

    lost = add_entry(1, 1);
    fork
      run_entries(lost, lost, expected_loads);
      begin
        logic [31:0] value;
        wait (host_entry == lost && host_entry_beats >= 24);
        wait (!apb_busy);
        apb_busy = 1'b1;
        @(posedge apb_bus_clk);
        #2.0;
        $display("RESET apb_rst_n asserted at %0.3f ns, %0d beats of the frame done", $realtime, host_entry_beats);
        apb_rst_n = 1'b0;

        // Transfer tried during the reset
        @(posedge apb_bus_clk);
        #(DRIVE_SKEW);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = ADDR_ID;
        @(posedge apb_bus_clk);
        #(DRIVE_SKEW);
        apb_penable = 1'b1;
        repeat (3) @(posedge apb_bus_clk);
        #(DRIVE_SKEW);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        @(posedge apb_bus_clk);
        #1.0;
        apb_rst_n   = 1'b1;
        flight_done = entry_done(lost);
        first_apb_cycle();
        apb_busy    = 1'b0;

        // STATUS first, while the frame is in flight
        apb_expect(ADDR_ID, ID_VALUE, "first transfer after apb_rst_n");
        apb_read(ADDR_STATUS, value);
        if (flight_done) begin
          fail("the frame was written before apb_rst_n ended, so the reset met no frame in flight");
        end
        else if (value !== 32'h2 && !(entry_done(lost) && value === 32'h0001_0002)) begin
          fail($sformatf("STATUS %08h after apb_rst_n, expected its reset value 00000002", value));
        end
        if (apb_irq !== 1'b0) begin
          fail("apb_irq high after apb_rst_n, with IRQ_ENABLE at its reset value");
        end
        check_reset_values("after apb_rst_n");
      end
    join

    // Counts restart at the reset
    expected_frames = 1;
    expected_loads  = 0;
    wait_entry_done(lost, 20000.0);
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    first = add_entry(2, 0);
    void'(add_entry(0, 1));
    run_entries(first, first + 1, expected_loads);
    wait_entry_done(first + 1, 20000.0);
    expected_frames = expected_frames + 2;
    expected_loads  = expected_loads + 2;
    expected_last   = 1;
    check_status(expected_frames, expected_last, expected_loads, "after apb_rst_n");
    check_interrupts(IRQ_FRAME_DONE, "after apb_rst_n");

    // apb_rst_n held across a px_sof. After the release the frame loads the
    // reset set, a full-size frame, so it is given up with core_rst_n.
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge apb_bus_clk);
    #2.0;
    $display("RESET apb_rst_n asserted at %0.3f ns, before a px_sof", $realtime);
    apb_rst_n = 1'b0;
    fork
      offer_loose_beats(80);
      begin
        #500.0;
        held = loose_accepted;
        if (held < 1 || held > 8) begin
          fail($sformatf("%0d beats accepted while a px_sof waited for apb_rst_n, expected 1 to 8", held));
        end
        @(posedge apb_bus_clk);
        #1.0;
        apb_rst_n = 1'b1;
        first_apb_cycle();
        apb_busy = 1'b0;
        #500.0;
        if (loose_accepted <= held) begin
          fail("no beat accepted after apb_rst_n ended");
        end
        #0.4;
        $display("RESET core_rst_n asserted at %0.3f ns, %0d beats of the given-up frame accepted", $realtime, loose_accepted);
        core_rst_n = 1'b0;
        host_abort = 1'b1;
        #30.0;
        core_rst_n = 1'b1;
      end
    join
    host_abort = 1'b0;

    // One load since the reset, no frame, and the next frame in buffer 0
    expected_frames = 0;
    expected_loads  = 1;
    expected_last   = 1;
    check_status(expected_frames, expected_last, expected_loads, "after apb_rst_n across a px_sof");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "after apb_rst_n across a px_sof");
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    first = add_entry(0, 0);
    run_entries(first, first, expected_loads);
    wait_entry_done(first, 20000.0);
    expected_frames = 1;
    expected_loads  = 2;
    expected_last   = 0;
    check_status(expected_frames, expected_last, expected_loads, "before the load cases");
    check_interrupts(IRQ_FRAME_DONE, "before the load cases");

    load_meets_apb_reset();
    commit_during_load();
    commit_meets_load();

    // Frames that end in and after an APB reset, in both buffers
    frame_ends_in_apb_reset(0.3);
    frame_ends_in_apb_reset(0.55);
    frame_ends_after_apb_reset();
    frame_ends_in_apb_reset(0.8);

    finish_checks(expected_frames, expected_last, expected_loads, 32'h0, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Settings loads that meet an APB reset or a COMMIT
  // ---------------------------------------------------------------------------

  // Frames 3 and 4 of the after_reset case hold one image under two whole
  // sets of the same geometry, called the old and the new set below.
  localparam int  OLD_SET_FRAME    = 3;
  localparam int  NEW_SET_FRAME    = 4;
  localparam real SLOW_CORE_PERIOD = 20.0;

  // Staged set without a commit
  task automatic stage_settings(input logic [383:0] line);
    for (int i = 0; i < SET_SIZE; i++) begin
      apb_write(SET_ADDRESS[i], set_word(line, i));
    end
  endtask

  task automatic wait_commit_done(input string what);
    logic [31:0] value;
    real         started;
    started = $realtime;
    forever begin
      apb_read(ADDR_COMMIT, value);
      if (value[0] === 1'b0) begin
        return;
      end
      if ($realtime - started > 5000.0) begin
        fail({what, ": COMMIT_PENDING never cleared"});
        return;
      end
    end
  endtask

  // Beats without px_sof
  task automatic offer_stray_beats(input int count);
    for (int b = 0; b < count; b++) begin
      px_valid = 1'b1;
      px_data  = beat_file[b][119:0];
      px_sof   = 1'b0;
      px_eol   = 1'b0;
      @(posedge px_bus_clk);
      while (px_ready !== 1'b1) begin
        @(posedge px_bus_clk);
      end
      #(DRIVE_SKEW);
    end
    px_valid = 1'b0;
  endtask

  // One frame on the current set, counted
  task automatic send_counted(input int k);
    entry_ready[k] = 1'b1;
    send_entries(k, k);
    wait_entry_done(k, 20000.0);
    expected_frames = expected_frames + 1;
    expected_loads  = expected_loads + 1;
    expected_last   = 1 - expected_last;
  endtask

  // apb_rst_n a chosen time after px_sof is accepted. The frame takes either
  // the old set, and then completes and discards two stray beats
  // (SOF_MISSING), or the reset set, a 2,880 x 1,800 frame in which the
  // image's px_eol flags are misplaced (EOL_ERROR) and which writes nothing
  // before it is given up with core_rst_n. A mix of the two sets fails the
  // scoreboard or shows neither outcome.
  task automatic apb_reset_meets_load(input real offset, inout int old_count, inout int reset_count);
    int          k;
    int          writes_before;
    logic [31:0] irq;
    logic [31:0] status;
    real         started;

    k = add_plain_entry(OLD_SET_FRAME);
    program_settings(entry_settings[k]);
    entry_ready[k] = 1'b1;
    writes_before  = writes_seen;
    fork
      send_entries(k, k);
      begin
        wait (host_entry == k && host_entry_beats >= 1);
        #(offset);
        wait (!apb_busy);
        apb_busy  = 1'b1;
        apb_rst_n = 1'b0;
        repeat (2) @(posedge apb_bus_clk);
        #1.0;
        apb_rst_n = 1'b1;
        first_apb_cycle();
        apb_busy  = 1'b0;
      end
    join

    // Stray beats well after the release, so that their event is kept
    #300.0;
    offer_stray_beats(2);
    started = $realtime;
    irq     = 32'h0;
    while ((irq & (IRQ_SOF_MISSING | IRQ_EOL_ERROR)) == 0 && $realtime - started < 3000.0) begin
      apb_read(ADDR_IRQ_STATUS, irq);
    end

    if (irq[1] === 1'b1 && irq[3] === 1'b0) begin
      old_count++;
      wait_entry_done(k, 5000.0);
      expected_last = 1 - expected_last;
      started       = $realtime;
      do begin
        apb_read(ADDR_STATUS, status);
      end while (status[31:16] != 16'd1 && $realtime - started < 5000.0);
      if (status[31:16] != 16'd1 || status[1] !== expected_last[0] || status[15:8] > 8'd1) begin
        fail($sformatf("old set after apb_rst_n %0.1f ns into a load: STATUS %08h, expected FRAME_COUNT 1, LAST_BUFFER %0d and LOAD_COUNT 0 or 1",
                       offset, status, expected_last));
      end
      expected_frames = 1;
      expected_loads  = int'(status[15:8]);
      apb_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_SOF_MISSING, "old set after apb_rst_n during a load");
    end
    else if (irq[3] === 1'b1 && irq[1] === 1'b0) begin
      reset_count++;
      if (writes_seen != writes_before) begin
        fail($sformatf("reset set after apb_rst_n %0.1f ns into a load, but the frame wrote %0d words",
                       offset, writes_seen - writes_before));
      end
      #0.4;
      core_rst_n = 1'b0;
      clear_queues();
      #30.0;
      core_rst_n = 1'b1;
      expected_frames = 0;
      expected_loads  = 1;
      expected_last   = 1;
      check_status(expected_frames, expected_last, expected_loads, "reset set after apb_rst_n during a load");
      apb_expect(ADDR_IRQ_STATUS, IRQ_EOL_ERROR, "reset set after apb_rst_n during a load");
    end
    else begin
      fail($sformatf("apb_rst_n %0.1f ns after px_sof: IRQ_STATUS %08h shows neither the old set nor the reset set",
                     offset, irq));
    end
    $display("NOTE apb_rst_n %0.1f ns after px_sof: %s", offset,
             irq[1] === 1'b1 ? "old set" : irq[3] === 1'b1 ? "reset set" : "neither");
  endtask

  task automatic load_meets_apb_reset();
    int old_count;
    int reset_count;
    old_count   = 0;
    reset_count = 0;
    for (int step = 0; step < 12; step++) begin
      apb_reset_meets_load(8.3 * step, old_count, reset_count);
    end
    $display("NOTE apb_rst_n during a load: %0d frames took the old set, %0d the reset set", old_count, reset_count);
    if (old_count == 0 || reset_count == 0) begin
      fail("the apb_rst_n steps never met a load in progress");
    end
    apb_write(ADDR_IRQ_STATUS, IRQ_ALL);
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
  endtask

  // COMMIT while a load is in progress. core_clk runs at 20 ns during the
  // load, so that the load outlasts the three transfers that follow the
  // LOAD_COUNT change. The staged KR_LO is wrong when COMMIT is written and
  // is mended while the commit waits, so the new set is whole only if the
  // commit takes the staged set as it stands when it runs.
  task automatic commit_during_load();
    int           k;
    logic [31:0]  value;
    logic [383:0] new_set;
    real          nominal;
    real          started;

    new_set = settings_file[NEW_SET_FRAME];
    k       = add_plain_entry(OLD_SET_FRAME);
    program_settings(entry_settings[k]);
    stage_settings(set_with(new_set, REG_KR_LO, set_word(new_set, REG_KR_LO) ^ 32'h0000_0001));
    entry_ready[k] = 1'b1;
    nominal        = core_period;
    core_period    = SLOW_CORE_PERIOD;
    fork
      send_entries(k, k);
      begin
        started = $realtime;
        do begin
          apb_read(ADDR_STATUS, value);
        end while (int'(value[15:8]) != ((expected_loads + 1) & 255) && $realtime - started < 5000.0);
        apb_write(ADDR_COMMIT, 32'h1);
        apb_read(ADDR_COMMIT, value);
        if (value[0] !== 1'b1) begin
          fail("COMMIT written during a load: COMMIT_PENDING reads 0");
        end
        apb_read(ADDR_STATUS, value);
        if (value[0] !== 1'b1) begin
          fail("COMMIT written during a load: STATUS.COMMIT_PENDING reads 0");
        end
        apb_write(ADDR_KR_LO, set_word(new_set, REG_KR_LO));
        apb_read(ADDR_COMMIT, value);
        if (value[0] !== 1'b1) begin
          fail("the load ended before KR_LO was mended, so the step missed its aim");
        end
        wait_commit_done("COMMIT during a load");
        core_period = nominal;
      end
    join
    wait_entry_done(k, 20000.0);
    expected_frames = expected_frames + 1;
    expected_loads  = expected_loads + 1;
    expected_last   = 1 - expected_last;

    send_counted(add_plain_entry(NEW_SET_FRAME));
    check_status(expected_frames, expected_last, expected_loads, "after a COMMIT during a load");
  endtask

  // COMMIT written a chosen time before or after px_sof is offered, so that
  // one step puts it in the cycle in which the load request arrives. The
  // frame takes one whole set, the old one whenever COMMIT_PENDING read 1
  // after the write, and the next frame takes the new set.
  task automatic commit_meets_request(input real offset, inout int deferred, inout int took_new,
                                      inout int took_old);
    int          k;
    logic [31:0] value;
    bit          pending;

    k = add_plain_entry(OLD_SET_FRAME);
    entry_alternative[k] = NEW_SET_FRAME;
    program_settings(entry_settings[k]);
    stage_settings(settings_file[NEW_SET_FRAME]);
    pending = 1'b0;
    @(posedge px_bus_clk);
    #(DRIVE_SKEW);
    fork
      begin
        if (offset > 0.0) begin
          #(offset);
        end
        entry_ready[k] = 1'b1;
        send_entries(k, k);
      end
      begin
        if (offset < 0.0) begin
          #(-offset);
        end
        apb_write(ADDR_COMMIT, 32'h1);
        apb_read(ADDR_COMMIT, value);
        pending = value[0];
      end
    join
    wait_commit_done("COMMIT near a load request");
    wait_entry_done(k, 20000.0);
    expected_frames = expected_frames + 1;
    expected_loads  = expected_loads + 1;
    expected_last   = 1 - expected_last;

    if (pending) begin
      deferred++;
      if (entry_frame[k] != OLD_SET_FRAME) begin
        fail($sformatf("COMMIT %0.1f ns after px_sof was offered was deferred, but the frame took the new set",
                       -offset));
      end
    end
    else if (entry_frame[k] == NEW_SET_FRAME) begin
      took_new++;
    end
    else begin
      took_old++;
    end
    $display("NOTE COMMIT %0.1f ns after px_sof was offered: %s, frame took the %s set", -offset,
             pending ? "deferred" : "not pending", entry_frame[k] == NEW_SET_FRAME ? "new" : "old");

    send_counted(add_plain_entry(NEW_SET_FRAME));
  endtask

  task automatic commit_meets_load();
    int deferred;
    int took_new;
    int took_old;
    deferred = 0;
    took_new = 0;
    took_old = 0;
    for (int step = 0; step < 24; step++) begin
      commit_meets_request(56.0 - 3.7 * step, deferred, took_new, took_old);
    end
    $display("NOTE COMMIT near a load request: %0d deferred, %0d frames on the new set, %0d on the old set without a deferral",
             deferred, took_new, took_old);
    if (deferred == 0 || took_new == 0) begin
      fail("the COMMIT steps never met the load request");
    end
    check_status(expected_frames, expected_last, expected_loads, "after COMMIT near a load request");
  endtask

  // ---------------------------------------------------------------------------
  // Frame-done events across an APB reset
  // ---------------------------------------------------------------------------

  // Frame 1 of the after_reset case sent to the buffer after expected_last,
  // with apb_rst_n asserted at its 24th of 48 beats, when its load is long
  // done and no word of it has been written
  task automatic start_frame_in_apb_reset(output int k, input string what);
    k = add_entry(1, 1 - expected_last);
    fork
      run_entries(k, k, expected_loads);
      begin
        wait (host_entry == k && host_entry_beats >= 24);
        wait (!apb_busy);
        apb_busy = 1'b1;
        $display("RESET apb_rst_n asserted at %0.3f ns, %s, %0d words to go", $realtime, what,
                 entry_words_left(k));
        apb_rst_n = 1'b0;
        if (entry_words_left(k) < 3) begin
          fail($sformatf("%s: apb_rst_n asserted with %0d words to go", what, entry_words_left(k)));
        end
      end
    join
  endtask

  // Until no engine has more than the given words of entry k to go, looked
  // at just after each fm_clk edge so that the scoreboard has seen its write
  task automatic wait_words_left(input int k, input int left);
    real started;
    started = $realtime;
    while (entry_words_left(k) > left && $realtime - started < 20000.0) begin
      @(posedge fm_clk);
      #0.01;
    end
    if (entry_words_left(k) > left) begin
      fail($sformatf("frame entry %0d still had %0d words to go after 20 us", k, entry_words_left(k)));
      finish_run();
    end
  endtask

  // STATUS and IRQ_STATUS hold their reset values, apart from the
  // COMMIT_PENDING and LOAD_COUNT of the next frame, until entry k is written
  task automatic expect_unreported(input int k, input string what);
    logic [31:0] status;
    logic [31:0] irq;
    bit          done;
    do begin
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_IRQ_STATUS, irq);
      done = entry_done(k);
      if (!done && (status[31:16] !== 16'h0 || status[1] !== 1'b1 || irq !== 32'h0 || apb_irq !== 1'b0)) begin
        fail($sformatf("%s: STATUS %08h, IRQ_STATUS %08h and apb_irq %b before the next frame was written",
                       what, status, irq, apb_irq));
      end
    end while (!done);
  endtask

  // apb_rst_n released a chosen time after the edge that writes the
  // frame's last word. The frame is not reported, and the next one is.
  task automatic frame_ends_in_apb_reset(input real offset);
    int    k;
    int    next;
    int    buffer;
    string what;

    what = $sformatf("apb_rst_n released %0.2f ns after a frame's last word", offset);
    start_frame_in_apb_reset(k, what);
    buffer = 1 - expected_last;
    wait_words_left(k, 0);
    if (last_write_ns + offset < $realtime) begin
      fail($sformatf("%s: the last word came %0.3f ns before the bench saw it", what, $realtime - last_write_ns));
    end
    else begin
      #(last_write_ns + offset - $realtime);
    end
    apb_rst_n = 1'b1;
    $display("RESET apb_rst_n released at %0.3f ns, %0.3f ns after the last word of frame entry %0d at %0.3f ns",
             $realtime, $realtime - last_write_ns, k, last_write_ns);
    first_apb_cycle();
    apb_busy = 1'b0;

    // Nothing reported from the first transfer on
    apb_expect(ADDR_STATUS, 32'h2, what);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, what);
    check_reset_values(what);
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    next = add_entry(2, 1 - buffer);
    fork
      run_entries(next, next, 0);
      expect_unreported(next, what);
    join
    wait_entry_done(next, 20000.0);
    expected_frames = 1;
    expected_loads  = 1;
    expected_last   = 1 - buffer;
    check_status(expected_frames, expected_last, expected_loads, {"next frame after ", what});
    check_interrupts(IRQ_FRAME_DONE, {"next frame after ", what});
  endtask

  // apb_rst_n released with two words of the frame to go on one engine.
  // The frame is reported.
  task automatic frame_ends_after_apb_reset();
    int          k;
    int          left;
    logic [31:0] status;
    string       what;

    what = "apb_rst_n released with two words of a frame to go";
    start_frame_in_apb_reset(k, what);
    wait_words_left(k, 2);
    #0.54;
    left      = entry_words_left(k);
    apb_rst_n = 1'b1;
    $display("RESET apb_rst_n released at %0.3f ns, %0d words of frame entry %0d to go", $realtime, left, k);
    if (left != 2) begin
      fail($sformatf("%s: %0d words to go at the release", what, left));
    end
    first_apb_cycle();
    apb_busy = 1'b0;

    // Reset values until the frame is done
    apb_read(ADDR_STATUS, status);
    if (status !== 32'h2 && !(entry_done(k) && status === {16'h1, 14'h0, expected_last[0] ^ 1'b1, 1'b0})) begin
      fail($sformatf("%s: STATUS %08h at the first transfer", what, status));
    end
    wait_entry_done(k, 20000.0);
    expected_frames = 1;
    expected_loads  = 0;
    expected_last   = 1 - expected_last;
    check_status(expected_frames, expected_last, expected_loads, what);
    apb_expect(ADDR_IRQ_STATUS, IRQ_FRAME_DONE, what);
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    check_interrupts(IRQ_FRAME_DONE, what);
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt clear that meets an event
  // ---------------------------------------------------------------------------

  // IRQ_STATUS is cleared in every third apb_clk cycle while a stray beat
  // raises SOF_MISSING. An event wins over a clear in its cycle, so apb_irq
  // must be high for at least one cycle whichever cycle the event takes.
  // The trials shift the beat against the writes to reach all three phases.
  // Only an event in the cycle of a clear keeps apb_irq high for the whole
  // three cycles up to the next clear, so one trial must show that.
  task automatic clear_meets_event();
    int          high_samples;
    int          most_samples;
    bit          clearing;
    logic [31:0] value;

    most_samples = 0;
    apb_write(ADDR_IRQ_ENABLE, IRQ_SOF_MISSING);
    for (int trial = 0; trial < 8; trial++) begin
      apb_expect(ADDR_IRQ_STATUS, 32'h0, "before a clear meets an event");
      high_samples = 0;
      clearing     = 1'b1;
      fork
        begin
          if (trial % 2 == 1) begin
            @(posedge apb_bus_clk);
          end
          repeat (24) apb_write(ADDR_IRQ_STATUS, IRQ_SOF_MISSING);
          clearing = 1'b0;
        end
        begin
          #(120.0 + 3.7 * trial);
          offer_stray_beats(1);
        end
        begin
          while (clearing) begin
            @(posedge apb_bus_clk);
            if (apb_irq === 1'b1) begin
              high_samples++;
            end
          end
        end
      join
      apb_read(ADDR_IRQ_STATUS, value);
      if (value !== 32'h0) begin
        fail($sformatf("clear meets event, trial %0d: SOF_MISSING came after the clearing writes", trial));
      end
      else if (high_samples == 0) begin
        fail($sformatf("clear meets event, trial %0d: SOF_MISSING was lost to a clear in its cycle", trial));
      end
      $display("NOTE clear meets event, trial %0d: apb_irq high in %0d cycles", trial, high_samples);
      most_samples = high_samples > most_samples ? high_samples : most_samples;
    end
    if (most_samples < 3) begin
      fail("clear meets event: no trial put the event in the cycle of a clear");
    end
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "after the clears");
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // One tester cycle, returning at its start
  task automatic tester_step(input bit pulse);
    scan_pulse_next = pulse;
    @(tester_cycle);
  endtask

  bit capture_running;
  int capture_count;

  initial begin
    capture_running = 1'b0;
    capture_count   = 0;
  end

  // Captures follow each other with no shift cycle between them, so every
  // px and apb flop takes one scan_clk pulse a capture and every core and fm
  // flop one PLL pulse, or two in odd captures. Odd captures take a sixth,
  // idle cycle, so that apb_clk edges leaking into the APB flops would break
  // the wait state of every transfer. Every eighth capture grants a
  // frame-memory write. It has one pulse, so the word that fm_valid showed
  // before it is written.
  task automatic capture_loop();
    bit          grant;
    bit          waiting;
    logic [23:0] waiting_addr;
    logic [63:0] waiting_data;

    capture_count  = 0;
    occ_two_pulses = 1'b0;
    while (capture_running) begin
      grant = capture_count % 8 == 4;

      // Cycle 1, scan_en falls
      tester_step(1'b0);
      waiting      = fm_valid === 1'b1;
      waiting_addr = fm_addr;
      waiting_data = fm_data;
      #(DRIVE_SKEW);
      test_grant = grant;
      #7.4;
      scan_en = 1'b0;

      // Cycles 2 and 3, PLL pulses and the scan_clk pulse
      tester_step(1'b0);
      tester_step(1'b1);

      // Cycle 4, scan_en rises
      tester_step(1'b0);
      #(DRIVE_SKEW);
      test_grant = 1'b0;
      if (grant && waiting) begin
        check_write(waiting_addr, waiting_data);
      end
      #7.4;
      scan_en = 1'b1;

      // Cycle 5, then the sixth cycle of odd captures
      tester_step(1'b0);
      if (capture_count % 2 == 1) begin
        tester_step(1'b0);
      end
      #(DRIVE_SKEW);
      capture_count++;
      occ_two_pulses = capture_count % 2 == 1;
    end
  endtask

  // Frame 1 of the minimum case in captures alone, to buffer 1. A clock
  // edge with scan_en high would shift a netlist's flops, so test_mode rises
  // with scan_en low and scan_en rises once the OCCs have left their PLLs.
  // The first PLL pulses open the OCCs' test side in place of a preamble.
  task automatic capture_session();
    int k;

    // Entry
    tester_step(1'b0);
    #7.5;
    $display("TEST capture entry at %0.3f ns", $realtime);
    test_session = 1'b1;
    test_mode    = 1'b1;
    tester_step(1'b0);
    #7.5;
    scan_en = 1'b1;
    tester_step(1'b0);

    capture_running = 1'b1;
    fork
      capture_loop();
      begin
        apb_expect(ADDR_ID, ID_VALUE, "in capture");
        k = add_entry(1, 1);
        program_settings(entry_settings[k]);
        for (int i = 0; i < SET_SIZE; i++) begin
          apb_expect(SET_ADDRESS[i], set_word(entry_settings[k], i) & SET_MASK[i], "staged set in capture");
        end
        entry_ready[k] = 1'b1;

        fork
          send_entries(k, k);
          begin
            wait (host_entry == k && host_entry_beats >= 2);
            $display("TEST pin resets asserted at %0.3f ns in capture", $realtime);
            px_rst_n   = 1'b0;
            core_rst_n = 1'b0;
            fm_rst_n   = 1'b0;
            apb_rst_n  = 1'b0;
            #400.0;
            apb_expect(ADDR_ID, ID_VALUE, "with the pin resets low in capture");
            apb_expect(SET_ADDRESS[REG_FRAME_SIZE], set_word(entry_settings[k], REG_FRAME_SIZE),
                       "with the pin resets low in capture");
            px_rst_n   = 1'b1;
            core_rst_n = 1'b1;
            fm_rst_n   = 1'b1;
            apb_rst_n  = 1'b1;
          end
        join
        wait_entry_done(k, 60000.0);
        $display("TEST frame done in %0d captures", capture_count);

        check_status(2, 1, 2, "in capture");
        check_interrupts(IRQ_FRAME_DONE, "in capture");
        capture_running = 1'b0;
      end
    join

    // Clocked exit. The exit pulses and the port clocks meet scan_en high.
    tester_step(1'b0);
    #7.5;
    $display("TEST clocked exit at %0.3f ns", $realtime);
    chain_state = 1'b1;
    test_mode   = 1'b0;
    tester_step(1'b0);
    repeat (4) tester_step(1'b1);
    tester_step(1'b0);
    #7.5;
    scan_en = 1'b0;
    tester_step(1'b0);
    functional_reset();
  endtask

  localparam int SCAN_PATTERNS = 3;
  localparam int SHIFT_CYCLES  = 16;

  // Entry and preamble as the tester gives them, patterns of random shift
  // data with a capture each, and the exit with the pin resets held low.
  // From entry on the flops of a netlist hold chain data, so nothing here
  // is checked until the functional reset.
  task automatic scan_session();
    // Entry and preamble
    tester_step(1'b0);
    #7.5;
    $display("TEST scan entry at %0.3f ns", $realtime);
    test_session = 1'b1;
    chain_state  = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    tester_step(1'b0);
    repeat (4) tester_step(1'b1);

    // Patterns
    for (int p = 0; p < SCAN_PATTERNS; p++) begin
      for (int c = 0; c < SHIFT_CYCLES; c++) begin
        tester_step(1'b1);
        #(DRIVE_SKEW);
        scan_in = 16'($urandom);
      end
      occ_two_pulses = p % 2 == 1;

      tester_step(1'b0);
      #7.5;
      scan_en = 1'b0;
      tester_step(1'b0);
      tester_step(1'b1);
      tester_step(1'b0);
      #7.5;
      scan_en = 1'b1;
      tester_step(1'b0);
    end

    // Exit with the pin resets low
    tester_step(1'b0);
    #(DRIVE_SKEW);
    px_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    fm_rst_n   = 1'b0;
    apb_rst_n  = 1'b0;
    #7.4;
    $display("TEST exit with the pin resets low at %0.3f ns", $realtime);
    test_mode = 1'b0;
    tester_step(1'b0);
    #7.5;
    scan_en = 1'b0;
    tester_step(1'b0);
    scan_in        = '0;
    occ_two_pulses = 1'b0;
    functional_reset();
  endtask

  // Every domain reset through its pin, which ends the test session
  task automatic functional_reset();
    scan_pulse_next = 1'b1;
    px_rst_n        = 1'b0;
    core_rst_n      = 1'b0;
    fm_rst_n        = 1'b0;
    apb_rst_n       = 1'b0;
    test_session    = 1'b0;
    chain_state     = 1'b0;
  endtask

  // A functional frame, a frame in captures alone, a scan session, and a
  // functional restart after each exit in which the first frame goes to
  // BASE0. Frames 0 and 1 of the minimum case go to buffers 0 and 1.
  task automatic test_scan_mode();
    int k;

    load_case("minimum");
    k = add_entry(0, 0);
    reset_and_run(k, k);
    wait_entry_done(k, 20000.0);
    check_status(1, 0, 1, "before test entry");
    check_interrupts(IRQ_FRAME_DONE, "before test entry");

    capture_session();
    k = add_entry(0, 0);
    reset_and_run(k, k);
    wait_entry_done(k, 20000.0);
    check_status(1, 0, 1, "after the clocked exit");
    check_interrupts(IRQ_FRAME_DONE, "after the clocked exit");

    scan_session();
    k = add_entry(0, 0);
    reset_and_run(k, k);
    wait_entry_done(k, 20000.0);
    finish_checks(1, 0, 1, IRQ_FRAME_DONE, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep points
  // ---------------------------------------------------------------------------

  // All four resets asserted and released, one set committed and the
  // interrupts enabled, so that every point of a sweep starts alike
  task automatic point_restart(input logic [383:0] line, input logic [31:0] enable);
    restart_bench();
    grant_hold  = 1'b0;
    range_watch = 1'b0;
    repeat (4) @(posedge apb_bus_clk);
    #1.0;
    apb_rst_n = 1'b1;
    #0.7;
    fm_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    #2.3;
    px_rst_n = 1'b1;
    first_apb_cycle();
    program_settings(line);
    apb_write(ADDR_IRQ_ENABLE, enable);
  endtask

  // Buffer that a frame of the loaded case took in the case itself
  function automatic logic [23:0] case_base(input int frame);
    int used;
    used = 0;
    for (int f = 0; f < frame; f++) begin
      used += int'(set_word(settings_file[f], REG_CTRL) & 32'h1);
    end
    return set_word(settings_file[frame], used % 2 == 0 ? REG_BASE0 : REG_BASE1);
  endfunction

  // Frame of the loaded case under a set of the same geometry and coding,
  // expected in the buffer that parity names
  function automatic int add_placed_entry(input int frame, input logic [383:0] line, input int parity);
    int k;
    k = add_plain_entry(frame);
    entry_settings[k] = line;
    entry_shift[k]    = set_word(line, parity == 0 ? REG_BASE0 : REG_BASE1) - case_base(frame);
    return k;
  endfunction

  // Words of entry k still to be written, on all engines together
  function automatic int entry_words_total(input int k);
    int total;
    total = 0;
    for (int e = 0; e < ENGINES; e++) begin
      total += entry_queue_end[k][e] - (queue_head[e] > entry_queue_first[k][e] ? queue_head[e] : entry_queue_first[k][e]);
    end
    return total;
  endfunction

  // Address of the one word of entry k still to be written
  function automatic logic [23:0] entry_last_address(input int k);
    logic [87:0] word;
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_head[e] < entry_queue_end[k][e]) begin
        word = queue_word[e][queue_head[e] % QUEUE_DEPTH];
        return word[87:64];
      end
    end
    return 'x;
  endfunction

  // Returns at the fm_clk edge at which the store writes the last word of
  // entry k. The word is found one cycle ahead, presented with fm_grant
  // high for that edge.
  task automatic wait_last_word_edge(input int k, output real edge_ns, input string what);
    real started;
    edge_ns = -1.0;
    started = $realtime;
    while (edge_ns < 0.0 && $realtime - started < 20000.0) begin
      @(posedge fm_clk);
      #0.05;
      if (entry_words_total(k) == 1 && fm_valid === 1'b1 && fm_grant === 1'b1
          && fm_addr === entry_last_address(k)) begin
        @(posedge fm_clk);
        edge_ns = $realtime;
      end
    end
    if (edge_ns < 0.0) begin
      fail($sformatf("%s: the last word of frame entry %0d was never presented with a grant (next:%s)",
                     what, k, queue_heads()));
    end
  endtask

  // Entry k written, or a failure and the queues cleared for the next point
  task automatic wait_written(input int k, input real limit_ns, input string what);
    real started;
    started = $realtime;
    while (!entry_done(k) && $realtime - started < limit_ns) begin
      @(posedge fm_clk);
    end
    if (!entry_done(k)) begin
      fail($sformatf("%s: frame entry %0d not written within %0.0f ns (next:%s)", what, k, limit_ns, queue_heads()));
      clear_queues();
    end
  endtask

  // Writes inside and outside one buffer's range of addresses
  bit          range_watch;
  logic [23:0] range_low;
  logic [23:0] range_end;
  int          range_inside;
  int          range_outside;
  logic [23:0] range_stray;

  initial begin
    range_watch   = 1'b0;
    range_inside  = 0;
    range_outside = 0;
  end

  always @(posedge fm_clk) begin
    if (range_watch && armed && !test_session && fm_valid === 1'b1 && fm_grant === 1'b1) begin
      if (fm_addr >= range_low && fm_addr < range_end) begin
        range_inside++;
      end
      else begin
        if (range_outside == 0) begin
          range_stray = fm_addr;
        end
        range_outside++;
      end
    end
  end

  // Range of the frame of a set in the buffer that parity names
  function automatic void watch_buffer(input logic [383:0] line, input int parity);
    range_low     = set_word(line, parity == 0 ? REG_BASE0 : REG_BASE1);
    range_end     = range_low + (frame_height(line) - 1) * set_word(line, REG_LINE_PITCH) + ENGINES * slice_words(line);
    range_inside  = 0;
    range_outside = 0;
    range_watch   = 1'b1;
  endfunction

  // Every write of the watched frame in its buffer
  function automatic void check_buffer(input int parity, input int words, input string what);
    range_watch = 1'b0;
    if (range_outside != 0 || range_inside != words) begin
      fail($sformatf("%s: %0d writes in buffer %0d (%06h to %06h) and %0d outside it, the first at %06h; expected %0d in it",
                     what, range_inside, parity, range_low, range_end - 24'd1, range_outside,
                     range_outside != 0 ? range_stray : 24'h0, words));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Frame completed just before a datapath reset
  // ---------------------------------------------------------------------------

  // Frame 0 of the minimum case: 12 x 2 pixels at LINE_PITCH 3, with BASE0
  // at 0x000800 and BASE1 at 0x400000
  localparam int          DONE_FRAME    = 0;
  localparam logic [31:0] DONE_BASE0    = 32'h0000_0800;
  localparam logic [31:0] DONE_BASE1    = 32'h0040_0000;
  localparam real         DONE_RESET_NS = 50.0;
  localparam real         FM_PERIOD     = 1.0;

  function automatic logic [383:0] done_set();
    return set_with(set_with(settings_file[DONE_FRAME], REG_BASE0, DONE_BASE0), REG_BASE1, DONE_BASE1);
  endfunction

  function automatic logic [31:0] status_value(input int frames, input int loads, input int last_buffer);
    return {16'(frames), 8'(loads), 6'b0, last_buffer[0], 1'b0};
  endfunction

  // Reported frames after a datapath reset, and apb_irq from FRAME_DONE
  // Loads counts the settings loaded since the register file's reset; a
  // negative figure stands for frames.
  task automatic expect_done_report(input int frames, input int last_buffer, input string what,
                                    input int loads = -1);
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] expected;
    expected = status_value(frames, loads < 0 ? frames : loads, last_buffer);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ_STATUS, irq);
    if (status !== expected || irq !== IRQ_FRAME_DONE || apb_irq !== 1'b1) begin
      fail($sformatf("%s: STATUS %08h (FRAME_COUNT %0d, LAST_BUFFER %b), IRQ_STATUS %08h, apb_irq %b; expected STATUS %08h (FRAME_COUNT %0d, LAST_BUFFER %0d), IRQ_STATUS 00000001 and apb_irq 1",
                     what, status, status[31:16], status[1], irq, apb_irq, expected, frames, last_buffer));
    end
  endtask

  // Frame after the reset, in the buffer that LAST_BUFFER does not name
  task automatic send_after_done_reset(input int frames, input int parity, input string what,
                                       input int loads = -1);
    int k;
    k = add_placed_entry(DONE_FRAME, done_set(), parity);
    entry_ready[k] = 1'b1;
    watch_buffer(done_set(), parity);
    send_entries(k, k);
    wait_written(k, 5000.0, {"frame after ", what});
    #100.0;
    check_buffer(parity, ENGINES * frame_words(done_set()), {"frame after ", what});
    expect_done_report(frames + 1, parity, {"frame after ", what}, loads < 0 ? -1 : loads + 1);
  endtask

  // One frame to BASE0, and the reset a chosen time after the edge that
  // writes its last word. A delay of 0 asserts the reset in the time step
  // of that edge, once the bench has woken on it.
  task automatic done_then_reset(input string which, input real delay);
    int    k;
    real   edge_ns;
    string what;

    what = $sformatf("%s %0.2f ns after a frame's last word", which, delay);
    point_restart(done_set(), IRQ_FRAME_DONE);
    k = add_placed_entry(DONE_FRAME, done_set(), 0);
    entry_ready[k] = 1'b1;
    fork
      send_entries(k, k);
      wait_last_word_edge(k, edge_ns, what);
    join
    if (edge_ns < 0.0) begin
      clear_queues();
      return;
    end
    if (delay > 0.0) begin
      #(delay);
    end
    set_reset(which, 1'b0);
    $display("RESET %s asserted at %0.3f ns, %0.3f ns after the last word of frame entry %0d at %0.3f ns",
             which, $realtime, $realtime - edge_ns, k, edge_ns);
    #(DONE_RESET_NS);
    if (!entry_done(k)) begin
      fail($sformatf("%s: the bench did not see the last word written at %0.3f ns", what, edge_ns));
      clear_queues();
    end
    set_reset(which, 1'b1);

    #300.0;
    expect_done_report(1, 0, what);
    send_after_done_reset(1, 1, what);
  endtask

  // Two frames whose last words come within 40 fm_clk cycles of each
  // other, so that the second frame's report waits, and the reset a chosen
  // time after the second's last word. The grants are held back until both
  // frames are coded, so that the second frame follows the first at the
  // port without a gap.
  task automatic pair_then_reset(input string which, input real delay);
    int    first;
    int    second;
    int    writes_before;
    real   first_ns;
    real   second_ns;
    string what;

    what = $sformatf("%s %0.2f ns after the second of two close frames", which, delay);
    point_restart(done_set(), IRQ_FRAME_DONE);
    first  = add_placed_entry(DONE_FRAME, done_set(), 0);
    second = add_placed_entry(DONE_FRAME, done_set(), 1);
    entry_ready[first]  = 1'b1;
    entry_ready[second] = 1'b1;
    writes_before = writes_seen;
    grant_hold    = 1'b1;
    send_entries(first, second);
    #2000.0;
    if (writes_seen != writes_before) begin
      fail($sformatf("%s: %0d words written while the grants were held back", what, writes_seen - writes_before));
    end
    grant_hold = 1'b0;

    wait_last_word_edge(first, first_ns, what);
    if (first_ns >= 0.0) begin
      wait_last_word_edge(second, second_ns, what);
    end
    if (first_ns < 0.0 || second_ns < 0.0) begin
      clear_queues();
      return;
    end
    if (second_ns - first_ns >= 40.0 * FM_PERIOD) begin
      fail($sformatf("%s: the two frames ended %0.0f fm_clk cycles apart, so the step missed its aim", what,
                     (second_ns - first_ns) / FM_PERIOD));
    end
    if (delay > 0.0) begin
      #(delay);
    end
    set_reset(which, 1'b0);
    $display("RESET %s asserted at %0.3f ns, %0.3f ns after the last word of frame entry %0d, %0.0f fm_clk cycles after that of entry %0d",
             which, $realtime, $realtime - second_ns, second, (second_ns - first_ns) / FM_PERIOD, first);
    #(DONE_RESET_NS);
    set_reset(which, 1'b1);

    #300.0;
    expect_done_report(2, 1, what);
    send_after_done_reset(2, 0, what);
  endtask

  // Delays of the sweep: 0, every 0.25 ns from 20 ps, 2 ns and 8 ns
  function automatic real done_delay(input int step);
    if (step == 0) begin
      return 0.0;
    end
    if (step <= 8) begin
      return 0.02 + 0.25 * (step - 1);
    end
    if (step == 9) begin
      return 2.0;
    end
    if (step <= 33) begin
      return 0.02 + 0.25 * (step - 2);
    end
    return 8.0;
  endfunction

  localparam int DONE_STEPS = 35;

  task automatic test_reset_done();
    load_case("minimum");
    for (int step = 0; step < DONE_STEPS; step++) begin
      done_then_reset("core_rst_n", done_delay(step));
    end
    for (int step = 0; step < DONE_STEPS; step++) begin
      done_then_reset("fm_rst_n", done_delay(step));
    end
    pair_then_reset("core_rst_n", 0.52);
    pair_then_reset("fm_rst_n", 0.52);
    pair_then_reset("core_rst_n", 5.02);
    pair_then_reset("fm_rst_n", 5.02);
  endtask

  // ---------------------------------------------------------------------------
  // Short apb_rst_n pulse after events
  // ---------------------------------------------------------------------------

  localparam int  EVENT_FRAME       = 0;
  localparam int  EVENT_SOF_MISSING = 1;
  localparam int  EVENT_EOL_ERROR   = 2;
  localparam int  EVENT_SOF_EARLY   = 3;
  localparam int  PULSE_WIDTHS      = 8;
  localparam real APB_PERIOD        = 10.0;
  localparam real EVENT_GAP_NS      = 200.0;

  function automatic real pulse_width(input int step);
    case (step)
      0:       return 0.5;
      1:       return 1.0;
      2:       return 2.0;
      3:       return 3.3;
      4:       return 5.0;
      5:       return 6.5;
      6:       return 7.0;
      default: return 10.0;
    endcase
  endfunction

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_FRAME:       return "frame";
      EVENT_SOF_MISSING: return "SOF_MISSING";
      EVENT_EOL_ERROR:   return "EOL_ERROR";
      default:           return "SOF_EARLY";
    endcase
  endfunction

  // Events of one kind, then the datapath idle. Returns the STATUS and
  // IRQ_STATUS that they give. A beat with px_sof inside a frame cuts it
  // after two beats, and the last frame is sent whole. A misplaced px_eol
  // is set on the first beat of a frame.
  task automatic raise_events(input int kind, input int count, output logic [31:0] status,
                              output logic [31:0] irq);
    int k;
    int frames;
    int beat;

    frames = 0;
    case (kind)
      EVENT_SOF_MISSING: begin
        for (int i = 0; i < count; i++) begin
          #(EVENT_GAP_NS);
          offer_stray_beats(1);
        end
        irq = IRQ_SOF_MISSING;
      end

      EVENT_SOF_EARLY: begin
        for (int i = 0; i <= count; i++) begin
          k = add_placed_entry(DONE_FRAME, done_set(), i % 2);
          entry_ready[k] = 1'b1;
          if (i < count) begin
            entry_beat_end[k] = entry_beat_first[k] + 2;
          end
          if (i > 0) begin
            #(EVENT_GAP_NS);
          end
          send_entries(k, k);
          if (i < count) begin
            forget_queued_data();
          end
        end
        wait_written(k, 5000.0, "SOF_EARLY before an apb_rst_n pulse");
        frames = count + 1;
        irq    = IRQ_FRAME_DONE | IRQ_SOF_EARLY;
      end

      default: begin
        for (int i = 0; i < count; i++) begin
          k    = add_placed_entry(DONE_FRAME, done_set(), i % 2);
          beat = entry_beat_first[k];
          entry_ready[k] = 1'b1;
          if (kind == EVENT_EOL_ERROR) begin
            beat_file[beat][121] = ~beat_file[beat][121];
          end
          send_entries(k, k);
          if (kind == EVENT_EOL_ERROR) begin
            beat_file[beat][121] = ~beat_file[beat][121];
          end
          wait_written(k, 5000.0, {event_name(kind), " before an apb_rst_n pulse"});
          #(EVENT_GAP_NS);
        end
        frames = count;
        irq    = kind == EVENT_EOL_ERROR ? IRQ_FRAME_DONE | IRQ_EOL_ERROR : IRQ_FRAME_DONE;
      end
    endcase
    status = frames == 0 ? 32'h0000_0002 : status_value(frames, frames, (frames - 1) % 2);
  endtask

  // Events, then an apb_rst_n pulse of a chosen width with or without an
  // apb_clk rising edge inside it. From the release until the next event,
  // STATUS and IRQ_STATUS hold their reset values.
  task automatic apb_pulse_after_events(input int kind, input int count, input real width, input bit edge_inside);
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] expected_status;
    logic [31:0] expected_irq;
    int          edges;
    int          irq_high;
    real         start;
    real         release_ns;
    string       events;
    string       place;
    string       what;

    events = "events";
    if (count == 1) begin
      events = "event";
    end
    place = "between apb_clk edges";
    if (edge_inside) begin
      place = "across an apb_clk edge";
    end
    what = $sformatf("%0d %s %s, then apb_rst_n low for %0.1f ns %s", count, event_name(kind), events, width, place);
    point_restart(done_set(), IRQ_ALL);
    raise_events(kind, count, expected_status, expected_irq);

    // Events reported before the pulse
    #300.0;
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ_STATUS, irq);
    if (status[31:16] !== expected_status[31:16] || status[1] !== expected_status[1] || irq !== expected_irq) begin
      fail($sformatf("%s: before the pulse STATUS %08h and IRQ_STATUS %08h, expected FRAME_COUNT %0d, LAST_BUFFER %b and IRQ_STATUS %08h",
                     what, status, irq, expected_status[31:16], expected_status[1], expected_irq));
    end

    // Pulse centred on an apb_clk rising edge, or between two
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge apb_bus_clk);
    start = edge_inside ? APB_PERIOD - width / 2.0 : (APB_PERIOD - width) / 2.0;
    #(start);
    edges     = apb_edges;
    apb_rst_n = 1'b0;
    #(width);
    apb_rst_n  = 1'b1;
    release_ns = $realtime;
    edges      = apb_edges - edges;
    if (edges != int'(edge_inside)) begin
      fail($sformatf("%s: %0d apb_clk edges inside the pulse, so the step missed its aim", what, edges));
    end
    first_apb_cycle();
    apb_busy = 1'b0;

    // Reset values and apb_irq low until the reads 300 ns after the release
    apb_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    irq_high = 0;
    while ($realtime < release_ns + 300.0) begin
      @(posedge apb_bus_clk);
      irq_high += apb_irq === 1'b1;
    end
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ_STATUS, irq);
    irq_high += apb_irq === 1'b1;
    $display("NOTE %s: STATUS %08h, IRQ_STATUS %08h after 300 ns", what, status, irq);
    if (status !== STATUS_RESET || irq !== 32'h0 || irq_high != 0) begin
      fail($sformatf("%s: STATUS %08h and IRQ_STATUS %08h 300 ns after the release, apb_irq high in %0d cycles; expected %08h, 00000000 and apb_irq low",
                     what, status, irq, irq_high, STATUS_RESET));
    end
  endtask

  task automatic test_reset_apb_pulse();
    load_case("minimum");
    for (int kind = EVENT_FRAME; kind <= EVENT_SOF_EARLY; kind++) begin
      for (int count = 1; count <= 2; count++) begin
        for (int step = 0; step < PULSE_WIDTHS; step++) begin
          apb_pulse_after_events(kind, count, pulse_width(step), 1'b1);
          if (pulse_width(step) < APB_PERIOD) begin
            apb_pulse_after_events(kind, count, pulse_width(step), 1'b0);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Events at the release of apb_rst_n
  // ---------------------------------------------------------------------------

  localparam real PX_PERIOD = 3.333;

  // A frame whose last word waits at the port while apb_rst_n is low, and
  // that the store writes at the fm_clk edge that offset names: edge 0 is
  // the last rising edge before the release, edge 1 the first after it.
  // A frame written at an edge after the release is reported, one written
  // while apb_rst_n is low is not (interface specification, section 5).
  // Where which names a datapath reset pin, that reset is asserted delay ns
  // after the edge that writes the last word and held for reset_ns. It
  // drops no frame written before it (interface specification, section 5,
  // row core_rst_n), so the frame is reported as without it, and the next
  // frame goes to the buffer that LAST_BUFFER does not name.
  task automatic write_at_apb_release(input int offset, input real low_ns, input string which = "",
                                      input real delay = 0.0, input real reset_ns = 50.0);
    int          k;
    real         base_ns;
    real         aim_ns;
    real         edge_ns;
    real         started;
    bit          written_early;
    bit          written_at_aim;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] expected_status;
    logic [31:0] expected_irq;
    string       what;

    what = $sformatf("last word written at fm_clk edge %0d from the apb_rst_n release, low %0.0f ns", offset, low_ns);
    if (which != "") begin
      what = $sformatf("%s, %s low %0.2f ns after that edge for %0.0f ns", what, which, delay, reset_ns);
    end
    point_restart(done_set(), IRQ_FRAME_DONE);
    k = add_placed_entry(DONE_FRAME, done_set(), 0);
    entry_ready[k] = 1'b1;

    // The store grants every word but the last, which waits with fm_grant low
    fork
      send_entries(k, k);
      begin
        started = $realtime;
        while (!grant_hold && $realtime - started < 20000.0) begin
          @(posedge fm_clk);
          #0.05;
          if (entry_words_total(k) == 1 && fm_valid === 1'b1 && fm_addr === entry_last_address(k)) begin
            grant_hold = 1'b1;
          end
        end
      end
    join
    if (!grant_hold) begin
      fail($sformatf("%s: the last word was never presented alone (next:%s)", what, queue_heads()));
      clear_queues();
      return;
    end

    // apb_rst_n low while the word waits, released halfway between the
    // edges 0 and 1, and the grant given back just before the aimed edge.
    // The store grants at most one edge in four, so the aim is an edge at
    // which it grants and the release is placed from it.
    wait (!apb_busy);
    apb_busy  = 1'b1;
    apb_rst_n = 1'b0;
    #(low_ns);
    do begin
      @(posedge fm_clk);
      base_ns = $realtime;
      #0.05;
    end while (store_grant !== 1'b1);
    aim_ns = base_ns + 9.0 * FM_PERIOD;
    fork
      begin
        #(aim_ns - (offset - 0.5) * FM_PERIOD - $realtime);
        apb_rst_n = 1'b1;
      end
      begin
        #(aim_ns - 0.25 - $realtime);
        written_early = entry_done(k);
        grant_hold    = 1'b0;
        @(posedge fm_clk);
        edge_ns = $realtime;
        #0.05;
        written_at_aim = entry_done(k);
      end
      if (which != "") begin
        #(aim_ns + delay - $realtime);
        set_reset(which, 1'b0);
        $display("RESET %s asserted at %0.3f ns, %0.3f ns after the aimed edge at %0.3f ns",
                 which, $realtime, $realtime - aim_ns, aim_ns);
        #(reset_ns);
        set_reset(which, 1'b1);
      end
    join
    first_apb_cycle();
    apb_busy = 1'b0;
    if (written_early || !written_at_aim || edge_ns - aim_ns > 0.01 || aim_ns - edge_ns > 0.01) begin
      fail($sformatf("%s: the last word %s at the edge at %0.3f ns, aimed at %0.3f ns, so the step missed its aim",
                     what, written_early ? "written before" : written_at_aim ? "written" : "not written", edge_ns, aim_ns));
      clear_queues();
    end

    while ($realtime < edge_ns + (which != "" ? delay + reset_ns : 0.0) + 300.0) begin
      @(posedge apb_bus_clk);
    end
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ_STATUS, irq);
    expected_status = offset >= 1 ? status_value(1, 0, 0) : STATUS_RESET;
    expected_irq    = offset >= 1 ? IRQ_FRAME_DONE : 32'h0;
    $display("NOTE %s: STATUS %08h, IRQ_STATUS %08h", what, status, irq);
    if (status !== expected_status || irq !== expected_irq) begin
      fail($sformatf("%s: STATUS %08h (FRAME_COUNT %0d, LAST_BUFFER %b) and IRQ_STATUS %08h 300 ns later; expected %08h and %08h",
                     what, status, status[31:16], status[1], irq, expected_status, expected_irq));
    end
    if (which != "") begin
      // The register file's reset cleared the settings: they are written
      // again for the next frame
      program_settings(done_set());
      apb_write(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
      send_after_done_reset(offset >= 1 ? 1 : 0, offset >= 1 ? 1 : 0, what, 0);
    end
  endtask

  // A beat without px_sof accepted at the px_clk edge that offset names,
  // counted as for the frame above. An input error found three or more
  // core_clk cycles after the release is reported, and the framer finds a
  // beat no earlier than the edge that accepts it (interface
  // specification, section 5), so a beat accepted that late must set
  // SOF_MISSING. Earlier beats are only noted.
  task automatic stray_at_apb_release(input int offset);
    real         base_ns;
    real         release_ns;
    real         aim_ns;
    logic [31:0] irq;
    bit          ready_before;
    string       what;

    what = $sformatf("stray beat accepted at px_clk edge %0d from the apb_rst_n release", offset);
    point_restart(done_set(), IRQ_ALL);
    wait (!apb_busy);
    apb_busy  = 1'b1;
    apb_rst_n = 1'b0;
    #100.0;
    @(posedge px_bus_clk);
    base_ns = $realtime;
    aim_ns  = base_ns + (3 + offset) * PX_PERIOD;
    fork
      begin
        #(3.5 * PX_PERIOD);
        apb_rst_n  = 1'b1;
        release_ns = $realtime;
      end
      begin
        #(aim_ns - base_ns - 1.0);
        px_valid = 1'b1;
        px_data  = beat_file[0][119:0];
        px_sof   = 1'b0;
        px_eol   = 1'b0;
        @(posedge px_bus_clk);
        ready_before = px_ready === 1'b1;
        #(DRIVE_SKEW);
        px_valid = 1'b0;
      end
    join
    first_apb_cycle();
    apb_busy = 1'b0;
    if (!ready_before) begin
      fail($sformatf("%s: px_ready low at the aimed edge, so the step missed its aim", what));
    end

    #300.0;
    apb_read(ADDR_IRQ_STATUS, irq);
    $display("NOTE %s (%0.3f ns after it): IRQ_STATUS %08h", what, aim_ns - release_ns, irq);
    if (aim_ns - release_ns >= 3.0 * core_period && (irq & IRQ_SOF_MISSING) == 0) begin
      fail($sformatf("%s, %0.3f ns after it: IRQ_STATUS %08h 300 ns later, expected SOF_MISSING set",
                     what, aim_ns - release_ns, irq));
    end
  endtask

  // Points of the datapath reset after the last word: every 0.25 ns from
  // 0.13 ns to 1.88 ns after its edge, so within the two fm_clk cycles that
  // follow it, with either pin
  localparam int RELEASE_RESET_STEPS = 16;

  task automatic test_reset_apb_release();
    load_case("minimum");
    for (int offset = -2; offset <= 4; offset++) begin
      write_at_apb_release(offset, 50.0 + 16.0 * (offset + 2));
    end
    for (int offset = 0; offset <= 2; offset++) begin
      for (int step = 0; step < RELEASE_RESET_STEPS; step++) begin
        write_at_apb_release(offset, 50.0 + 12.0 * (step % 9), step % 2 == 0 ? "fm_rst_n" : "core_rst_n",
                             0.13 + 0.25 * (step / 2), 20.0 + 10.0 * (step % 9));
      end
    end
    for (int offset = -2; offset <= 5; offset++) begin
      stray_at_apb_release(offset);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  localparam real WATCHDOG_NS       = 200000.0;
  localparam real SWEEP_WATCHDOG_NS = 1000000.0;

  task automatic run_selected();
    case (test_name)
      "workload":       run_case("workload", 1'b0, 1'b1);
      "frames": begin
        test_frames();
        status_meets_report();
        restart_bench();
        run_case("overlap", 1'b0, 1'b0, 1'b1);
      end
      "minimum":        run_case("minimum", 1'b0, 1'b0);
      "malformed": begin
        run_case("malformed", 1'b0, 1'b0);
        clear_meets_event();
      end
      "text":           run_case("text", 1'b0, 1'b0);
      "stress":         run_case("stress", 1'b0, 1'b0);
      "px_stop":        run_case("minimum", 1'b1, 1'b0);
      "grant": begin
        grant_pattern = GRANT_STARVED;
        run_case("stress", 1'b0, 1'b0);
        restart_bench();
        grant_pattern = GRANT_BURSTY;
        run_case("text", 1'b0, 1'b0);
      end
      "test_mode":      test_scan_mode();
      "reset_datapath": begin
        test_reset_datapath();
        test_reset_done();
      end
      "reset_px":       test_reset_px();
      "reset_apb": begin
        test_reset_apb();
        test_reset_apb_pulse();
        test_reset_apb_release();
      end
      "reset_done":     test_reset_done();
      "reset_apb_pulse": test_reset_apb_pulse();
      "reset_apb_release": test_reset_apb_release();
      default:          fail({"unknown run ", test_name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #0.2;
    $display("RUN %s, %0d engines, core_clk period %0.3f ns", test_name, ENGINES, core_period);
    run_selected();
    finish_run();
  end

  // The reset sweeps restart the bench at every point, so the runs that hold
  // them get longer
  initial begin
    #(WATCHDOG_NS);
    if (test_name inside {"reset_datapath", "reset_apb", "reset_done", "reset_apb_pulse", "reset_apb_release"}) begin
      #(SWEEP_WATCHDOG_NS - WATCHDOG_NS);
    end
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
