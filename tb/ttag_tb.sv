// ===========================================================================
// ttag_tb.sv : self-checking top-level testbench of ttag_top
// ===========================================================================

module ttag_tb;

  import ttag_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    LATENCY      = 62;
  localparam int    SPACING      = N_SLOTS;
  localparam int    MAX_LINES    = 1024;
  localparam int    POSITIONS    = 512;
  localparam int    TAG_MASK     = (1 << TAG_BITS) - 1;
  localparam int    SETTLE_EDGES = 12;
  localparam int    MAX_REPORTS  = 40;
  localparam real   RING_HALF_NS = 10.0;
  localparam real   RING_PHASE   = 7.35;
  localparam real   WATCHDOG_NS  = 3.0e6;
  localparam int    WRAP_REPEATS = 4097;
  localparam int    SKIP_REPEATS = 8192;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic                  clk;
  logic                  rst_n;
  logic [95:0]           jet_in_data;
  logic                  jet_in_valid;
  logic                  jet_in_first;
  logic [11:0]           jet_in_bcid;
  logic [63:0]           trig_out_data;
  logic                  trig_out_valid;
  logic                  l1a_valid;
  logic [11:0]           l1a_bcid;
  logic [63:0]           ro_data;
  logic                  ro_valid;
  logic                  ro_last;
  logic                  ro_ready;
  logic                  ring_clk;
  logic                  ring_rst_n;
  logic                  ring_en;
  logic                  ring_in;
  logic                  ring_out;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  ttag_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .jet_in_data    (jet_in_data),
    .jet_in_valid   (jet_in_valid),
    .jet_in_first   (jet_in_first),
    .jet_in_bcid    (jet_in_bcid),
    .trig_out_data  (trig_out_data),
    .trig_out_valid (trig_out_valid),
    .l1a_valid      (l1a_valid),
    .l1a_bcid       (l1a_bcid),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_en        (ring_en),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  logic         config_bits   [RING_LEN];
  logic [335:0] crossing_line [MAX_LINES];
  logic [67:0]  expect_line   [MAX_LINES];
  int           line_count;
  int           orbit;
  int           line_edge     [MAX_LINES];
  string        test_name;

  function automatic int line_id(int line);
    return int'(crossing_line[line][299:288]);
  endfunction

  task automatic load_case(string name);
    for (int i = 0; i < MAX_LINES; i++) crossing_line[i] = '1;
    $readmemb({"tests/cases/", name, "/config.mem"}, config_bits);
    $readmemh({"tests/cases/", name, "/crossings.mem"}, crossing_line);
    $readmemh({"tests/cases/", name, "/expect.mem"}, expect_line);
    line_count = 0;
    while (line_count < MAX_LINES && crossing_line[line_count][335:324] == 12'd0) line_count++;
    orbit = 0;
    for (int b = 0; b < TOP_RING; b++) orbit = (orbit << 1) | int'(config_bits[RING_LEN - TOP_RING + b]);
    $display("case %s: %0d crossings, ORBIT %0d, ring %0d bits", name, line_count, orbit, RING_LEN);
    if (line_count == 0 || orbit == 0) fail($sformatf("case %s did not load", name));
  endtask

  // =========================================================================
  // Scoreboard state
  // =========================================================================

  typedef struct {
    int           first_edge;
    logic [63:0]  object;
    logic [287:0] jets;
  } crossing_t;

  typedef struct {
    bit           written;
    int           tag;
    logic [351:0] body;
  } record_t;

  int           errors = 0;
  int           edge_count = 0;
  logic [5:0]   rst_history = '0;
  int           last_accept = -1;
  logic [1:0]   first_history = '0;
  bit           drop_pending = 1'b0;
  crossing_t    inflight[$];

  record_t      memory [POSITIONS];
  bit           address_written [POSITIONS];
  bit           has_record = 1'b0;
  int           newest_id = 0;
  int           newest_position = 0;

  int           request_queue[$];
  bit           pending_valid = 1'b0;
  int           pending_id = 0;
  bit           overflow_sticky = 1'b0;
  bit           stream_active = 1'b0;
  int           stream_issue = 0;
  int           stream_beat = 0;
  logic [383:0] stream_word = '0;

  // Configuration as seen by the core: 0 low, 1 high, 2 changing
  int           cfg_state = 2;
  int           cfg_target = 0;
  int           cfg_settle = 32'h7fffffff;
  bit           checking = 1'b0;

  // Ring model: circular buffer, ring_top holds the bit on ring_out
  bit           ring_bits  [RING_LEN];
  bit           ring_known [RING_LEN];
  int           ring_top = 0;
  bit           ring_reset_q = 1'b0;
  int           ring_count = 0;
  bit           ring_flag = 1'b0;
  int           ring_shifts = 0;

  // Outcome counters
  int           crossings_accepted = 0;
  int           objects_seen = 0;
  int           first_object_edge = -1;
  int           last_object_edge = -1;
  int           latency_min = 32'h7fffffff;
  int           latency_max = 0;
  int           records_written = 0;
  int           requests_issued = 0;
  int           records_streamed = 0;
  int           count_valid = 0;
  int           count_unavail = 0;
  int           count_mismatch = 0;
  int           count_overflow = 0;
  int           count_drop = 0;
  int           old_age_valid = 0;
  int           old_age_before_wrap = 0;
  int           old_age_after_wrap = 0;
  int           far_steps = 0;
  logic [383:0] seen_word = '0;
  bit           seen_clean = 1'b0;
  int           seen_valid = 0;
  int           seen_unavail = 0;
  int           accepted_edge [int];
  bit           verbose;
  real          ring_phase_time = -1.0;

  // Arrays are cleared here, because gate-level runs fill the rest at random
  task automatic clear_state();
    for (int i = 0; i < POSITIONS; i++) begin
      memory[i]          = '{1'b0, 0, '0};
      address_written[i] = 1'b0;
    end
    for (int i = 0; i < RING_LEN; i++) begin
      ring_bits[i]  = 1'b0;
      ring_known[i] = 1'b0;
    end
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_low_ns;
  real clk_high_ns;
  bit  clk_run = 1'b0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.891;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
  end

  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_run);
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Ring clock phase is chosen off any multiple of the core period
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // =========================================================================
  // Reporting
  // =========================================================================

  int report_base = 0;

  // Counted outcomes pass shown, so they print after a flood of beat errors
  function automatic void fail(string text, bit shown = 1'b0);
    errors++;
    if (errors - report_base <= MAX_REPORTS || shown)
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.3f ns, edge %0d", $realtime, edge_count);
    $display("BENCH FAIL");
    $finish(0);
  end

  // =========================================================================
  // Stimulus plan, driven at the falling edge
  // =========================================================================

  // Beat: valid, first, bcid, data
  logic [109:0] plan_beat     [int];
  logic [11:0]  plan_l1a      [int];
  bit           plan_rst_low  [int];
  bit           plan_not_ready[int];
  logic [63:0]  plan_object   [int];
  int           plan_accept   [int];
  int           plan_line     [int];
  int           reset_until = 32'h7fffffff;
  bit           ready_random = 1'b0;
  logic [31:0]  noise = 32'h2545f491;

  function automatic void plan_crossing(int first_edge, int line, int id, logic [3:0] mask, bit verbatim);
    logic [287:0] jets;
    logic [63:0]  object;
    jets   = crossing_line[line][287:0];
    object = expect_line[line][63:0];
    for (int b = 0; b < 3; b++)
      if (mask[b]) plan_beat[first_edge + b] = {1'b1, b == 0, 12'(id), jets[96*b +: 96]};
    if (verbatim) begin
      plan_object[first_edge] = object;
      plan_accept[first_edge] = int'(expect_line[line][64]);
    end else begin
      // Reused jets under a new ID; err_drop is set when the crossing is accepted
      plan_object[first_edge] = {12'(id), object[51:0]};
      plan_accept[first_edge] = -1;
    end
    plan_line[first_edge] = line;
  endfunction

  function automatic void plan_stray(int edge_number);
    if (plan_beat.exists(edge_number)) fail($sformatf("bench plan: stray beat on a planned beat at edge %0d", edge_number));
    plan_beat[edge_number] = {2'b10, 12'(edge_number), {3{32'(edge_number) ^ 32'h5a5a3c3c}}};
  endfunction

  function automatic void plan_request(int edge_number, int id);
    int e = edge_number;
    while (plan_l1a.exists(e)) e++;
    plan_l1a[e] = 12'(id);
  endfunction

  function automatic void plan_not_ready_window(int from_edge, int to_edge);
    for (int e = from_edge; e <= to_edge; e++) plan_not_ready[e] = 1'b1;
  endfunction

  function automatic int play_case(int start);
    int t = start;
    for (int i = 0; i < line_count; i++) begin
      t += int'(crossing_line[i][319:308]);
      line_edge[i] = t;
      plan_crossing(t, i, line_id(i), crossing_line[i][323:320], 1'b1);
    end
    return t;
  endfunction

  always @(negedge clk) begin
    int next;
    next  = edge_count + 1;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);

    rst_n = !(next <= reset_until || plan_rst_low.exists(next));

    // Idle beats carry junk, so a missing beat must not leak into a record
    if (plan_beat.exists(next))
      {jet_in_valid, jet_in_first, jet_in_bcid, jet_in_data} = plan_beat[next];
    else
      {jet_in_valid, jet_in_first, jet_in_bcid, jet_in_data} = {2'b00, noise[11:0], {3{noise}}};

    l1a_valid = plan_l1a.exists(next);
    l1a_bcid  = l1a_valid ? plan_l1a[next] : noise[27:16];
    ro_ready  = !plan_not_ready.exists(next) && (!ready_random || noise[7:6] != 2'b00);
  end

  // =========================================================================
  // Record positions and requests
  // =========================================================================

  function automatic int wrap_orbit(int value);
    int d = value;
    if (d < 0) d += orbit;
    if (d >= orbit) d -= orbit;
    return d;
  endfunction

  function automatic void write_record(crossing_t crossing);
    int id = int'(crossing.object[63:52]);
    int position;
    int passed;
    if (!has_record) position = 0;
    else position = (newest_position + wrap_orbit(id - newest_id - 1) + 1) & TAG_MASK;
    if (has_record && id - newest_id - 1 >= orbit) far_steps++;

    // Flags of the positions passed over
    if (has_record) begin
      passed = (position - newest_position - 1) & TAG_MASK;
      if (passed >= POSITIONS - 1)
        for (int i = 0; i < POSITIONS; i++) address_written[i] = 1'b0;
      else
        for (int k = 1; k <= passed; k++) address_written[(newest_position + k) % POSITIONS] = 1'b0;
    end

    memory[position % POSITIONS]          = '{1'b1, position, {crossing.object, crossing.jets}};
    address_written[position % POSITIONS] = 1'b1;
    if (verbose) $display("edge %0d: record ID %0d written at position %0d", edge_count, id, position);
    has_record      = 1'b1;
    newest_id       = id;
    newest_position = position;
    records_written++;
  endfunction

  function automatic bit write_due(int edge_number);
    foreach (inflight[i]) if (inflight[i].first_edge + LATENCY == edge_number) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [383:0] evaluate_request(int id);
    int           age;
    int           position;
    bit           unavail;
    bit           mismatch;
    logic [351:0] body;
    record_t      entry;
    unavail  = 1'b1;
    mismatch = 1'b0;
    body     = '0;
    age      = -1;
    if (has_record) begin
      age = wrap_orbit(newest_id - id);
      position = (newest_position - age) & TAG_MASK;
      if (age < POSITIONS && address_written[position % POSITIONS]) begin
        unavail  = 1'b0;
        entry    = memory[position % POSITIONS];
        if (entry.written && entry.tag == position && int'(entry.body[351:340]) == id) body = entry.body;
        else mismatch = 1'b1;
      end
    end
    if (!unavail && !mismatch && age >= 500 && age < POSITIONS) begin
      old_age_valid++;
      if (id > newest_id) old_age_before_wrap++;
      else old_age_after_wrap++;
    end
    requests_issued++;
    return {unavail, mismatch, 1'b0, 5'b0, 12'(id), 12'b0, body};
  endfunction

  // =========================================================================
  // Scoreboard, one step per core edge
  // =========================================================================

  always @(posedge clk) begin
    edge_count++;
    score_edge(edge_count);
  end

  task automatic score_edge(int n);
    bit          port_open;
    bit          reset_hold;
    bit          outputs_cleared;
    bit          expect_object;
    logic [63:0] object;
    int          due_index;
    bit          held_before;
    int          queued_before;

    rst_history     = {rst_history[4:0], rst_n};
    port_open       = &rst_history[3:0];
    reset_hold      = ~&rst_history[4:1];
    outputs_cleared = ~&rst_history[5:2];

    if (cfg_state == 2 && cfg_settle >= 0 && n > cfg_settle) cfg_state = cfg_target;

    if (checking) begin

      // Trigger output
      due_index     = -1;
      expect_object = 1'b0;
      foreach (inflight[i]) if (inflight[i].first_edge + LATENCY == n) due_index = i;
      if (due_index >= 0) begin
        if (cfg_state == 2) fail("bench plan: object due while cfg_ready changes");
        expect_object = (cfg_state == 1);
        object        = inflight[due_index].object;
      end
      if (trig_out_valid !== expect_object) begin
        fail($sformatf("trig_out_valid %b, expected %b", trig_out_valid, expect_object));
      end else if (expect_object && trig_out_data !== object) begin
        fail($sformatf("trig_out_data %h, expected %h (first beat at edge %0d)",
                       trig_out_data, object, inflight[due_index].first_edge));
      end
      if (trig_out_valid === 1'b1) begin
        objects_seen++;
        if (first_object_edge < 0) first_object_edge = n;
        last_object_edge = n;
        if (accepted_edge.exists(int'(trig_out_data[63:52]))) begin
          int latency = n - accepted_edge[int'(trig_out_data[63:52])];
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
        end
      end

      // Readout stream
      if (stream_active && n >= stream_issue + 3) begin
        if (ro_valid !== 1'b1) begin
          seen_clean = 1'b0;
          fail($sformatf("ro_valid %b, expected beat %0d of request %0d issued at edge %0d",
                         ro_valid, stream_beat, int'(stream_word[375:364]), stream_issue));
        end else begin
          seen_word[64*stream_beat +: 64] = ro_data;
          if (ro_data !== stream_word[64*stream_beat +: 64]) begin
            seen_clean = 1'b0;
            fail($sformatf("ro_data beat %0d of request %0d: %h, expected %h", stream_beat,
                           int'(stream_word[375:364]), ro_data, stream_word[64*stream_beat +: 64]));
          end
          if (ro_last !== (stream_beat == 5))
            fail($sformatf("ro_last %b on beat %0d", ro_last, stream_beat));
        end
      end else if (ro_valid !== 1'b0) begin
        fail($sformatf("ro_valid %b with no record expected", ro_valid));
      end
      if (outputs_cleared && ro_last !== 1'b0) fail("ro_last high after reset");
    end

    // Reset hold: state from before is cleared, while transfers sampled at R+4 stand
    if (reset_hold) begin
      inflight.delete();
      request_queue.delete();
      pending_valid   = 1'b0;
      overflow_sticky = 1'b0;
      stream_active   = 1'b0;
      has_record      = 1'b0;
      last_accept     = -1;
      drop_pending    = 1'b0;
      for (int i = 0; i < POSITIONS; i++) address_written[i] = 1'b0;
    end

    // Beats 1 and 2 of crossings in flight
    foreach (inflight[i]) begin
      int           beat = n - inflight[i].first_edge;
      logic [287:0] jets = inflight[i].jets;
      if (beat == 1 && jet_in_valid && !jet_in_first) jets[191:96] = jet_in_data;
      if (beat == 2 && jet_in_valid && !jet_in_first) jets[287:192] = jet_in_data;
      inflight[i].jets = jets;
    end

    // Stray beat: neither of the two samples before it holds a first beat
    if (jet_in_valid === 1'b1 && jet_in_first === 1'b0 && first_history == 2'b00 && port_open && checking) begin
      if (cfg_state == 2) fail("bench plan: stray beat while cfg_ready changes");
      if (verbose) $display("edge %0d: stray beat", n);
      drop_pending = 1'b1;
      count_drop++;
    end

    // First beat
    if (jet_in_valid === 1'b1 && jet_in_first === 1'b1 && checking) begin
      bit accept;
      bit early;
      accept = port_open && cfg_state == 1 && (last_accept < 0 || n - last_accept >= SPACING);
      early  = port_open && cfg_state == 1 && !accept;
      if (port_open && cfg_state == 2) fail("bench plan: first beat while cfg_ready changes");
      if (!plan_object.exists(n)) begin
        fail("bench plan: first beat with no expected object");
      end else begin
        if (plan_accept[n] >= 0 && plan_accept[n] != int'(accept))
          fail($sformatf("reference model and bench disagree on accepting the first beat of line %0d",
                         plan_line[n]));
        if (verbose) $display("edge %0d: first beat ID %0d %s", n, int'(jet_in_bcid), accept ? "accepted" : "not accepted");
        if (early) begin
          drop_pending = 1'b1;
          count_drop++;
        end
        if (accept && plan_accept[n] >= 0 && plan_object[n][48] != drop_pending)
          fail($sformatf("reference model and bench disagree on err_drop of line %0d", plan_line[n]));
        if (accept) begin
          logic [63:0] accepted_object;
          accepted_object     = plan_object[n];
          accepted_object[48] = drop_pending;
          drop_pending        = 1'b0;
          inflight.push_back('{n, accepted_object, {192'b0, jet_in_data}});
          last_accept = n;
          accepted_edge[int'(jet_in_bcid)] = n;
          crossings_accepted++;
        end
      end
    end

    // Record write at E0 + 62
    for (int i = 0; i < inflight.size(); i++) begin
      if (inflight[i].first_edge + LATENCY == n) begin
        write_record(inflight[i]);
        inflight.delete(i);
        break;
      end
    end

    // Readout: beat move, issue, queue entry
    held_before   = stream_active;
    queued_before = request_queue.size();
    if (stream_active && n >= stream_issue + 3 && ro_ready === 1'b1) begin
      if (stream_beat == 5) begin
        stream_active = 1'b0;
        records_streamed++;
        if (seen_clean && seen_word[383:382] === 2'b00) seen_valid++;
        if (seen_clean && seen_word[383] === 1'b1 && seen_word[351:0] === '0) seen_unavail++;
        if (stream_word[383]) count_unavail++;
        else if (stream_word[382]) count_mismatch++;
        else count_valid++;
        if (stream_word[381]) count_overflow++;
      end else begin
        stream_beat++;
      end
    end

    // A record streams from the edge after I + 2, so drops up to that edge are its own
    if (pending_valid) begin
      if (queued_before < QUEUE_DEPTH) request_queue.push_back(pending_id);
      else overflow_sticky = 1'b1;
    end
    if (stream_active && n == stream_issue + 2) begin
      stream_word[381] = overflow_sticky;
      overflow_sticky  = 1'b0;
    end
    if (queued_before > 0 && !held_before && !write_due(n + 1)) begin
      stream_word     = evaluate_request(request_queue.pop_front());
      if (verbose) $display("edge %0d: request %0d issues, status %b", n, int'(stream_word[375:364]), stream_word[383:382]);
      stream_active   = 1'b1;
      stream_issue    = n;
      stream_beat     = 0;
      seen_word       = '0;
      seen_clean      = 1'b1;
    end
    if (verbose && l1a_valid === 1'b1) $display("edge %0d: L1A ID %0d %s", n, int'(l1a_bcid), port_open ? "sampled" : "ignored");
    if (verbose && rst_n !== 1'b1) $display("edge %0d: rst_n low", n);
    pending_valid = port_open && l1a_valid === 1'b1;
    pending_id    = int'(l1a_bcid);
    first_history = {first_history[0], jet_in_valid === 1'b1 && jet_in_first === 1'b1};

    if (rst_history[0] == 1'b0 && checking && write_due(n + 1))
      fail("bench plan: record due in the first edge after a reset sample");
  endtask

  always @(posedge clk)
    if (checking) assert (!$isunknown(trig_out_valid)) else fail("trig_out_valid is unknown after reset");

  // =========================================================================
  // Ring model and configuration checks
  // =========================================================================

  always @(posedge ring_clk) begin
    bit shift;
    bit new_flag;

    if (ring_known[ring_top] && ring_out !== ring_bits[ring_top])
      fail($sformatf("ring_out %b, expected %b after %0d shifts", ring_out, ring_bits[ring_top], ring_shifts));

    shift = ring_en === 1'b1 && ring_reset_q;
    if (shift) begin
      assert (inflight.size() == 0)
        else fail($sformatf("configuration shifted while the crossing of edge %0d is in flight",
                            inflight[0].first_edge));
      ring_bits[ring_top]  = ring_in;
      ring_known[ring_top] = 1'b1;
      ring_top             = (ring_top + 1) % RING_LEN;
      ring_shifts++;
    end

    if (ring_rst_n !== 1'b1) begin
      ring_count = 0;
      ring_flag  = 1'b0;
      // The flag clears at this edge or the next, so the settle time starts one ring edge later
      if (cfg_state != 0) begin
        cfg_state  = 2;
        cfg_target = 0;
        cfg_settle = -1;
      end
    end else begin
      if (cfg_state == 2 && cfg_settle < 0) cfg_settle = edge_count + SETTLE_EDGES;
      if (shift) begin
        ring_count = (ring_count + 1) % RING_LEN;
        new_flag   = (ring_count == 0);
        if (new_flag != ring_flag) begin
          cfg_state  = 2;
          cfg_target = int'(new_flag);
          cfg_settle = edge_count + SETTLE_EDGES;
        end
        ring_flag = new_flag;
      end
    end
    ring_reset_q = ring_rst_n === 1'b1;
  end

  // =========================================================================
  // Sequencing helpers
  // =========================================================================

  function automatic int now();
    return edge_count;
  endfunction

  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(posedge clk);
  endtask

  task automatic wait_cfg(int value);
    int limit = edge_count + 400;
    while (cfg_state != value && edge_count < limit) @(posedge clk);
    if (cfg_state != value) fail($sformatf("configuration did not settle to %0d", value));
  endtask

  task automatic wait_idle(int after_edge);
    int limit = after_edge + 4000;
    wait_edge(after_edge);
    while ((inflight.size() > 0 || request_queue.size() > 0 || stream_active || pending_valid)
           && edge_count < limit)
      @(posedge clk);
    if (edge_count >= limit) fail("readout did not drain");
    wait_edge(edge_count + 4);
  endtask

  task automatic ring_fall();
    @(negedge ring_clk);
    ring_phase_time = $realtime;
  endtask

  task automatic ring_reset_pulse(int cycles = 2);
    ring_fall();
    ring_en    = 1'b0;
    ring_rst_n = 1'b0;
    repeat (cycles) ring_fall();
    ring_rst_n = 1'b1;
    ring_fall();
  endtask

  // Source 0 shifts config.mem, 1 its inverse, 2 ring_out looped back
  task automatic ring_shift(int first, int count, int source);
    if ($realtime != ring_phase_time) ring_fall();
    for (int k = 0; k < count; k++) begin
      ring_en = 1'b1;
      case (source)
        0:       ring_in = config_bits[first + k];
        1:       ring_in = ~config_bits[first + k];
        default: begin
          if (ring_out !== config_bits[first + k])
            fail($sformatf("read-back bit %0d: ring_out %b, config %b", first + k, ring_out,
                           config_bits[first + k]));
          ring_in = ring_out;
        end
      endcase
      ring_fall();
    end
    ring_en = 1'b0;
  endtask

  task automatic start_up(string name);
    load_case(name);
    scan_en    = 1'b0;
    scan_in    = '0;
    ring_en    = 1'b0;
    ring_in    = 1'b0;
    ring_rst_n = 1'b0;
    clk_run    = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    ring_reset_pulse();

    // Core clock held low during the load
    clk_run = 1'b0;
    ring_shift(0, RING_LEN, 0);
    clk_run = 1'b1;
    reset_until = edge_count + 2;
    wait_cfg(1);
    wait_edge(edge_count + 8);
  endtask

  task automatic reload(string name);
    load_case(name);
    ring_reset_pulse();
    clk_run = 1'b0;
    ring_shift(0, RING_LEN, 0);
    clk_run = 1'b1;
    wait_cfg(1);
    wait_edge(edge_count + 8);
  endtask

  task automatic request_each_line(int delay);
    for (int i = 0; i < line_count; i++) plan_request(line_edge[i] + LATENCY + delay, line_id(i));
  endtask

  task automatic play_data_case(int delay);
    int last;
    last = play_case(now() + 10);
    request_each_line(delay);
    wait_idle(last + LATENCY + 2 * SPACING);
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  task automatic run_workload();
    int valid_slots;
    int cycles_per_crossing;
    int traffic_start_ns;
    start_up("workload");

    // Power window: crossings and readout, after the ring load
    traffic_start_ns = int'($realtime);
    play_data_case(6);
    $display("FIGURE traffic_start_ns %0d", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    if (objects_seen != line_count) fail($sformatf("%0d objects for %0d crossings", objects_seen, line_count));
    if (latency_min != latency_max) fail("latency is not constant");

    // Triplets scored per crossing: the slots 8c + t below N_TRIPLETS over
    // every slot c and tile t. Each crossing gets all of them when its object
    // follows the previous one after exactly N_SLOTS cycles, so the figure
    // is scaled by the objects that came out against the crossings sent.
    valid_slots = 0;
    for (int c = 0; c < N_SLOTS; c++)
      for (int t = 0; t < N_TILES; t++)
        if (8 * c + t < N_TRIPLETS) valid_slots++;
    cycles_per_crossing = (objects_seen > 1)
                        ? (last_object_edge - first_object_edge + (objects_seen - 1) / 2) / (objects_seen - 1)
                        : 0;
    if (cycles_per_crossing != SPACING) fail($sformatf("%0d cycles between objects", cycles_per_crossing));
    $display("FIGURE cycles_per_crossing %0d", cycles_per_crossing);
    $display("FIGURE triplets_per_crossing %0d",
             (cycles_per_crossing == SPACING) ? valid_slots * objects_seen / line_count : 0);
    $display("FIGURE max_latency_cycles %0d", latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_data(string name);
    start_up(name);
    play_data_case(6);
  endtask

  task automatic run_errors();
    int e;
    int drops;
    start_up("errors");
    ready_random = 1'b1;
    play_data_case(6);

    // Stray beats after a beat 2, alone, after a missing beat 1 and next to a first beat
    drops = count_drop;
    e = now() + 10;
    plan_crossing(e, 0, 240, 4'b0111, 1'b0);
    plan_stray(e + 3);
    plan_crossing(e + 28, 4, 241, 4'b0111, 1'b0);
    plan_stray(e + 45);
    plan_crossing(e + 56, 21, 242, 4'b0101, 1'b0);
    plan_crossing(e + 84, 6, 243, 4'b0111, 1'b0);
    plan_stray(e + 111);
    plan_crossing(e + 112, 9, 244, 4'b0111, 1'b0);
    plan_crossing(e + 140, 12, 245, 4'b0111, 1'b0);
    for (int k = 0; k < 6; k++) plan_request(e + 28 * k + LATENCY + 6, 240 + k);
    wait_idle(e + 140 + LATENCY + 40);
    if (count_drop - drops != 3) fail($sformatf("%0d stray beats counted, expected 3", count_drop - drops));
  endtask

  task automatic run_sparse();
    run_data("sparse");
    reload("carry");
    play_data_case(6);
  endtask

  task automatic run_ties();
    start_up("ties");
    play_data_case(6);
    reload("ties_two");
    play_data_case(9);
    reload("stress");
    play_data_case(7);
  endtask

  task automatic run_readout();
    int last;
    int start;
    int newest;
    start_up("gaps");
    last = play_case(now() + 10);

    // During traffic: age 0, the ID below (skipped or not), then age 4 or an ID not yet written
    for (int i = 0; i < line_count; i++) begin
      int w = line_edge[i] + LATENCY;
      plan_request(w + 3, line_id(i));
      plan_request(w + 12, wrap_orbit(line_id(i) - 1));
      if (i % 2 == 0 && i >= 4) plan_request(w + 21, line_id(i - 4));
      else plan_request(w + 21, wrap_orbit(line_id(i) + 1));
    end
    wait_idle(last + LATENCY + SPACING);

    // Every line, skipped, expired and future IDs, one request every 16 edges
    newest = line_id(line_count - 1);
    start  = now() + 10;
    for (int i = 0; i < line_count; i++) plan_request(start + 16 * i, line_id(line_count - 1 - i));
    start += 16 * line_count;
    begin
      int skipped [8] = '{102, 105, 129, 202, 299, 513, 514, 1023};
      for (int k = 0; k < 8; k++) plan_request(start + 16 * k, skipped[k]);
    end
    start += 16 * 8;
    plan_request(start,      wrap_orbit(newest - 511));
    plan_request(start + 16, wrap_orbit(newest - 512));
    plan_request(start + 32, wrap_orbit(newest - 600));
    plan_request(start + 48, wrap_orbit(newest + 1));
    plan_request(start + 64, orbit - 1);
    wait_idle(start + 80);

    // Overflow: one record held by ro_ready, eight queued, four dropped
    start = now() + 10;
    plan_not_ready_window(start, start + 60);
    plan_request(start + 2, newest);
    for (int i = 0; i < 12; i++) plan_request(start + 12 + i, line_id(i % line_count));
    plan_request(start + 200, line_id(0));
    wait_idle(start + 220);

    // Exactly eight queued behind a held record, which releases its beat 5 at
    // edge start + 46, so the next request issues at I = start + 47. Drops then
    // land at I, at I + 2 and at I + 3.
    for (int drop = 0; drop < 3; drop++) begin
      start = now() + 10;
      plan_not_ready_window(start, start + 40);
      plan_request(start + 2, newest);
      for (int i = 0; i < 8; i++) plan_request(start + 12 + i, line_id(i % line_count));
      case (drop)
        0: plan_request(start + 46, line_id(1));
        1: begin
          plan_request(start + 47, line_id(1));
          plan_request(start + 48, line_id(2));
        end
        default: begin
          plan_request(start + 47, line_id(1));
          plan_request(start + 49, line_id(2));
        end
      endcase
      wait_idle(start + 160);
    end

    // Back-pressure on every beat
    ready_random = 1'b1;
    start = now() + 10;
    for (int i = 0; i < line_count; i++) plan_request(start + 14 * i, line_id(i));
    wait_idle(start + 14 * line_count + 10);
    ready_random = 1'b0;
    if (count_overflow != 4) fail($sformatf("%0d records flagged overflow, expected 4", count_overflow));
  endtask

  task automatic run_orbit();
    int last;
    int planned;
    int base_id;
    int base_edge;
    start_up("orbit");
    last = play_case(now() + 10);

    // Ages 500 to 511 from positions 511 on, and one age of 512 in every twelve
    planned = 0;
    for (int i = 511; i < line_count; i++) begin
      int w = line_edge[i] + LATENCY;
      plan_request(w + 4, wrap_orbit(line_id(i) - (500 + i % 12)));
      planned++;
      if (i % 12 == 0) plan_request(w + 16, wrap_orbit(line_id(i) - 512));
    end

    // One crossing 485 IDs on puts IDs written after the wrap at ages 500 to 511
    base_id   = wrap_orbit(line_id(line_count - 1) + 485);
    base_edge = last + 40;
    plan_crossing(base_edge, 0, base_id, 4'b0111, 1'b0);
    for (int a = 500; a <= 512; a++) plan_request(base_edge + LATENCY + 4 + 12 * (a - 500), wrap_orbit(base_id - a));
    planned += 12;
    wait_idle(base_edge + LATENCY + 200);

    $display("orbit: %0d requests at ages 500 to 511 returned unflagged, %0d across the wrap, %0d on one side",
             old_age_valid, old_age_before_wrap, old_age_after_wrap);
    if (old_age_valid != planned) fail($sformatf("%0d of %0d old requests unflagged", old_age_valid, planned));
    if (old_age_before_wrap == 0 || old_age_after_wrap == 0) fail("ages 500 to 511 not reached across the wrap and after it");
    run_far_ahead();
  endtask

  // IDs above ORBIT, three of them more than ORBIT ahead of the newest record
  task automatic run_far_ahead();
    int last;
    int start;
    reload("far_ahead");
    last = play_case(now() + 10);

    // Own ID, then the two IDs before it
    for (int i = 0; i < line_count; i++) begin
      int w = line_edge[i] + LATENCY;
      plan_request(w + 3, line_id(i));
      if (i >= 1) plan_request(w + 12, line_id(i - 1));
      if (i >= 2) plan_request(w + 21, line_id(i - 2));
    end
    wait_idle(last + LATENCY + SPACING);

    // Every line again from the newest record
    start = now() + 10;
    for (int i = 0; i < line_count; i++) plan_request(start + 16 * i, line_id(line_count - 1 - i));
    wait_idle(start + 16 * line_count);

    $display("orbit: %0d records placed more than ORBIT ahead of the newest", far_steps);
    if (far_steps != 3) fail($sformatf("%0d records placed more than ORBIT ahead, expected 3", far_steps));
  endtask

  // =========================================================================
  // Position wrap and skipped positions
  // =========================================================================

  // Line 0 is played WRAP_REPEATS times, one ORBIT step apart, up to
  // position 4095 x 4096. Lines 1 and 2 then take positions 2^24 - 2 and
  // 2^24 - 1, and the count wraps to 0 at line 3.
  task automatic run_wrap();
    int t;
    int planned;
    int returned;
    int expected;
    int fresh;
    start_up("wrap");

    // Each repeat moves the address down by one, so the age-0 requests of
    // the first 512 repeats read a fresh record at every address
    t = now() + 10;
    for (int k = 0; k < WRAP_REPEATS; k++) begin
      plan_crossing(t, 0, line_id(0), crossing_line[0][323:320], 1'b1);
      if (k < POSITIONS) plan_request(t + LATENCY + 4, line_id(0));
      t += SPACING;
    end
    fresh = seen_valid;
    for (int i = 1; i < line_count; i++) begin
      line_edge[i] = t;
      plan_crossing(t, i, line_id(i), crossing_line[i][323:320], 1'b1);
      t += SPACING;
    end

    // Lines 1 and 2 from every record after the wrap, ages 1 to 12
    planned = 0;
    for (int i = 3; i < line_count; i++) begin
      int w = line_edge[i] + LATENCY;
      plan_request(w + 4, line_id(1));
      plan_request(w + 14, line_id(2));
      planned += 2;
    end

    wait_edge(line_edge[1] - SPACING + LATENCY + 40);
    $display("wrap: %0d of %0d age-0 requests returned their records, one at each address",
             seen_valid - fresh, POSITIONS);
    if (seen_valid - fresh != POSITIONS)
      fail($sformatf("%0d of %0d age-0 requests returned their records", seen_valid - fresh, POSITIONS), 1'b1);
    returned = seen_valid;
    expected = count_valid;

    wait_edge(line_edge[1] + LATENCY + 1);
    if (newest_position != TAG_MASK - 1)
      fail($sformatf("bench plan: line 1 written at position %0d, expected %0d", newest_position, TAG_MASK - 1));
    wait_edge(line_edge[3] + LATENCY + 1);
    if (newest_position != 0)
      fail($sformatf("bench plan: line 3 written at position %0d, expected 0", newest_position));
    wait_idle(t + LATENCY);

    $display("wrap: %0d of %0d requests across the position wrap returned their records",
             seen_valid - returned, planned);
    if (count_valid - expected != planned)
      fail($sformatf("bench plan: %0d of %0d requests across the wrap expected with data",
                     count_valid - expected, planned));
    if (seen_valid - returned != planned)
      fail($sformatf("%0d of %0d requests across the position wrap returned their records",
                     seen_valid - returned, planned), 1'b1);
  endtask

  // Lines 0 to 9 take positions 0 to 9, and line 10 repeats ID 9
  // SKIP_REPEATS times, each a step of ORBIT, up to position 2^24 + 9. The
  // records of positions 0 to 8 keep tags and IDs equal to those asked for.
  task automatic run_skipped();
    int e;
    int t;
    int w;
    int last;
    int refused;
    int expected;
    int ages [4] = '{1, 2, 4, 9};

    // Error lines restart here, so those of this input print after the last
    report_base = errors;
    reload("skipped");
    e = now() + 10;
    plan_rst_low[e] = 1'b1;

    t = e + 10;
    last = line_count - 1;
    for (int i = 0; i < last; i++) begin
      plan_crossing(t, i, line_id(i), crossing_line[i][323:320], 1'b1);
      t += SPACING;
    end
    for (int k = 0; k < SKIP_REPEATS; k++) begin
      plan_crossing(t, last, line_id(last), crossing_line[last][323:320], 1'b1);
      t += SPACING;
    end

    w = t - SPACING + LATENCY;
    foreach (ages[k]) plan_request(w + 4 + 12 * k, wrap_orbit(line_id(last) - ages[k]));
    refused  = seen_unavail;
    expected = count_unavail;
    wait_idle(w + 60);

    if (newest_position != last - 1)
      fail($sformatf("bench plan: newest record at position %0d, expected %0d", newest_position, last - 1));
    $display("skipped: %0d of %0d requests for skipped positions answered unavailable with no data",
             seen_unavail - refused, $size(ages));
    if (count_unavail - expected != $size(ages))
      fail($sformatf("bench plan: %0d of %0d requests for skipped positions expected unavailable",
                     count_unavail - expected, $size(ages)));
    if (seen_unavail - refused != $size(ages))
      fail($sformatf("%0d of %0d requests for skipped positions answered unavailable with no data",
                     seen_unavail - refused, $size(ages)), 1'b1);
  endtask

  task automatic run_collide();
    int e;
    int r;
    int w;
    start_up("workload");

    // Reset between a crossing's first beat and its result: no record
    e = now() + 10;
    plan_crossing(e,      0, 300, 4'b0111, 1'b0);
    plan_crossing(e + 28, 1, 301, 4'b0111, 1'b0);
    plan_crossing(e + 56, 2, 302, 4'b0111, 1'b0);
    r = e + 100;
    plan_rst_low[r] = 1'b1;
    plan_crossing(r + 4,  0, 300, 4'b0111, 1'b0);
    plan_crossing(r + 32, 1, 301, 4'b0111, 1'b0);
    plan_crossing(r + 60, 3, 303, 4'b0111, 1'b0);
    w = r + 60 + LATENCY;
    plan_request(w + 4,  302);
    plan_request(w + 20, 301);
    plan_request(w + 36, 300);
    plan_request(w + 52, 303);
    wait_idle(w + 70);
    if (count_unavail != 1) fail("the request for the lost crossing was not flagged unavailable");

    // Age 511 read first at once, then late behind a held record
    e = now() + 10;
    plan_crossing(e,      4, 100, 4'b0111, 1'b0);
    plan_crossing(e + 28, 5, 611, 4'b0111, 1'b0);
    w = e + 28 + LATENCY;
    plan_request(w + 4, 100);
    plan_not_ready_window(w + 20, w + 100);
    plan_request(w + 20, 611);
    plan_request(w + 26, 100);
    plan_crossing(e + 56, 6, 612, 4'b0111, 1'b0);
    plan_crossing(e + 84, 7, 614, 4'b0111, 1'b0);
    plan_request(w + 140, 613);
    plan_request(w + 156, 612);
    wait_idle(w + 180);

    // Requests landing around the write of the crossing they ask for
    e = now() + 10;
    for (int k = 0; k < 12; k++) begin
      plan_crossing(e + 28 * k, 8 + k, 700 + k, 4'b0111, 1'b0);
      plan_request(e + 28 * k + LATENCY - 6 + (k % 9), 700 + k);
    end
    wait_idle(e + 28 * 12 + LATENCY + 20);
  endtask

  task automatic run_rst_core();
    int e;
    int r;
    int unavail;
    int mismatch;
    int valid;
    start_up("reset");

    // One-cycle reset with two crossings in flight and a record held
    e = now() + 10;
    for (int k = 0; k < 6; k++) begin
      plan_crossing(e + 28 * k, k, k, 4'b0111, 1'b0);
      plan_request(e + 28 * k + LATENCY + 4, k);
    end
    r = e + 28 * 5 + 10;
    plan_request(r - 7, 2);
    plan_request(r - 1, 1);
    plan_not_ready_window(r - 3, r + 5);
    plan_rst_low[r] = 1'b1;

    // Transfers at R+3 are ignored, those at R+4 accepted
    plan_crossing(r + 3, 6, 6, 4'b0001, 1'b0);
    plan_request(r + 3, 3);
    plan_crossing(r + 4, 7, 7, 4'b0111, 1'b0);
    plan_request(r + 4, 4);
    for (int k = 1; k <= 5; k++) begin
      plan_crossing(r + 4 + 28 * k, 7 + k, 7 + k, 4'b0111, 1'b0);
      plan_request(r + 4 + 28 * k + LATENCY + 4, 7 + k);
      plan_request(r + 4 + 28 * k + LATENCY + 14, k);
    end
    plan_request(r + 4 + 28 * 5 + LATENCY + 22, 5);
    plan_request(r + 4 + 28 * 5 + LATENCY + 30, 20);
    wait_idle(r + 4 + 28 * 5 + LATENCY + 40);

    // Five-cycle reset with the queue full of requests
    e = now() + 10;
    for (int k = 0; k < 4; k++) plan_crossing(e + 28 * k, 13 + k, 13 + k, 4'b0111, 1'b0);
    r = e + 28 * 3 + 20;
    plan_not_ready_window(r - 40, r + 20);
    for (int k = 0; k < 6; k++) plan_request(r - 30 + k, 13 + k % 2);
    for (int k = 0; k < 5; k++) plan_rst_low[r + k] = 1'b1;
    plan_crossing(r + 7, 17, 17, 4'b0001, 1'b0);
    plan_crossing(r + 8, 18, 18, 4'b0111, 1'b0);
    plan_request(r + 8, 18);
    plan_request(r + 8 + LATENCY + 4, 18);
    plan_request(r + 8 + LATENCY + 16, 16);
    plan_request(r + 8 + LATENCY + 28, 19);
    wait_idle(r + 8 + LATENCY + 40);

    // Positions 1 to 5 written before a reset keep their tags and IDs. After
    // it, IDs 18, 20 and 23 take positions 0, 2 and 5, so positions 1, 3 and
    // 4 hold the matching old records in addresses not written since then.
    e = now() + 10;
    for (int k = 0; k < 5; k++) plan_crossing(e + 28 * k, 19 + k, 19 + k, 4'b0111, 1'b0);
    r = e + 28 * 4 + LATENCY + 10;
    plan_rst_low[r] = 1'b1;

    // A stray beat sampled in reset is ignored, so ID 18 has no err_drop
    plan_stray(r + 3);
    plan_crossing(r + 4,  18, 18, 4'b0111, 1'b0);
    plan_crossing(r + 32, 20, 20, 4'b0111, 1'b0);
    plan_crossing(r + 60, 23, 23, 4'b0111, 1'b0);
    begin
      int wanted [4] = '{19, 20, 21, 22};
      for (int k = 0; k < 4; k++) plan_request(r + 60 + LATENCY + 4 + 12 * k, wanted[k]);
    end

    // ID 538 steps to position 520, one lap past 8. Positions 512 and 514
    // fall on addresses written since the reset at positions 0 and 2, but the
    // step passes over 514 positions and clears every flag but that of 520.
    plan_crossing(r + 172, 0, 538, 4'b0111, 1'b0);
    begin
      int wanted [8] = '{530, 531, 532, 533, 537, 538, 23, 520};
      for (int k = 0; k < 8; k++) plan_request(r + 172 + LATENCY + 4 + 12 * k, wanted[k]);
    end
    unavail  = count_unavail;
    mismatch = count_mismatch;
    valid    = count_valid;
    wait_idle(r + 172 + LATENCY + 110);
    if (count_unavail - unavail != 10 || count_mismatch - mismatch != 0 || count_valid - valid != 2)
      fail($sformatf("after the second reset: %0d unavailable, %0d mismatched, %0d valid, expected 10, 0, 2",
                     count_unavail - unavail, count_mismatch - mismatch, count_valid - valid));

    // One-cycle reset at every offset from a crossing's object, with records
    // streaming, transfers sampled at R+1 to R+3 and a crossing at R+4
    for (int offset = 0; offset < SPACING; offset++) begin
      int id = 100 + 8 * offset;
      if (offset == 1) continue;
      e = now() + 10;
      r = e + LATENCY - 2 + offset;
      for (int k = 0; k < 4; k++) begin
        if (e + 28 * k + 2 >= r) break;
        plan_crossing(e + 28 * k, k, id + k, 4'b0111, 1'b0);
        plan_request(e + 28 * k + LATENCY + 1, id + k);
      end
      plan_rst_low[r] = 1'b1;
      plan_crossing(r + 1, 4, id + 4, 4'b0111, 1'b0);
      plan_request(r + 2, id);
      plan_request(r + 3, id + 4);
      plan_crossing(r + 4, 5, id + 5, 4'b0111, 1'b0);
      plan_crossing(r + 32, 6, id + 6, 4'b0111, 1'b0);
      plan_request(r + 4, id + 1);
      plan_request(r + 32 + LATENCY + 2, id + 5);
      plan_request(r + 32 + LATENCY + 12, id + 6);
      plan_request(r + 32 + LATENCY + 22, id);
      wait_idle(r + 32 + LATENCY + 30);
    end

    // Written flags: after a reset, positions 0 and 511 are written and every
    // address between them is unavailable
    e = now() + 10;
    plan_rst_low[e] = 1'b1;
    plan_crossing(e + 4,  7, 1000, 4'b0111, 1'b0);
    plan_crossing(e + 32, 8, 1511, 4'b0111, 1'b0);
    unavail = count_unavail;
    valid   = count_valid;
    for (int a = 0; a < POSITIONS; a++) plan_request(e + 32 + LATENCY + 2 + 10 * a, 1511 - a);
    wait_idle(e + 32 + LATENCY + 10 * POSITIONS + 20);
    if (count_unavail - unavail != POSITIONS - 2 || count_valid - valid != 2)
      fail($sformatf("flag sweep: %0d unavailable, %0d valid, expected %0d and 2",
                     count_unavail - unavail, count_valid - valid, POSITIONS - 2));
  endtask

  task automatic run_rst_ring();
    int e;
    int partial;
    int shifted;
    start_up("reset");
    e = now() + 10;
    for (int k = 0; k < 3; k++) plan_crossing(e + 28 * k, k, k, 4'b0111, 1'b0);
    wait_idle(e + 28 * 3 + LATENCY);

    // Inverted partial load, then a ring reset in mid-load with ring_en high
    partial = RING_LEN / 2;
    ring_reset_pulse();
    clk_run = 1'b0;
    ring_shift(0, partial - 10, 1);
    clk_run = 1'b1;
    e = now() + 10;
    for (int k = 0; k < 12; k++) plan_crossing(e + 28 * k, 3 + k, 3 + k, 4'b0111, 1'b0);
    ring_shift(partial - 10, 10, 1);
    ring_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ring_en = 1'b1;
      ring_in = noise[3];
      ring_fall();
    end
    ring_rst_n = 1'b1;
    ring_en    = 1'b0;
    ring_fall();
    wait_edge(e + 28 * 12);
    if (objects_seen != 3) fail("trigger object while the ring was loading");

    // Full reload; the core runs where a ring control that kept counting would finish
    shifted = partial + 1;
    clk_run = 1'b0;
    ring_shift(0, RING_LEN - shifted - 10, 0);
    clk_run = 1'b1;
    e = now() + 10;
    for (int k = 0; k < 12; k++) plan_crossing(e + 28 * k, 3 + k, 3 + k, 4'b0111, 1'b0);
    ring_shift(RING_LEN - shifted - 10, 20, 0);
    clk_run = 1'b0;
    ring_shift(RING_LEN - shifted + 10, shifted - 30, 0);
    clk_run = 1'b1;
    ring_shift(RING_LEN - 20, 20, 0);
    wait_cfg(1);
    e = now() + 10;
    for (int k = 0; k < 3; k++) plan_crossing(e + 28 * k, 15 + k, 15 + k, 4'b0111, 1'b0);
    wait_idle(e + 28 * 3 + LATENCY);
    if (objects_seen != 6) fail($sformatf("%0d objects after the reload, expected 6", objects_seen));

    // Read back through ring_out looped to ring_in
    clk_run = 1'b0;
    ring_shift(0, RING_LEN, 2);
    clk_run = 1'b1;
    wait_cfg(1);
    e = now() + 10;
    for (int k = 0; k < 3; k++) plan_crossing(e + 28 * k, 18 + k, 18 + k, 4'b0111, 1'b0);
    wait_idle(e + 28 * 3 + LATENCY);
    if (objects_seen != 9) fail($sformatf("%0d objects after the read-back, expected 9", objects_seen));
  endtask

  task automatic run_ring_busy();
    int e;
    start_up("reset");
    e = now() + 10;
    for (int k = 0; k < 4; k++) begin
      plan_crossing(e + 28 * k, k, k, 4'b0111, 1'b0);
      plan_request(e + 28 * k + LATENCY + 4, k);
    end

    // Ring reset with one crossing in flight, which then has a record but no object.
    // The first beat leads the ring edge that samples ring_rst_n low by about 15
    // edges, so cfg_ready has settled low well before its object is due.
    wait_edge(e + 28 * 3 + 40);
    ring_fall();
    e = now() + 18;
    plan_crossing(e, 4, 4, 4'b0111, 1'b0);
    ring_reset_pulse(1);
    wait_cfg(0);
    e = now() + 10;
    for (int k = 0; k < 4; k++) plan_crossing(e + 28 * k, 5 + k, 5 + k, 4'b0111, 1'b0);
    plan_request(e + 28 * 2, 4);
    wait_idle(e + 28 * 4);

    // Reload with the core clock running at both ends of the load
    e = now() + 6;
    for (int k = 0; k < 12; k++) plan_crossing(e + 28 * k, 9 + k, 9 + k, 4'b0111, 1'b0);
    ring_shift(0, 20, 0);
    clk_run = 1'b0;
    ring_shift(20, RING_LEN - 40, 0);
    clk_run = 1'b1;
    e = now() + 6;
    for (int k = 0; k < 12; k++) plan_crossing(e + 28 * k, 9 + k, 100 + k, 4'b0111, 1'b0);
    ring_shift(RING_LEN - 20, 20, 0);
    wait_cfg(1);

    // Accepted again; the discarded IDs have no record
    e = now() + 10;
    for (int k = 0; k < 3; k++) plan_crossing(e + 28 * k, 21 + k, 21 + k, 4'b0111, 1'b0);
    plan_request(e + 2 * 28 + LATENCY + 4, 23);
    plan_request(e + 2 * 28 + LATENCY + 16, 9);
    plan_request(e + 2 * 28 + LATENCY + 28, 4);
    plan_request(e + 2 * 28 + LATENCY + 40, 100);
    wait_idle(e + 2 * 28 + LATENCY + 50);
    if (objects_seen != 7) fail($sformatf("%0d objects, expected 7", objects_seen));
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    clear_state();
    rst_n        = 1'b0;
    jet_in_valid = 1'b0;
    jet_in_first = 1'b0;
    jet_in_data  = '0;
    jet_in_bcid  = '0;
    l1a_valid    = 1'b0;
    l1a_bcid     = '0;
    ro_ready     = 1'b1;
    ring_rst_n   = 1'b0;
    ring_en      = 1'b0;
    ring_in      = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");

    case (test_name)
      "workload": run_workload();
      "errors":   run_errors();
      "sparse":   run_sparse();
      "ties":     run_ties();
      "readout":  run_readout();
      "orbit":    run_orbit();
      "collide":  run_collide();
      "rst_core": run_rst_core();
      "rst_ring": run_rst_ring();
      "ring_busy": run_ring_busy();
      "wrap": begin
        run_wrap();
        run_skipped();
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    if (inflight.size() != 0 || request_queue.size() != 0 || stream_active)
      fail("run ended with work outstanding");
    $display("%s: %0d crossings accepted, %0d objects, %0d records written, %0d streamed",
             test_name, crossings_accepted, objects_seen, records_written, records_streamed);
    $display("%s: records valid %0d, unavailable %0d, mismatched %0d, overflow flags %0d",
             test_name, count_valid, count_unavail, count_mismatch, count_overflow);
    $display("%s: %0d errors at %0.3f us", test_name, errors, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
