module rxm_unexpected
  import rxm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // allocation in M2, unregistered from the match engine
  input  logic                 ua_valid,
  input  logic [15:0]          ua_source,
  input  logic [63:0]          ua_match,
  input  logic [LEN_W-1:0]     ua_length,
  input  logic [9:0]           ua_beats,
  input  logic                 ua_hit,
  output logic                 ux_room,
  output logic [7:0]           ux_entry,
  output logic [8:0]           ovf_tail,
  output logic [9:0]           ovf_free,

  // end of unexpected messages
  input  logic                 ufin_valid,
  input  logic [7:0]           ufin_entry,
  input  logic                 ufin_commit,

  // append search
  input  logic                 srch_start,
  input  logic                 srch_active,
  input  logic                 srch_wait,
  input  logic [79:0]          ap_list_care,
  input  logic [79:0]          ap_list_key,
  input  logic [ADDR_W-1:0]    ap_addr,
  input  logic [LEN_W-1:0]     ap_rem,
  output logic                 srch_at_tail,
  output logic                 srch_claim,
  output logic [LEN_W-1:0]     srch_claim_limit,

  // drain slot
  input  logic                 slot_free_valid,
  input  logic [SLOT_W-1:0]    slot_free,
  input  logic                 m2_busy,
  output logic                 dr_alloc,
  output logic [LEN_W-1:0]     dr_limit,
  output logic [LEN_W-1:0]     dr_length,
  output logic [15:0]          dr_source,
  output logic [63:0]          dr_match,

  // drain stream
  output logic                 drn_valid,
  input  logic                 drn_ready,
  output logic [255:0]         drn_data,
  output logic [5:0]           drn_bytes,
  output logic                 drn_first,
  output logic                 drn_last,
  output logic [ADDR_W-1:0]    drn_addr,
  output logic [LEN_W-1:0]     drn_limit,
  output logic [SLOT_W-1:0]    drn_slot,

  // overflow writes from the payload
  input  logic                 ovf_wr_valid,
  input  logic [8:0]           ovf_wr_beat,
  input  logic [255:0]         ovf_wr_data
);

  // list sram: match bits in lo, source, length and first beat in hi
  logic        uh_ce;
  logic        uh_we;
  logic [7:0]  uh_addr;
  logic [63:0] uh_wdata_lo;
  logic [63:0] uh_wdata_hi;
  logic [63:0] uh_rdata_lo;
  logic [63:0] uh_rdata_hi;

  rxm_sram_256x64 u_uhdr_lo (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (uh_ce),
    .we       (uh_we),
    .addr     (uh_addr),
    .wdata    (uh_wdata_lo),
    .rdata    (uh_rdata_lo)
  );

  rxm_sram_256x64 u_uhdr_hi (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (uh_ce),
    .we       (uh_we),
    .addr     (uh_addr),
    .wdata    (uh_wdata_hi),
    .rdata    (uh_rdata_hi)
  );

  // overflow banks, interleaved by beat
  logic [1:0]   ovf_ce;
  logic [1:0]   ovf_we;
  logic [7:0]   ovf_addr [2];
  logic [255:0] ovf_rdata [2];

  rxm_sram_256x256 u_ovf0 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ovf_ce[0]),
    .we       (ovf_we[0]),
    .addr     (ovf_addr[0]),
    .wdata    (ovf_wr_data),
    .rdata    (ovf_rdata[0])
  );

  rxm_sram_256x256 u_ovf1 (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (ovf_ce[1]),
    .we       (ovf_we[1]),
    .addr     (ovf_addr[1]),
    .wdata    (ovf_wr_data),
    .rdata    (ovf_rdata[1])
  );

  // ring state
  logic [7:0]  head;
  logic [7:0]  tail;
  logic [8:0]  count;
  logic [9:0]  ovf_head;
  logic [9:0]  tail_beat;
  logic [9:0]  ovf_used;

  logic [UHDR_ENTRIES-1:0] committed;
  logic [UHDR_ENTRIES-1:0] written;
  logic [UHDR_ENTRIES-1:0] claimed;
  logic [UHDR_ENTRIES-1:0] dropped;
  logic [UHDR_ENTRIES-1:0] hit;

  // list bookkeeping and drain state
  logic [8:0]       count_next;
  logic [7:0]       wr_entry [4];
  logic [8:0]       wr_last [4];
  logic [2:0]       wr_count;
  logic [1:0]       wr_rd;
  logic [1:0]       wr_wr;
  logic             wr_push;
  logic             wr_pop;
  logic             wr_full_next;
  logic [2:0]       wr_count_next;
  logic             drain_active;
  logic [7:0]       drain_entry;
  logic [8:0]       drain_beat;
  logic [9:0]       drain_left;
  logic [LEN_W-1:0] drain_bytes_left;
  logic             drain_first;
  logic             drain_read;
  logic             drain_done;
  logic             read_pending;
  logic             read_bank;
  logic [5:0]       read_bytes;
  logic             read_first;
  logic             read_last;
  logic [1:0]       buf_count;
  logic             buf_rd;
  logic             buf_wr;
  logic [255:0]     buf_data [2];
  logic [5:0]       buf_bytes [2];
  logic             buf_first [2];
  logic             buf_last [2];
  logic             buf_pop;
  logic [1:0]       buf_space;

  // allocation, written to the sram one cycle later
  logic              alloc_q;
  logic [7:0]        alloc_entry;
  logic [15:0]       alloc_source;
  logic [63:0]       alloc_match;
  logic [LEN_W-1:0]  alloc_length;
  logic [9:0]        alloc_first;
  logic [9:0]        alloc_beats;
  logic              alloc_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= ua_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ua_valid) begin
      alloc_hit <= ua_hit;
      alloc_entry <= tail;
      alloc_source <= ua_source;
      alloc_match <= ua_match;
      alloc_length <= ua_length;
      alloc_first <= tail_beat;
      alloc_beats <= ua_beats;
    end
  end

  // entries with their compare done
  logic [7:0] tail_cmp;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_cmp <= 8'd0;
    end else if (alloc_q) begin
      tail_cmp <= alloc_entry + 8'd1;
    end
  end

  // head advance: the next entry's first beat is read from the sram
  logic       head_free;
  logic       head_last;
  logic       head_read;
  logic       head_wait;
  logic [9:0] freed;

  assign head_free = (count != 9'd0) & dropped[head];
  assign head_last = (count == 9'd1);

  // sram port owner: allocation writes, then head reads, then search reads
  typedef enum logic [2:0] {
    Q_IDLE,
    Q_SCAN,
    Q_READ,
    Q_FOUND,
    Q_FOUND_DATA,
    Q_HOLD
  } search_t;

  search_t    sstate;
  logic [7:0] scan_ptr;
  logic [7:0] start_tail;
  logic       fresh;
  logic       scan_full;
  logic       scan_end;
  logic       scan_read;
  logic       scan_skip;
  logic       scan_take;
  logic       scan_next;
  logic [7:0] scan_entry;

  // a full ring has head equal to tail, so the search must not take it for empty
  assign scan_end = (scan_ptr == tail_cmp) & ~scan_full;

  assign head_read = head_free & ~head_last & ~head_wait & ~alloc_q;
  assign scan_read = ~alloc_q & ~head_read & (((sstate == Q_SCAN) & ~fresh & ~scan_skip & ~scan_end)
                                            | (sstate == Q_FOUND));

  always_comb begin
    uh_ce = alloc_q | head_read | scan_read;
    uh_we = alloc_q;
    uh_addr = scan_ptr;
    if (alloc_q) begin
      uh_addr = alloc_entry;
    end else if (head_read) begin
      uh_addr = head + 8'd1;
    end
    uh_wdata_lo = alloc_match;
    uh_wdata_hi = {14'd0, alloc_first, alloc_length, alloc_source};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_wait <= 1'b0;
    end else begin
      head_wait <= head_read;
    end
  end

  // beat positions keep a lap bit, so a buffer holding all 512 beats is told apart from an empty one
  assign freed = uh_rdata_hi[49:40] - ovf_head;
  assign ovf_tail = tail_beat[8:0];

  // ring pointers and overflow space
  logic [9:0] used_next;

  always_comb begin
    used_next = ovf_used;
    if (head_free & head_last) begin
      used_next = 10'd0;
    end else if (head_wait) begin
      used_next = ovf_used - freed;
    end
    if (ua_valid) begin
      used_next = used_next + ua_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
      tail <= 8'd0;
      count <= 9'd0;
      ovf_head <= 10'd0;
      tail_beat <= 10'd0;
      ovf_used <= 10'd0;
    end else begin
      if (ua_valid) begin
        tail <= tail + 8'd1;
        tail_beat <= tail_beat + ua_beats;
      end
      if ((head_free & head_last) | head_wait) begin
        head <= head + 8'd1;
      end
      if (head_free & head_last) begin
        ovf_head <= tail_beat;
      end else if (head_wait) begin
        ovf_head <= uh_rdata_hi[49:40];
      end
      count <= count + {8'd0, ua_valid} - {8'd0, (head_free & head_last) | head_wait};
      ovf_used <= used_next;
    end
  end

  // overflow room
  always_ff @(posedge clk) begin
    if (rst) begin
      ovf_free <= 10'd512;
      ux_room <= 1'b0;
    end else begin
      ovf_free <= 10'd512 - used_next;
      ux_room <= (count_next != 9'd256) & ~wr_full_next;
    end
  end

  assign count_next = count + {8'd0, ua_valid} - {8'd0, (head_free & head_last) | head_wait};
  assign ux_entry = tail;

  // messages whose overflow beats are still arriving

  assign wr_push = alloc_q & (alloc_beats != 10'd0);
  assign wr_pop = (wr_count != 3'd0)
                & ((ovf_wr_valid & (ovf_wr_beat == wr_last[wr_rd])) | dropped[wr_entry[wr_rd]]);
  assign wr_count_next = wr_count + {2'd0, wr_push} - {2'd0, wr_pop};
  assign wr_full_next = (wr_count_next >= 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_count <= 3'd0;
      wr_rd <= 2'd0;
      wr_wr <= 2'd0;
    end else begin
      wr_count <= wr_count_next;
      if (wr_push) begin
        wr_wr <= wr_wr + 2'd1;
      end
      if (wr_pop) begin
        wr_rd <= wr_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_push) begin
      wr_entry[wr_wr] <= alloc_entry;
      wr_last[wr_wr] <= alloc_first[8:0] + alloc_beats[8:0] - 9'd1;
    end
  end

  // search
  logic [63:0]      found_match;
  logic [15:0]      found_source;
  logic [LEN_W-1:0] found_length;
  logic [8:0]       found_first;
  logic             read_hit;
  logic             claim_ready;
  logic [LEN_W-1:0] claim_limit;
  logic             drain_idle;

  assign scan_entry = scan_ptr;
  assign scan_skip = claimed[scan_entry] | dropped[scan_entry];
  assign read_hit = (({uh_rdata_hi[15:0], uh_rdata_lo} & ap_list_care) ^ ap_list_key) == 80'd0;
  assign claim_limit = (found_length < ap_rem) ? found_length : ap_rem;
  // The held entry's state is taken a cycle old, which keeps the 256-way selects off the
  // claim and the tracker's clock gate enables. It cannot go stale: only an uncommitted
  // entry is aborted, and only a claim drains a committed one.
  logic hold_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_ready <= 1'b0;
    end else begin
      hold_ready <= (sstate == Q_HOLD) & srch_active & ~srch_start & ~scan_next
                  & committed[scan_entry] & written[scan_entry] & ~dropped[scan_entry];
    end
  end

  assign claim_ready = (sstate == Q_HOLD) & hold_ready & srch_active & ~srch_wait
                     & drain_idle & slot_free_valid & ~m2_busy;

  assign srch_claim = claim_ready;
  assign srch_claim_limit = claim_limit;
  assign dr_alloc = claim_ready;
  assign dr_limit = claim_limit;
  assign dr_length = found_length;
  assign dr_source = found_source;
  assign dr_match = found_match;

  // an empty list is at its tail from the first cycle of the search, since no entry can then be
  // waiting for its write either
  assign srch_at_tail = (((sstate == Q_SCAN) & scan_end) | (srch_start & (count == 9'd0))) & ~(alloc_q & alloc_hit);

  always_comb begin
    scan_take = 1'b0;
    scan_next = 1'b0;
    case (sstate)
      Q_SCAN: begin
        if (~scan_end) begin
          if (scan_skip) begin
            scan_next = 1'b1;
          end else if (fresh) begin
            scan_next = ~hit[scan_entry];
            scan_take = hit[scan_entry];
          end
        end
      end
      Q_READ: begin
        scan_next = scan_skip | ~read_hit;
      end
      Q_HOLD: begin
        scan_next = dropped[scan_entry] | claim_ready;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sstate <= Q_IDLE;
      scan_ptr <= 8'd0;
      start_tail <= 8'd0;
      fresh <= 1'b0;
      scan_full <= 1'b0;
    end else if (srch_start) begin
      sstate <= Q_SCAN;
      scan_ptr <= head;
      start_tail <= tail;
      fresh <= (count == 9'd0);
      scan_full <= (count == 9'd256);
    end else if (~srch_active) begin
      sstate <= Q_IDLE;
    end else begin
      if (scan_next) begin
        scan_ptr <= scan_ptr + 8'd1;
        scan_full <= 1'b0;
        if (scan_ptr + 8'd1 == start_tail) begin
          fresh <= 1'b1;
        end
      end
      case (sstate)
        Q_SCAN: begin
          if (scan_take) begin
            sstate <= Q_FOUND;
          end else if (scan_read) begin
            sstate <= Q_READ;
          end
        end
        Q_READ: begin
          if (scan_next) begin
            sstate <= Q_SCAN;
          end else begin
            sstate <= Q_HOLD;
          end
        end
        Q_FOUND: begin
          if (scan_read) begin
            sstate <= Q_FOUND_DATA;
          end
        end
        Q_FOUND_DATA: begin
          sstate <= Q_HOLD;
        end
        Q_HOLD: begin
          if (scan_next) begin
            sstate <= Q_SCAN;
          end
        end
        default: begin
          sstate <= Q_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (((sstate == Q_READ) & ~scan_next) | (sstate == Q_FOUND_DATA)) begin
      found_match <= uh_rdata_lo;
      found_source <= uh_rdata_hi[15:0];
      found_length <= uh_rdata_hi[39:16];
      found_first <= uh_rdata_hi[48:40];
    end
  end

  // per-entry flags
  logic [UHDR_ENTRIES-1:0] new_entry;
  logic [UHDR_ENTRIES-1:0] compared_entry;
  logic [UHDR_ENTRIES-1:0] commit_entry;
  logic [UHDR_ENTRIES-1:0] abort_entry;
  logic [UHDR_ENTRIES-1:0] written_entry;
  logic [UHDR_ENTRIES-1:0] claim_entry;
  logic [UHDR_ENTRIES-1:0] drained_entry;
  logic fin_commit_now;
  logic fin_abort_now;
  logic last_beat_now;

  // entry decodes compare rather than shift, so that an idle request with an unset entry number
  // leaves the flags known in four-state simulation
  function automatic logic [UHDR_ENTRIES-1:0] entry_bit(input logic valid, input logic [7:0] entry);
    logic [UHDR_ENTRIES-1:0] bits;
    for (int i = 0; i < UHDR_ENTRIES; i++) begin
      bits[i] = valid & (entry == 8'(i));
    end
    return bits;
  endfunction

  assign fin_commit_now = ufin_valid & ufin_commit;
  assign fin_abort_now = ufin_valid & ~ufin_commit;
  assign last_beat_now = ovf_wr_valid & (wr_count != 3'd0) & (ovf_wr_beat == wr_last[wr_rd]);
  assign new_entry = entry_bit(ua_valid, tail);
  assign compared_entry = entry_bit(alloc_q, alloc_entry);
  assign commit_entry = entry_bit(fin_commit_now, ufin_entry);
  assign abort_entry = entry_bit(fin_abort_now, ufin_entry);
  assign written_entry = entry_bit(last_beat_now, wr_entry[wr_rd]);
  assign claim_entry = entry_bit(claim_ready, scan_entry);
  assign drained_entry = entry_bit(drain_done, drain_entry) | (claim_entry & {UHDR_ENTRIES{claim_limit == '0}});

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      written <= '0;
      claimed <= '0;
      dropped <= '0;
      hit <= '0;
    end else begin
      committed <= (committed & ~new_entry) | commit_entry;
      written <= (written & ~new_entry) | (new_entry & {UHDR_ENTRIES{ua_beats == 10'd0}}) | written_entry;
      claimed <= (claimed & ~new_entry) | claim_entry;
      dropped <= (dropped & ~new_entry) | abort_entry | drained_entry;
      hit <= (hit & ~compared_entry) | (compared_entry & {UHDR_ENTRIES{alloc_hit & srch_active}});
    end
  end

  // drain: overflow reads into a two-entry buffer ahead of the stream
  assign buf_pop = drn_valid & drn_ready;
  assign buf_space = 2'd2 - buf_count - {1'b0, read_pending} + {1'b0, buf_pop};
  assign drain_read = drain_active & (buf_space != 2'd0)
                    & ~(ovf_wr_valid & (ovf_wr_beat[0] == drain_beat[0]));
  assign drain_done = drain_read & (drain_left == 10'd1);
  assign drain_idle = ~drain_active & ~read_pending & (buf_count == 2'd0);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ovf_ce[b] = 1'b0;
      ovf_we[b] = 1'b0;
      ovf_addr[b] = drain_beat[8:1];
      if (ovf_wr_valid & (ovf_wr_beat[0] == 1'(b))) begin
        ovf_ce[b] = 1'b1;
        ovf_we[b] = 1'b1;
        ovf_addr[b] = ovf_wr_beat[8:1];
      end else if (drain_read & (drain_beat[0] == 1'(b))) begin
        ovf_ce[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      read_pending <= 1'b0;
      buf_count <= 2'd0;
      buf_rd <= 1'b0;
      buf_wr <= 1'b0;
    end else begin
      if (claim_ready & (claim_limit != '0)) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
      read_pending <= drain_read;
      buf_count <= buf_count + {1'b0, read_pending} - {1'b0, buf_pop};
      if (read_pending) begin
        buf_wr <= ~buf_wr;
      end
      if (buf_pop) begin
        buf_rd <= ~buf_rd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_ready) begin
      drain_entry <= scan_entry;
      drain_beat <= found_first;
      drain_left <= beat_count(claim_limit);
      drain_bytes_left <= found_length;
      drain_first <= 1'b1;
      drn_addr <= ap_addr;
      drn_limit <= claim_limit;
      drn_slot <= slot_free;
    end else if (drain_read) begin
      drain_beat <= drain_beat + 9'd1;
      drain_left <= drain_left - 10'd1;
      drain_bytes_left <= drain_bytes_left - LEN_W'(32);
      drain_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_bank <= drain_beat[0];
      read_bytes <= (drain_bytes_left > LEN_W'(32)) ? 6'd32 : drain_bytes_left[5:0];
      read_first <= drain_first;
      read_last <= (drain_left == 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buf_data[buf_wr] <= ovf_rdata[read_bank];
      buf_bytes[buf_wr] <= read_bytes;
      buf_first[buf_wr] <= read_first;
      buf_last[buf_wr] <= read_last;
    end
  end

  assign drn_valid = (buf_count != 2'd0);
  assign drn_data = buf_data[buf_rd];
  assign drn_bytes = buf_bytes[buf_rd];
  assign drn_first = buf_first[buf_rd];
  assign drn_last = buf_last[buf_rd];

endmodule
