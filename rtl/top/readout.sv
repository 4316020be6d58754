// ===========================================================================
// readout.sv : readout buffer, L1A requests and record stream
// ===========================================================================

module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  orbit,

  // Crossings in flight and their results
  input  logic         cross_ready,
  input  logic [287:0] load_jets,
  input  logic [11:0]  cross_bcid,
  input  logic         cross_err_beat,
  input  logic         cross_err_drop,
  input  logic         object_load,
  input  logic [63:0]  object,
  output logic [11:0]  head_bcid,
  output logic         head_err_beat,
  output logic         head_err_drop,

  // Requests and stream
  input  logic         l1a_valid,
  input  logic [11:0]  l1a_bcid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last
);

  localparam int POS_BITS = 24;

  // ---------------------------------------------------------------------
  // Hold FIFO
  // ---------------------------------------------------------------------
  logic [287:0] head_jets;
  logic         record_write;

  hold_fifo u_hold_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (cross_ready),
    .push_jets     (load_jets),
    .push_bcid     (cross_bcid),
    .push_err_beat (cross_err_beat),
    .push_err_drop (cross_err_drop),
    .pop           (record_write),
    .head_jets     (head_jets),
    .head_bcid     (head_bcid),
    .head_err_beat (head_err_beat),
    .head_err_drop (head_err_drop)
  );

  // ---------------------------------------------------------------------
  // Newest record and the position of the next one
  // ---------------------------------------------------------------------
  logic                written_any;
  logic [11:0]         newest_bcid;
  logic [POS_BITS-1:0] newest_pos;

  // Step from the newest ID to the head crossing's ID, modulo the orbit
  logic signed [13:0]  step_raw;
  logic signed [13:0]  step_up;
  logic signed [13:0]  step_down;
  logic signed [13:0]  step;
  logic [POS_BITS-1:0] next_pos;

  // The head crossing and the newest record are stable for at least 26
  // cycles before the record is written, so the position is prepared in a
  // free-running three-stage pipeline. All three step candidates are
  // registered first, and the ORBIT correction is chosen from their signs.
  always_ff @(posedge clk) begin
    step_raw  <= 14'(head_bcid) - 14'(newest_bcid);
    step_up   <= 14'(head_bcid) - 14'(newest_bcid) + 14'(orbit);
    step_down <= 14'(head_bcid) - 14'(newest_bcid) - 14'(orbit);
  end

  always_ff @(posedge clk) begin
    if (step_raw < 14'sd1) begin
      step <= step_up;
    end else if (step_down >= 14'sd1) begin
      step <= step_down;
    end else begin
      step <= step_raw;
    end
    next_pos <= written_any ? newest_pos + POS_BITS'(step) : '0;
  end

  // ---------------------------------------------------------------------
  // Record write, committed one edge before the macros sample it
  // ---------------------------------------------------------------------
  logic                record_clk;
  logic [63:0]         record_object;
  logic [POS_BITS-1:0] record_tag;

  clock_gate u_gate_record (
    .clk       (clk),
    .enable    (object_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  logic [8:0]  newest_base;
  logic [8:0]  commit_base;

  always_ff @(posedge record_clk) begin
    record_object <= object;
    record_tag    <= next_pos;
    newest_bcid   <= head_bcid;
    newest_pos    <= next_pos;
    newest_base   <= next_pos[8:0] - head_bcid[8:0];
  end

  // Positions passed over by the step, free-running like next_pos. A step
  // of 512 or more, or one that wraps back modulo 2^24, passes over every
  // address.
  logic [POS_BITS-1:0] pass_count;
  logic [8:0]          pass_first;
  logic [8:0]          pass_end;
  logic                pass_all;

  assign pass_count = next_pos - newest_pos - POS_BITS'(1);

  always_ff @(posedge clk) begin
    pass_first <= newest_pos[8:0] + 9'd1;
    pass_end   <= next_pos[8:0];
    pass_all   <= pass_count >= POS_BITS'(511);
  end

  // Base of the record about to be written, free-running
  always_ff @(posedge clk) begin
    commit_base <= next_pos[8:0] - head_bcid[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_any  <= 1'b0;
      record_write <= 1'b0;
    end else begin
      written_any  <= written_any | object_load;
      record_write <= object_load;
    end
  end

  // ---------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------
  logic        l1a_valid_port;
  logic [11:0] l1a_bcid_port;

  always_ff @(posedge clk) begin
    l1a_valid_port <= l1a_valid;
    l1a_bcid_port  <= l1a_bcid;
  end

  logic        queue_not_empty;
  logic        queue_dropped;
  logic [11:0] request_bcid;
  logic        issue;

  l1a_queue u_l1a_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (l1a_valid_port),
    .request_bcid (l1a_bcid_port),
    .pop          (issue),
    .not_empty    (queue_not_empty),
    .dropped      (queue_dropped),
    .head_bcid    (request_bcid)
  );

  // ---------------------------------------------------------------------
  // Request evaluation, prepared two edges before issue
  // ---------------------------------------------------------------------
  // The age arithmetic and the 512:1 flag read do not fit in one cycle, so
  // both are split over the two edges before issue. The first stage works
  // for the newest record and for one committed at the next edge, and the
  // second picks one by record_write. The request that can issue next is
  // the queue head, or the request entering an empty queue.
  //
  // Age a and the address of v - a, from the newest ID and from
  // base = (v - ID) mod 512, so the address needs no subtraction after the
  // ORBIT correction.
  function automatic logic [21:0] back_request(
    input logic [11:0] newer,
    input logic [8:0]  base,
    input logic [11:0] older,
    input logic [11:0] length
  );
    logic signed [13:0] distance;
    logic signed [13:0] wrap_down;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [13:0] wrap_up;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]         address;
    logic [8:0]         address_up;
    logic [8:0]         address_down;

    distance     = 14'(newer) - 14'(older);
    wrap_up      = distance + 14'(length);
    wrap_down    = distance - 14'(length);
    address      = base + older[8:0];
    address_up   = address - length[8:0];
    address_down = address + length[8:0];

    if (distance < 0) begin
      return {wrap_up[12:0], address_up};
    end else if (wrap_down >= 0) begin
      return {wrap_down[12:0], address_down};
    end
    return {distance[12:0], address};
  endfunction

  logic [11:0]        ahead_bcid;
  logic [21:0]        early_newest;
  logic [21:0]        early_commit;
  logic signed [12:0] age_newest;
  logic signed [12:0] age_commit;
  logic [8:0]         lookup_addr_newest;
  logic [8:0]         lookup_addr_commit;

  assign ahead_bcid   = queue_not_empty ? request_bcid : l1a_bcid_port;
  assign early_newest = back_request(newest_bcid, newest_base, ahead_bcid, orbit);
  assign early_commit = back_request(head_bcid, commit_base, ahead_bcid, orbit);

  always_ff @(posedge clk) begin
    {age_newest, lookup_addr_newest} <= early_newest;
    {age_commit, lookup_addr_commit} <= early_commit;
  end

  // Second stage, newest_pos already holds a record committed at the last edge
  logic signed [12:0]  age;
  logic [8:0]          lookup_addr;
  logic                address_written;
  logic                borrow;
  logic                available;
  logic [POS_BITS-1:0] read_pos;

  assign age         = record_write ? age_commit : age_newest;
  assign lookup_addr = record_write ? lookup_addr_commit : lookup_addr_newest;

  written_flags u_written_flags (
    .clk          (clk),
    .rst_n        (rst_n),
    .set          (object_load),
    .set_addr     (next_pos[8:0]),
    .pass_first   (pass_first),
    .pass_end     (pass_end),
    .pass_all     (pass_all),
    .read_addr    (lookup_addr),
    .read_written (address_written)
  );

  // Address of v - a is (v - a) mod 512, so the borrow follows from a compare
  assign borrow    = lookup_addr > newest_pos[8:0];
  assign read_pos  = {newest_pos[POS_BITS-1:9] - 15'($signed(age[12:9])) - 15'(borrow), lookup_addr};
  assign available = written_any & (age < 13'sd512) & address_written;

  logic                busy;
  logic                issued;
  logic                fetched;
  logic [11:0]         req_bcid;
  logic                req_available;
  logic [POS_BITS-1:0] req_tag;
  logic                req_bank;

  // A record write at the next edge takes the macros, so the read waits
  assign issue = rst_n & queue_not_empty & ~busy & ~object_load;

  always_ff @(posedge clk) begin
    if (issue) begin
      req_bcid      <= request_bcid;
      req_available <= available;
      req_tag       <= read_pos;
      req_bank      <= read_pos[0];
    end
  end

  // ---------------------------------------------------------------------
  // Macro control, registered at the macro pins
  // ---------------------------------------------------------------------
  logic [1:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_addr;
  logic [383:0]     ram_wdata;
  logic [127:0]     ram_rdata [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 2'b00;
    end else if (object_load) begin
      ram_enable <= next_pos[0] ? 2'b10 : 2'b01;
    end else if (issue & available) begin
      ram_enable <= read_pos[0] ? 2'b10 : 2'b01;
    end else begin
      ram_enable <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= object_load;
    if (object_load) begin
      ram_addr <= next_pos[8:1];
    end else if (issue) begin
      ram_addr <= read_pos[8:1];
    end
  end

  assign ram_wdata = {8'd0, record_tag, record_object, head_jets};

  // Bank b = position bit 0, macro m holds record bits [128m+127:128m]
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 3; m++) begin : g_macro
      sram_256x128 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (ram_enable[b]),
        .write   (ram_write),
        .addr    (ram_addr),
        .wdata   (ram_wdata[128*m +: 128]),
        .rdata   (ram_rdata[3*b + m])
      );
    end
  end

  // ---------------------------------------------------------------------
  // Read data check, two edges after issue
  // ---------------------------------------------------------------------
  logic [127:0] read_word [3];
  logic         match;

  for (genvar m = 0; m < 3; m++) begin : g_read
    assign read_word[m] = req_bank ? ram_rdata[3 + m] : ram_rdata[m];
  end

  // Tag in record bits [375:352], object ID in [351:340]
  assign match = req_available & (read_word[2][119:96] == req_tag) & (read_word[2][95:84] == req_bcid);

  // Macro outputs are unknown after a cycle without a read, so the stream
  // buffer loads only after a read.
  logic         stream_load;
  logic         stream_clk;
  logic [287:0] stream_data;

  assign stream_load = fetched & req_available;

  clock_gate u_gate_stream (
    .clk       (clk),
    .enable    (stream_load),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_data <= {read_word[2][95:0], read_word[1], read_word[0][127:64]};
  end

  // ---------------------------------------------------------------------
  // Status and stream
  // ---------------------------------------------------------------------
  logic        overflow;
  logic        st_match;
  logic        st_unavail;
  logic        st_mismatch;
  logic        st_overflow;
  logic [2:0]  beat;
  logic        beat_move;
  logic [31:0] status;

  assign beat_move = ro_valid & ro_ready;
  assign status    = {st_unavail, st_mismatch, st_overflow, 5'd0, req_bcid, 12'd0};

  always_ff @(posedge clk) begin
    if (fetched) begin
      st_match    <= match;
      st_unavail  <= ~req_available;
      st_mismatch <= req_available & ~match;
      st_overflow <= overflow | queue_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (fetched) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow | queue_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      issued   <= 1'b0;
      fetched  <= 1'b0;
      ro_valid <= 1'b0;
      ro_last  <= 1'b0;
      beat     <= 3'd0;
    end else begin
      issued  <= issue;
      fetched <= issued;
      if (issue) begin
        busy <= 1'b1;
      end else if (beat_move && beat == 3'd5) begin
        busy <= 1'b0;
      end
      if (fetched) begin
        ro_valid <= 1'b1;
        ro_last  <= 1'b0;
        beat     <= 3'd0;
      end else if (beat_move) begin
        if (beat == 3'd5) begin
          ro_valid <= 1'b0;
          ro_last  <= 1'b0;
        end else begin
          beat    <= beat + 3'd1;
          ro_last <= (beat == 3'd4);
        end
      end
    end
  end

  // Next beat, data bits zero unless the record matched
  logic [63:0] next_beat;

  always_comb begin
    case (beat)
      3'd0    : next_beat = stream_data[63:0] & {64{st_match}};
      3'd1    : next_beat = stream_data[127:64] & {64{st_match}};
      3'd2    : next_beat = stream_data[191:128] & {64{st_match}};
      3'd3    : next_beat = stream_data[255:192] & {64{st_match}};
      default : next_beat = {status, stream_data[287:256] & {32{st_match}}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      ro_data <= match ? read_word[0][63:0] : 64'd0;
    end else if (beat_move && beat != 3'd5) begin
      ro_data <= next_beat;
    end
  end

endmodule
