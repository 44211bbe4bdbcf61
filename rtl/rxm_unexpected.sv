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
  input  logic                 ovf_wr_first,
  input  logic [8:0]           ovf_wr_beat,
  input  logic [255:0]         ovf_wr_data
);

  // list sram: match bits in lo; link, first beat, length and source in hi
  logic        uh_ce_lo;
  logic        uh_ce_hi;
  logic        uh_we;
  logic [7:0]  uh_addr;
  logic [63:0] uh_wdata_lo;
  logic [63:0] uh_wdata_hi;
  logic [63:0] uh_rdata_lo;
  logic [63:0] uh_rdata_hi;

  rxm_sram_256x64 u_uhdr_lo (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (uh_ce_lo),
    .we       (uh_we),
    .addr     (uh_addr),
    .wdata    (uh_wdata_lo),
    .rdata    (uh_rdata_lo)
  );

  rxm_sram_256x64 u_uhdr_hi (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (uh_ce_hi),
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

  // per-entry flags
  logic [UHDR_ENTRIES-1:0] vacant;
  logic [UHDR_ENTRIES-1:0] committed;
  logic [UHDR_ENTRIES-1:0] written;
  logic [UHDR_ENTRIES-1:0] hit;

  logic fin_commit_now;
  logic fin_abort_now;

  assign fin_commit_now = ufin_valid & ufin_commit;
  assign fin_abort_now = ufin_valid & ~ufin_commit;

  // list state
  logic [8:0] count;
  logic [7:0] head;
  logic [7:0] spare;
  logic       spare_valid;
  logic       relink_pend;

  // allocation, written to the sram one cycle later. The alloc registers keep the
  // tail's hi word for as long as it is the tail, so that its link can be written again.
  logic              alloc_q;
  logic [7:0]        alloc_entry;
  logic [15:0]       alloc_source;
  logic [63:0]       alloc_match;
  logic [LEN_W-1:0]  alloc_length;
  logic [8:0]        alloc_first;
  logic              alloc_hit;

  // Records of the newest listed messages, oldest first, until their outcome and their last
  // overflow beat. Outcomes come in arrival order. A frame that has failed by M2 is not listed,
  // and any other is decided before the next header reaches M2, so an abort always finds its
  // message the newest one and takes it back whole.
  localparam int RECORDS = 4;
  localparam int REC_W = 2;

  logic               rollback;
  logic [RECORDS-1:0] rec_valid;
  logic [RECORDS-1:0] rec_committed;
  logic [RECORDS-1:0] rec_written;
  logic [7:0]         rec_entry [RECORDS];
  logic [8:0]         rec_first [RECORDS];
  logic [9:0]         rec_beats [RECORDS];
  logic [REC_W-1:0]   rec_rd;
  logic [REC_W-1:0]   rec_newest;
  logic [REC_W-1:0]   rec_wr;
  logic [REC_W:0]     rec_count;
  logic               rec_push;
  logic               rec_pop;
  logic [REC_W:0]     rec_count_next;

  assign rollback = fin_abort_now;
  assign rec_newest = rec_wr - REC_W'(1);
  assign rec_push = ua_valid;
  assign rec_count_next = rec_count + (REC_W+1)'(rec_push) - (REC_W+1)'(rec_pop) - (REC_W+1)'(rollback);

  // overflow writer
  logic             writer_active;
  logic [REC_W-1:0] writer_slot;
  logic [7:0]       writer_entry;
  logic [9:0]       writer_left;
  logic [8:0]       write_beat;
  logic             write_ok;
  logic             writer_done;
  logic [RECORDS-1:0] first_found;
  logic [REC_W-1:0] first_slot;

  // walker: append search
  typedef enum logic [2:0] {
    W_IDLE,
    W_SCAN,
    W_READ,
    W_HOLD,
    W_UNLINK
  } walk_t;

  walk_t            wstate;
  logic [8:0]       scan_ptr;
  logic [7:0]       scan_entry;
  logic             fresh;
  logic             restart;
  logic             prev_valid;
  logic [7:0]       prev_entry;
  logic [15:0]      prev_source;
  logic [LEN_W-1:0] prev_length;
  logic [8:0]       prev_first;
  logic [63:0]      found_match;
  logic [15:0]      found_source;
  logic [LEN_W-1:0] found_length;
  logic [8:0]       found_first;
  logic [7:0]       found_link;

  logic       scan_end;
  logic       walk_begin;
  logic       walk_read;
  logic       read_hit;
  logic       read_take;
  logic [8:0] read_next;
  logic [8:0] unlink_next;
  logic       unlink_tail;
  logic       unlink_write;
  logic       unlink_done;
  logic       relink_write;
  logic       leave_hold;
  logic       claim_ready;
  logic [LEN_W-1:0] claim_limit;
  logic       drain_idle;
  logic       hold_ready;

  // spare entry: taken by the next allocation and already named by the tail's link
  logic [7:0] cand_low;
  logic [7:0] cand_high;
  logic       cand_any;
  logic       took;
  logic [7:0] took_entry;
  logic       freed;
  logic [7:0] freed_entry;
  logic [7:0] pick;
  logic       pick_valid;
  logic       refill;
  logic       refill_unlinked;
  logic [7:0] refill_entry;

  // The candidates come from the flags of the previous cycle, so the entry taken then is passed
  // over and an entry given back then is offered beside them. An entry that leaves a full list
  // becomes the spare in the same cycle.
  assign pick = freed ? freed_entry : (took & (cand_low == took_entry)) ? cand_high : cand_low;
  assign pick_valid = freed | (cand_any & ~(took & (cand_low == took_entry) & (cand_high == took_entry)));
  assign refill = ~spare_valid & ~ua_valid & ~rollback & (unlink_done | pick_valid);
  assign refill_unlinked = refill & unlink_done;
  assign refill_entry = unlink_done ? scan_entry : pick;

  // lowest or highest set flag, as a tree of two-way selects
  function automatic logic [7:0] first_set(input logic [UHDR_ENTRIES-1:0] bits, input logic high);
    logic [UHDR_ENTRIES-1:0] any;
    logic [7:0]              index [UHDR_ENTRIES];
    any = bits;
    for (int i = 0; i < UHDR_ENTRIES; i++) begin
      index[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int k = 0; k < (UHDR_ENTRIES >> (level + 1)); k++) begin
        if (high ? any[2*k+1] : ~any[2*k]) begin
          index[k] = index[2*k+1] | (8'd1 << level);
        end else begin
          index[k] = index[2*k];
        end
        any[k] = any[2*k] | any[2*k+1];
      end
    end
    return index[0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_low <= 8'd1;
      cand_high <= 8'd255;
      cand_any <= 1'b1;
    end else begin
      cand_low <= first_set(vacant, 1'b0);
      cand_high <= first_set(vacant, 1'b1);
      cand_any <= vacant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      took <= 1'b0;
      took_entry <= 8'd0;
      freed <= 1'b0;
      freed_entry <= 8'd0;
      spare <= 8'd0;
      spare_valid <= 1'b1;
    end else begin
      took <= (ua_valid | (refill & ~unlink_done)) & pick_valid;
      took_entry <= pick;
      freed <= (unlink_done & ~refill_unlinked) | (rollback & spare_valid);
      freed_entry <= (unlink_done & ~refill_unlinked) ? scan_entry : spare;
      if (rollback) begin
        spare <= ufin_entry;
        spare_valid <= 1'b1;
      end else if (ua_valid) begin
        spare <= pick;
        spare_valid <= pick_valid;
      end else if (refill) begin
        spare <= refill_entry;
        spare_valid <= 1'b1;
      end
    end
  end

  // a refill names the new spare in the tail's link
  always_ff @(posedge clk) begin
    if (rst) begin
      relink_pend <= 1'b0;
    end else if (refill) begin
      relink_pend <= 1'b1;
    end else if (relink_write | rollback) begin
      relink_pend <= 1'b0;
    end
  end

  assign relink_write = relink_pend & ~alloc_q;

  // overflow beats: a link per beat, with the free beats chained from the cursor to the free
  // tail. An allocation takes the first free beat and the cursor then follows the links, one a
  // cycle, past as many beats as it reserved, queueing each beat for the writer. A header comes
  // no sooner than the beats of the frame before it, so the cursor is done before the next
  // allocation, and a frame that ends short is taken back before it.
  logic [8:0]   link [OVF_BEATS];
  logic [8:0]   cursor;
  logic         cursor_lost;
  logic [9:0]   chase_left;
  logic [8:0]   free_tail;
  logic [9:0]   free_count;

  // each beat that the drain leaves goes to the free tail
  logic         drain_step;
  logic [8:0]   drain_beat;

  // A link is kept as its difference from the next beat up, so that a reset, which chains
  // the beats in order, clears every link through the write enable and needs no data of its own.
  logic [8:0]   link_data;

  assign link_data = rst ? 9'd0 : drain_beat ^ (free_tail + 9'd1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < OVF_BEATS; b++) begin
      if (rst | (drain_step & (free_tail == 9'(b)))) begin
        link[b] <= link_data;
      end
    end
  end

  // beats ahead of the writer, in the order that the writer takes them
  localparam int AHEAD = 4;

  logic [8:0] ahead [AHEAD];
  logic [1:0] ahead_rd;
  logic [1:0] ahead_wr;
  logic [2:0] ahead_count;
  logic       ahead_pop;

  // cursor step, through a link written in this cycle when the cursor stands on the free tail
  logic       step;
  logic [8:0] step_next;

  assign step = ((ua_valid & (ua_beats != 10'd0)) | (~ua_valid & ~rollback & (chase_left != 10'd0)))
              & ((ahead_count != 3'(AHEAD)) | ahead_pop);
  assign step_next = (drain_step & (cursor == free_tail)) ? drain_beat : link[cursor] ^ (cursor + 9'd1);

  always_ff @(posedge clk) begin
    if (rst | rollback) begin
      ahead_rd <= 2'd0;
      ahead_wr <= 2'd0;
      ahead_count <= 3'd0;
    end else begin
      if (step) begin
        ahead_wr <= ahead_wr + 2'd1;
      end
      if (ahead_pop) begin
        ahead_rd <= ahead_rd + 2'd1;
      end
      ahead_count <= ahead_count + 3'(step) - 3'(ahead_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      ahead[ahead_wr] <= cursor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor <= 9'd0;
      cursor_lost <= 1'b0;
      chase_left <= 10'd0;
      free_tail <= 9'(OVF_BEATS - 1);
      free_count <= 10'(OVF_BEATS);
    end else begin
      if (rollback) begin
        if (rec_beats[rec_newest] != 10'd0) begin
          cursor <= rec_first[rec_newest];
          cursor_lost <= 1'b0;
        end
        chase_left <= 10'd0;
      end else if (step) begin
        cursor <= step_next;
        cursor_lost <= (cursor == free_tail) & ~drain_step;
        chase_left <= (ua_valid ? ua_beats : chase_left) - 10'd1;
      end else begin
        if (cursor_lost & drain_step) begin
          cursor <= drain_beat;
          cursor_lost <= 1'b0;
        end
        if (ua_valid) begin
          chase_left <= ua_beats;
        end
      end
      if (drain_step) begin
        free_tail <= drain_beat;
      end
      free_count <= free_count - (ua_valid ? ua_beats : 10'd0) + (rollback ? rec_beats[rec_newest] : 10'd0)
                  + 10'(drain_step);
    end
  end

  assign ovf_tail = cursor;
  assign ovf_free = free_count;

  // records
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
      rec_committed <= '0;
      rec_written <= '0;
      rec_rd <= '0;
      rec_wr <= '0;
      rec_count <= '0;
    end else begin
      if (fin_commit_now) begin
        rec_committed[rec_newest] <= 1'b1;
      end
      if (writer_done) begin
        rec_written[ovf_wr_first ? first_slot : writer_slot] <= 1'b1;
      end
      if (rec_pop) begin
        rec_valid[rec_rd] <= 1'b0;
        rec_rd <= rec_rd + REC_W'(1);
      end
      if (rollback) begin
        rec_valid[rec_newest] <= 1'b0;
        rec_wr <= rec_newest;
      end else if (rec_push) begin
        rec_valid[rec_wr] <= 1'b1;
        rec_committed[rec_wr] <= 1'b0;
        rec_written[rec_wr] <= ua_beats == 10'd0;
        rec_wr <= rec_wr + REC_W'(1);
      end
      rec_count <= rec_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_push) begin
      rec_entry[rec_wr] <= spare;
      rec_first[rec_wr] <= cursor;
      rec_beats[rec_wr] <= ua_beats;
    end
  end

  assign rec_pop = rec_valid[rec_rd] & rec_committed[rec_rd] & rec_written[rec_rd];

  // overflow writes: the payload marks the first beat of a message and names its first beat,
  // and each later beat follows the link of the one before

  always_comb begin
    first_slot = '0;
    for (int r = 0; r < RECORDS; r++) begin
      first_found[r] = rec_valid[r] & (rec_beats[r] != 10'd0)
                     & (rec_first[r] == ovf_wr_beat);
      if (first_found[r]) begin
        first_slot = REC_W'(r);
      end
    end
  end

  assign write_beat = ahead[ahead_rd];
  assign write_ok = ovf_wr_valid & (ovf_wr_first ? (first_found != '0) : writer_active) & (ahead_count != 3'd0);
  assign ahead_pop = write_ok;
  assign writer_done = write_ok & (ovf_wr_first ? (rec_beats[first_slot] == 10'd1) : (writer_left == 10'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_active <= 1'b0;
    end else if (write_ok) begin
      writer_active <= ~writer_done;
    end else if ((ovf_wr_valid & ovf_wr_first) | (fin_abort_now & (ufin_entry == writer_entry))) begin
      writer_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ok) begin
      if (ovf_wr_first) begin
        writer_slot <= first_slot;
        writer_entry <= rec_entry[first_slot];
        writer_left <= rec_beats[first_slot] - 10'd1;
      end else begin
        writer_left <= writer_left - 10'd1;
      end
    end
  end

  // The list takes back an aborted message whole only because its outcome comes before the next
  // allocation and the cursor is done with each chase in time.
  always_ff @(posedge clk) begin
    if (!rst) begin
      outcome_newest: assert (!ufin_valid || (rec_valid[rec_newest] && (rec_entry[rec_newest] == ufin_entry)));
      abort_alone: assert (!(fin_abort_now && ua_valid));
      chase_done: assert (!ua_valid || (chase_left == 10'd0));
      beat_queued: assert (!(ovf_wr_valid && (ovf_wr_first ? (first_found != '0) : writer_active)) || (ahead_count != 3'd0));
      spare_ready: assert (!(ua_valid && !spare_valid));
      first_beat: assert (!(ovf_wr_valid && ovf_wr_first && (first_found != '0)) || (write_beat == ovf_wr_beat));
    end
  end

  // allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= ua_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_entry <= 8'd0;
    end else if (ua_valid) begin
      alloc_entry <= spare;
    end else if (unlink_done & unlink_tail) begin
      alloc_entry <= prev_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (ua_valid) begin
      alloc_hit <= ua_hit;
      alloc_source <= ua_source;
      alloc_match <= ua_match;
      alloc_length <= ua_length;
      alloc_first <= cursor;
    end else if (unlink_done & unlink_tail) begin
      alloc_source <= prev_source;
      alloc_length <= prev_length;
      alloc_first <= prev_first;
    end
  end

  // list order and count
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
      head <= 8'd0;
    end else begin
      count <= count + {8'd0, ua_valid} - {8'd0, unlink_done} - {8'd0, rollback};
      if (ua_valid & (count == 9'd0)) begin
        head <= spare;
      end else if (unlink_done & ~prev_valid) begin
        head <= unlink_next[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ux_room <= 1'b0;
    end else begin
      ux_room <= (rollback | refill | (ua_valid ? pick_valid : spare_valid))
               & ~(relink_pend & ~relink_write & ~rollback)
               & (rec_count_next < (REC_W+1)'(RECORDS));
    end
  end

  assign ux_entry = spare;

  // sram port: allocation writes, then the tail relink, then unlink writes, then walker reads
  always_comb begin
    uh_ce_lo = alloc_q | walk_read;
    uh_ce_hi = alloc_q | relink_write | unlink_write | walk_read;
    uh_we = alloc_q | relink_write | unlink_write;
    uh_addr = scan_ptr[7:0];
    uh_wdata_lo = alloc_match;
    uh_wdata_hi = {6'd0, spare, 1'b0, alloc_first, alloc_length, alloc_source};
    if (alloc_q | relink_write) begin
      uh_addr = alloc_entry;
    end else if (unlink_write) begin
      uh_addr = prev_entry;
      uh_wdata_hi = {6'd0, unlink_next[7:0], 1'b0, prev_first, prev_length, prev_source};
    end
  end

  // walker
  assign scan_entry = scan_ptr[7:0];
  assign scan_end = scan_ptr[8] | (alloc_q ? (scan_entry == alloc_entry) : (spare_valid & (scan_entry == spare)));
  assign walk_begin = (srch_start & (wstate != W_UNLINK)) | ((wstate == W_IDLE) & restart & srch_active);
  assign walk_read = (wstate == W_SCAN) & srch_active & ~scan_end & ~alloc_q & ~relink_pend;
  assign read_hit = (({uh_rdata_hi[15:0], uh_rdata_lo} & ap_list_care) ^ ap_list_key) == 80'd0;
  assign read_take = srch_active & (fresh ? hit[scan_entry] : read_hit);

  // past the tail the next entry is the spare, or none while the list is full
  assign unlink_tail = scan_entry == alloc_entry;
  assign read_next = unlink_tail ? {~spare_valid, spare} : {1'b0, uh_rdata_hi[57:50]};
  assign unlink_next = unlink_tail ? {~spare_valid, spare} : {1'b0, found_link};
  assign unlink_done = (wstate == W_UNLINK) & (~prev_valid | (~alloc_q & ~relink_pend));
  assign unlink_write = unlink_done & prev_valid;

  assign leave_hold = ~srch_active | rollback | claim_ready;
  assign claim_limit = (found_length < ap_rem) ? found_length : ap_rem;

  // a walk that may have passed an entry taken back starts again from the head
  always_ff @(posedge clk) begin
    if (rst) begin
      wstate <= W_IDLE;
      scan_ptr <= 9'd0;
      fresh <= 1'b0;
      restart <= 1'b0;
      prev_valid <= 1'b0;
    end else if (walk_begin) begin
      wstate <= W_SCAN;
      scan_ptr <= {1'b0, (count == 9'd0) ? spare : head};
      fresh <= 1'b0;
      restart <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      if (srch_start | (rollback & (wstate != W_IDLE))) begin
        restart <= 1'b1;
      end
      case (wstate)
        W_SCAN: begin
          if (~srch_active | rollback) begin
            wstate <= W_IDLE;
          end else if (scan_ptr[8] & spare_valid) begin
            scan_ptr <= {1'b0, spare};
          end else if (scan_end) begin
            fresh <= 1'b1;
          end else if (walk_read) begin
            wstate <= W_READ;
          end
        end
        W_READ: begin
          if (~srch_active | rollback) begin
            wstate <= W_IDLE;
          end else if (read_take) begin
            wstate <= W_HOLD;
          end else begin
            wstate <= W_SCAN;
            scan_ptr <= read_next;
            prev_valid <= 1'b1;
          end
        end
        W_HOLD: begin
          if (claim_ready) begin
            wstate <= W_UNLINK;
          end else if (leave_hold) begin
            wstate <= W_IDLE;
          end
        end
        W_UNLINK: begin
          if (unlink_done) begin
            scan_ptr <= unlink_next;
            if (restart | srch_start | rollback) begin
              wstate <= W_IDLE;
            end else begin
              wstate <= W_SCAN;
            end
          end
        end
        default: begin
          wstate <= W_IDLE;
        end
      endcase
    end
  end

  // the predecessor's hi word, written back with a new link when its successor leaves
  always_ff @(posedge clk) begin
    if ((wstate == W_READ) & ~read_take) begin
      prev_entry <= scan_entry;
      prev_source <= uh_rdata_hi[15:0];
      prev_length <= uh_rdata_hi[39:16];
      prev_first <= uh_rdata_hi[48:40];
    end
  end

  always_ff @(posedge clk) begin
    if (wstate == W_READ) begin
      found_match <= uh_rdata_lo;
      found_source <= uh_rdata_hi[15:0];
      found_length <= uh_rdata_hi[39:16];
      found_first <= uh_rdata_hi[48:40];
    end
  end

  // the held entry's link follows every later write of its word, such as the tail's relink
  always_ff @(posedge clk) begin
    if (uh_we & (uh_addr == scan_entry) & (wstate != W_IDLE) & (wstate != W_SCAN)) begin
      found_link <= uh_wdata_hi[57:50];
    end else if (wstate == W_READ) begin
      found_link <= uh_rdata_hi[57:50];
    end
  end

  // The held entry's state is taken a cycle old, which keeps the 256-way selects off the
  // claim and the tracker's clock gate enables. It cannot go stale: only an uncommitted
  // entry is aborted, and only a claim removes a committed one.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_ready <= 1'b0;
    end else begin
      hold_ready <= (wstate == W_HOLD) & srch_active & ~srch_start & ~leave_hold
                  & committed[scan_entry] & written[scan_entry];
    end
  end

  assign claim_ready = (wstate == W_HOLD) & hold_ready & srch_active & ~srch_wait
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
  assign srch_at_tail = (((wstate == W_SCAN) & ~srch_start & ~restart & ~rollback & scan_end)
                       | (srch_start & (count == 9'd0)))
                      & ~(alloc_q & alloc_hit);

  // per-entry flags
  logic [UHDR_ENTRIES-1:0] new_entry;
  logic [UHDR_ENTRIES-1:0] taken_entry;
  logic [UHDR_ENTRIES-1:0] compared_entry;
  logic [UHDR_ENTRIES-1:0] commit_entry;
  logic [UHDR_ENTRIES-1:0] written_entry;
  logic [UHDR_ENTRIES-1:0] unlinked_entry;
  logic [UHDR_ENTRIES-1:0] returned_entry;

  // entry decodes compare rather than shift, so that an idle request with an unset entry number
  // leaves the flags known in four-state simulation
  function automatic logic [UHDR_ENTRIES-1:0] entry_bit(input logic valid, input logic [7:0] entry);
    logic [UHDR_ENTRIES-1:0] bits;
    for (int i = 0; i < UHDR_ENTRIES; i++) begin
      bits[i] = valid & (entry == 8'(i));
    end
    return bits;
  endfunction

  assign new_entry = entry_bit(ua_valid, spare);
  assign taken_entry = entry_bit((ua_valid | (refill & ~unlink_done)) & pick_valid, pick);
  assign compared_entry = entry_bit(alloc_q, alloc_entry);
  assign commit_entry = entry_bit(fin_commit_now, ufin_entry);
  assign written_entry = entry_bit(writer_done, ovf_wr_first ? rec_entry[first_slot] : writer_entry);
  assign unlinked_entry = entry_bit(unlink_done, scan_entry);
  assign returned_entry = entry_bit(rollback & spare_valid, spare);

  always_ff @(posedge clk) begin
    if (rst) begin
      vacant <= {{(UHDR_ENTRIES-1){1'b1}}, 1'b0};
      committed <= '0;
      written <= '0;
      hit <= '0;
    end else begin
      vacant <= (vacant & ~taken_entry) | (unlinked_entry & {UHDR_ENTRIES{~refill_unlinked}}) | returned_entry;
      committed <= (committed & ~new_entry) | commit_entry;
      written <= (written & ~new_entry) | (new_entry & {UHDR_ENTRIES{ua_beats == 10'd0}}) | written_entry;
      hit <= (hit & ~compared_entry) | (compared_entry & {UHDR_ENTRIES{alloc_hit & srch_active}});
    end
  end

  // drain: overflow reads into a two-entry buffer ahead of the stream. The drain walks every
  // beat of the message and hands each to the free tail, reading only those the receive takes.
  logic             drain_active;
  logic             drain_look;
  logic [8:0]       drain_next;
  logic [8:0]       drain_ahead;
  logic [9:0]       walk_left;
  logic [9:0]       read_left;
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
  logic [9:0]       found_beats;

  assign found_beats = beat_count(found_length);
  assign drain_ahead = drain_look ? drain_beat : drain_next;
  assign buf_pop = drn_valid & drn_ready;
  assign buf_space = 2'd2 - buf_count - {1'b0, read_pending} + {1'b0, buf_pop};
  assign drain_read = drain_active & ~drain_look & (read_left != 10'd0) & (buf_space != 2'd0)
                    & ~(write_ok & (write_beat[0] == drain_beat[0]));
  assign drain_step = drain_read | (drain_active & ~drain_look & (read_left == 10'd0));
  assign drain_done = drain_step & (walk_left == 10'd1);
  assign drain_idle = ~drain_active & ~read_pending & (buf_count == 2'd0);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ovf_ce[b] = 1'b0;
      ovf_we[b] = 1'b0;
      ovf_addr[b] = drain_beat[8:1];
      if (write_ok & (write_beat[0] == 1'(b))) begin
        ovf_ce[b] = 1'b1;
        ovf_we[b] = 1'b1;
        ovf_addr[b] = write_beat[8:1];
      end else if (drain_read & (drain_beat[0] == 1'(b))) begin
        ovf_ce[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_look <= 1'b0;
      read_pending <= 1'b0;
      buf_count <= 2'd0;
      buf_rd <= 1'b0;
      buf_wr <= 1'b0;
    end else begin
      if (claim_ready & (found_beats != 10'd0)) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
      drain_look <= claim_ready & (found_beats != 10'd0);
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
    if (drain_look | drain_step) begin
      drain_next <= link[drain_ahead] ^ (drain_ahead + 9'd1);
    end
    if (claim_ready) begin
      drain_beat <= found_first;
      walk_left <= found_beats;
      read_left <= beat_count(claim_limit);
      drain_bytes_left <= found_length;
      drain_first <= 1'b1;
      drn_addr <= ap_addr;
      drn_limit <= claim_limit;
      drn_slot <= slot_free;
    end else if (drain_step) begin
      drain_beat <= drain_next;
      walk_left <= walk_left - 10'd1;
      if (drain_read) begin
        read_left <= read_left - 10'd1;
        drain_bytes_left <= drain_bytes_left - LEN_W'(32);
        drain_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_bank <= drain_beat[0];
      read_bytes <= (drain_bytes_left > LEN_W'(32)) ? 6'd32 : drain_bytes_left[5:0];
      read_first <= drain_first;
      read_last <= (read_left == 10'd1);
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
