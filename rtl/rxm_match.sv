module rxm_match
  import rxm_pkg::*;
#(
  parameter int WILDCARD_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic [7:0]                hash_seed,

  // header from ingress (P1)
  input  logic                      hdr_valid,
  input  logic [15:0]               hdr_source,
  input  logic [63:0]               hdr_match,
  input  logic [LEN_W-1:0]          hdr_length,
  input  logic [15:0]               hdr_msg_id,
  input  logic                      end_valid,
  input  logic [2:0]                end_reason,

  // lookup result, registered at the end of M2
  output logic                      res_valid,
  output logic [1:0]                res_kind,
  output logic [SLOT_W-1:0]         res_slot,
  output logic [ADDR_W-1:0]         res_addr,
  output logic [LEN_W-1:0]          res_limit,
  output logic [8:0]                res_ovf_beat,

  // further result fields for the tracker
  output logic                      res_has_slot,
  output logic [15:0]               res_source,
  output logic [63:0]               res_match,
  output logic [LEN_W-1:0]          res_length,
  output logic [15:0]               res_msg_id,
  output logic                      res_wild,
  output logic [9:0]                res_loc,
  output logic                      res_use_once,
  output logic [LEN_W-1:0]          res_rem,
  output logic [7:0]                res_entry,
  output logic                      res_end_seen,
  output logic [2:0]                res_end_reason,
  output logic                      res_marked,
  output logic                      pipe_busy,
  output logic                      m2_busy,

  // slot allocation
  input  logic                      slot_free_valid,
  input  logic [SLOT_W-1:0]         slot_free,

  // commit or abort of a matched message, unregistered from the tracker
  input  logic                      cm_valid,
  input  logic                      cm_commit,
  input  logic [SLOT_W-1:0]         cm_slot,
  input  logic                      cm_wild,
  input  logic [9:0]                cm_loc,
  input  logic                      cm_use_once,
  input  logic [ADDR_W-1:0]         cm_addr,
  input  logic [LEN_W-1:0]          cm_rem,

  // unexpected list
  input  logic                      ux_room,
  input  logic [7:0]                ux_entry,
  input  logic [8:0]                ovf_tail,
  input  logic [9:0]                ovf_free,
  output logic                      ua_valid,
  output logic [15:0]               ua_source,
  output logic [63:0]               ua_match,
  output logic [LEN_W-1:0]          ua_length,
  output logic [9:0]                ua_beats,
  output logic                      ua_hit,

  // command side
  input  logic [7:0]                query_set,
  output logic [3:0]                query_valid,
  output logic [3:0]                query_busy,
  output logic [WILDCARD_DEPTH-1:0] wild_valid,
  output logic [WILDCARD_DEPTH-1:0] wild_busy,
  output logic                      loc_pending,
  input  logic                      query_wild,
  input  logic [9:0]                query_loc,
  input  logic                      unlink_valid,
  input  logic                      unlink_wild,
  input  logic [9:0]                unlink_loc,

  input  logic                      ap_post,
  output logic                      ap_hold,
  input  logic [63:0]               ap_match,
  input  logic [63:0]               ap_ignore,
  input  logic [15:0]               ap_source,
  input  logic                      ap_any,
  input  logic                      ap_use_once,
  input  logic [ADDR_W-1:0]         ap_addr,
  input  logic [LEN_W-1:0]          ap_rem,
  input  logic [SEQ_W-1:0]          ap_seq,
  input  logic                      ap_wild,
  input  logic [9:0]                ap_loc,
  input  logic                      next_load,
  input  logic [63:0]               next_match,
  input  logic [63:0]               next_ignore,
  input  logic [15:0]               next_source,
  input  logic                      next_any,
  output logic                      ap_busy,

  // oldest live sequence
  input  logic [SEQ_W-1:0]          seq_next,
  input  logic                      seq_load_valid,
  input  logic [SEQ_W-1:0]          seq_load_value,
  output logic [SEQ_W-1:0]          oldest_live,
  output logic                      tables_empty
);

  localparam int WB_N = 4;

  // sram
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [7:0]   tag_addr;
  logic [127:0] tag_wdata;
  logic [127:0] tag_rdata [WAYS];
  logic [3:0]   desc_ce;
  logic [3:0]   desc_we;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_wdata;
  logic [63:0]  desc_rdata [WAYS];

  rxm_sram_256x128 u_tag0 (.clk(clk), .test_mode(test_mode), .ce(tag_ce[0]), .we(tag_we[0]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[0]));
  rxm_sram_256x128 u_tag1 (.clk(clk), .test_mode(test_mode), .ce(tag_ce[1]), .we(tag_we[1]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[1]));
  rxm_sram_256x128 u_tag2 (.clk(clk), .test_mode(test_mode), .ce(tag_ce[2]), .we(tag_we[2]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[2]));
  rxm_sram_256x128 u_tag3 (.clk(clk), .test_mode(test_mode), .ce(tag_ce[3]), .we(tag_we[3]), .addr(tag_addr), .wdata(tag_wdata), .rdata(tag_rdata[3]));
  rxm_sram_256x64 u_desc0 (.clk(clk), .test_mode(test_mode), .ce(desc_ce[0]), .we(desc_we[0]), .addr(desc_addr), .wdata(desc_wdata), .rdata(desc_rdata[0]));
  rxm_sram_256x64 u_desc1 (.clk(clk), .test_mode(test_mode), .ce(desc_ce[1]), .we(desc_we[1]), .addr(desc_addr), .wdata(desc_wdata), .rdata(desc_rdata[1]));
  rxm_sram_256x64 u_desc2 (.clk(clk), .test_mode(test_mode), .ce(desc_ce[2]), .we(desc_we[2]), .addr(desc_addr), .wdata(desc_wdata), .rdata(desc_rdata[2]));
  rxm_sram_256x64 u_desc3 (.clk(clk), .test_mode(test_mode), .ce(desc_ce[3]), .we(desc_we[3]), .addr(desc_addr), .wdata(desc_wdata), .rdata(desc_rdata[3]));

  // tag word: use once, any source, source, match bits, sequence
  function automatic logic [127:0] tag_word(input logic use_once, input logic any, input logic [15:0] source,
                                            input logic [63:0] bits, input logic [SEQ_W-1:0] seq);
    return {1'b0, use_once, any, source, bits, seq};
  endfunction

  // a header against one receive's source and masked match bits
  function automatic logic receive_hit(input logic any, input logic [15:0] source, input logic [63:0] bits,
                                       input logic [63:0] ignore, input logic [15:0] header_source,
                                       input logic [63:0] header_bits);
    return (any | (source == header_source)) & (((header_bits ^ bits) & ~ignore) == 64'd0);
  endfunction

  // pipeline registers
  logic               m0_valid;
  logic [7:0]         m0_set;
  logic [15:0]        m0_source;
  logic [63:0]        m0_match;
  logic [LEN_W-1:0]   m0_length;
  logic [15:0]        m0_msg_id;

  logic               m1_valid;
  logic [7:0]         m1_set;
  logic [15:0]        m1_source;
  logic [63:0]        m1_match;
  logic [LEN_W-1:0]   m1_length;
  logic [15:0]        m1_msg_id;
  logic               m1_end;
  logic [2:0]         m1_reason;
  logic [3:0]         m1_vbits;
  logic [WILDCARD_DEPTH-1:0] m1_whit;
  logic               m1_ap_hit;

  logic               m2_valid;
  logic [7:0]         m2_set;
  logic [15:0]        m2_source;
  logic [63:0]        m2_match;
  logic [LEN_W-1:0]   m2_length;
  logic [15:0]        m2_msg_id;
  logic               m2_end;
  logic [2:0]         m2_reason;
  logic [9:0]         m2_beats;
  logic [3:0]         m2_hit;
  logic [3:0]         m2_use_once;
  logic [5:0]         m2_way_older;
  logic [3:0]         m2_way_before_wild;
  logic               m2_whit;
  logic [3:0]         m2_widx;
  logic               m2_bhit;
  logic               m2_byp_wild;
  logic [9:0]         m2_byp_loc;
  logic               m2_byp_use_once;
  logic [ADDR_W-1:0]  m2_byp_addr;
  logic [LEN_W-1:0]   m2_byp_rem;
  logic               m2_ap_hit;
  logic [63:0]        m2_desc [WAYS];

  // valid bits, marks
  logic [3:0] vbits [SETS];
  logic [7:0] port_a_addr;
  logic [3:0] port_a_data;

  logic              mark_valid [SLOTS];
  logic              mark_wild [SLOTS];
  logic [9:0]        mark_loc [SLOTS];

  // removals this cycle
  logic       clr_cm;
  logic       clr_unlink;
  logic [7:0] clr_cm_set;
  logic [7:0] clr_unlink_set;
  logic [3:0] clr_cm_way;
  logic [3:0] clr_unlink_way;

  assign clr_cm = cm_valid & cm_commit & cm_use_once & ~cm_wild;
  assign clr_unlink = unlink_valid & ~unlink_wild;
  assign clr_cm_set = cm_loc[9:2];
  assign clr_unlink_set = unlink_loc[9:2];
  assign clr_cm_way = 4'b0001 << cm_loc[1:0];
  assign clr_unlink_way = 4'b0001 << unlink_loc[1:0];

  logic [SETS-1:0] clr_cm_sets;
  logic [SETS-1:0] clr_unlink_sets;
  logic [SETS-1:0] land_sets;

  function automatic logic [3:0] clear_mask(input logic [7:0] set);
    logic [3:0] mask;
    mask = 4'b0000;
    if (clr_cm & (clr_cm_set == set)) begin
      mask = mask | clr_cm_way;
    end
    if (clr_unlink & (clr_unlink_set == set)) begin
      mask = mask | clr_unlink_way;
    end
    return mask;
  endfunction

  // append bypass and write
  logic               byp_valid;
  logic               byp_release;
  logic [1:0]         byp_count;
  logic [63:0]        byp_match;
  logic [63:0]        byp_ignore;
  logic [15:0]        byp_source;
  logic               byp_any;
  logic               byp_use_once;
  logic [ADDR_W-1:0]  byp_addr;
  logic [LEN_W-1:0]   byp_rem;
  logic               byp_wild;
  logic [9:0]         byp_loc;

  logic               aw_pending;
  logic [7:0]         aw_set;
  logic [1:0]         aw_way;
  logic [127:0]       aw_tag;
  logic [63:0]        aw_desc;
  logic               aw_issue;

  // a commit to the receive in the bypass register
  logic               cm_on_byp;
  logic [ADDR_W-1:0]  byp_addr_next;
  logic [LEN_W-1:0]   byp_rem_next;

  // write-back queue (commit bypass)
  logic [1:0]         wb_state [WB_N];
  logic [9:0]         wb_loc [WB_N];
  logic [ADDR_W-1:0]  wb_addr [WB_N];
  logic [LEN_W-1:0]   wb_rem [WB_N];
  logic               wb_issue;
  logic [1:0]         wb_pick;
  logic               wb_queued;

  localparam logic [1:0] WB_FREE = 2'd0;
  localparam logic [1:0] WB_QUEUED = 2'd1;
  localparam logic [1:0] WB_HOLD = 2'd2;

  // wildcard list
  logic [WILDCARD_DEPTH-1:0]               w_hit;
  logic [WILDCARD_DEPTH-1:0]               w_valid;
  logic [WILDCARD_DEPTH-1:0]               w_pending;
  logic [WILDCARD_DEPTH*WILDCARD_DEPTH-1:0] w_older;
  logic [WILDCARD_DEPTH*SEQ_W-1:0]         w_seq;
  logic [WILDCARD_DEPTH*ADDR_W-1:0]        w_addr;
  logic [WILDCARD_DEPTH*LEN_W-1:0]         w_rem;
  logic [WILDCARD_DEPTH-1:0]               w_use_once;

  logic m2_take;
  logic m2_mark;
  logic win_wild;
  logic [9:0] win_loc;
  logic m2_win_wild;
  logic m2_win_byp;
  logic [3:0] m2_win_way;
  logic cm_wb_table;
  logic cm_wb_wild;

  assign cm_wb_table = cm_valid & cm_commit & ~cm_use_once & ~cm_wild;
  assign cm_wb_wild = cm_valid & cm_commit & ~cm_use_once & cm_wild;

  rxm_wildcard #(
    .WILDCARD_DEPTH(WILDCARD_DEPTH)
  ) u_wildcard (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .cmp_valid     (hdr_valid),
    .cmp_source    (hdr_source),
    .cmp_match     (hdr_match),
    .hit           (w_hit),
    .alloc_valid   (ap_post & ap_wild),
    .alloc_index   (ap_loc[3:0]),
    .alloc_match   (ap_match),
    .alloc_ignore  (ap_ignore),
    .alloc_source  (ap_source),
    .alloc_any     (ap_any),
    .alloc_use_once(ap_use_once),
    .alloc_seq     (ap_seq),
    .alloc_addr    (ap_addr),
    .alloc_rem     (ap_rem),
    .clear_valid   (cm_valid & cm_commit & cm_use_once & cm_wild),
    .clear_index   (cm_loc[3:0]),
    .unlink_valid  (unlink_valid & unlink_wild),
    .unlink_index  (unlink_loc[3:0]),
    .mark_valid    (m2_mark & win_wild),
    .mark_index    (win_loc[3:0]),
    .release_valid (cm_valid & cm_wild),
    .release_index (cm_loc[3:0]),
    .update_valid  (cm_wb_wild),
    .update_index  (cm_loc[3:0]),
    .update_addr   (cm_addr),
    .update_rem    (cm_rem),
    .valid         (w_valid),
    .pending       (w_pending),
    .older         (w_older),
    .seq           (w_seq),
    .addr          (w_addr),
    .rem           (w_rem),
    .use_once      (w_use_once)
  );

  // P1
  always_ff @(posedge clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= hdr_valid;
    end
  end

  // pipeline data registers load every cycle and are qualified by the stage valid bits
  always_ff @(posedge clk) begin
    m0_set <= set_hash(hdr_match, hash_seed);
    m0_source <= hdr_source;
    m0_match <= hdr_match;
    m0_length <= hdr_length;
    m0_msg_id <= hdr_msg_id;
  end

  // end of message: the youngest frame already past P1 owns it
  logic end_to_m0;
  logic end_to_m1;
  logic end_to_m2;

  assign end_to_m0 = end_valid & m0_valid;
  assign end_to_m1 = end_valid & m1_valid & ~m0_valid;
  assign end_to_m2 = end_valid & m2_valid & ~m1_valid & ~m0_valid;
  assign pipe_busy = m0_valid | m1_valid | m2_valid;
  assign m2_busy = m2_valid;

  // M0: lookup first, then the append write, then write-backs and the sweep
  logic       sweep_read;
  logic [7:0] sweep_set;
  logic [2:0] sweep_phase;

  assign aw_issue = ~m0_valid & aw_pending;
  assign sweep_read = ~m0_valid & ~aw_issue & (sweep_phase == 3'd0);

  always_comb begin
    wb_queued = 1'b0;
    wb_pick = 2'd0;
    for (int j = WB_N - 1; j >= 0; j--) begin
      if (wb_state[j] == WB_QUEUED) begin
        wb_queued = 1'b1;
        wb_pick = 2'(j);
      end
    end
    wb_issue = wb_queued & ~m0_valid & ~aw_issue;
  end

  always_comb begin
    tag_addr = m0_set;
    tag_ce = 4'b0000;
    tag_we = 4'b0000;
    tag_wdata = aw_tag;
    desc_addr = m0_set;
    desc_ce = 4'b0000;
    desc_we = 4'b0000;
    desc_wdata = aw_desc;
    if (m0_valid) begin
      tag_ce = 4'b1111;
      desc_ce = 4'b1111;
    end else if (aw_issue) begin
      tag_addr = aw_set;
      desc_addr = aw_set;
      tag_ce = 4'b0001 << aw_way;
      tag_we = 4'b0001 << aw_way;
      desc_ce = 4'b0001 << aw_way;
      desc_we = 4'b0001 << aw_way;
    end else begin
      if (wb_issue) begin
        desc_addr = wb_loc[wb_pick][9:2];
        desc_wdata = {wb_addr[wb_pick], wb_rem[wb_pick]};
        desc_ce = 4'b0001 << wb_loc[wb_pick][1:0];
        desc_we = 4'b0001 << wb_loc[wb_pick][1:0];
      end
      if (sweep_read) begin
        tag_addr = sweep_set;
        tag_ce = 4'b1111;
      end
    end
  end

  assign port_a_addr = m0_valid ? m0_set : sweep_set;
  assign port_a_data = vbits[port_a_addr];

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_vbits <= 4'b0000;
      m1_whit <= '0;
      m1_end <= 1'b0;
      m1_reason <= 3'd0;
    end else begin
      m1_valid <= m0_valid;
      m1_vbits <= port_a_data & ~clear_mask(m0_set) & {4{m0_valid}};
      m1_whit <= w_hit & {WILDCARD_DEPTH{m0_valid}};
      m1_end <= end_to_m0;
      m1_reason <= end_reason & {3{end_to_m0}};
    end
  end

  // the compare with the searching append is made one stage early, against the append that
  // searches in the next cycle, so that the post decision starts from registers
  logic m0_ap_hit;
  logic m0_next_hit;
  logic m1_next_hit;

  assign m0_ap_hit = receive_hit(ap_any, ap_source, ap_match, ap_ignore, m0_source, m0_match);
  assign m0_next_hit = receive_hit(next_any, next_source, next_match, next_ignore, m0_source, m0_match);
  assign m1_next_hit = receive_hit(next_any, next_source, next_match, next_ignore, m1_source, m1_match);

  always_ff @(posedge clk) begin
    m1_set <= m0_set;
    m1_source <= m0_source;
    m1_match <= m0_match;
    m1_length <= m0_length;
    m1_msg_id <= m0_msg_id;
    m1_ap_hit <= next_load ? m0_next_hit : m0_ap_hit;
  end

  // M1: pending ways of this set
  logic [3:0] m1_pend;

  always_comb begin
    m1_pend = 4'b0000;
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_valid[s] & ~mark_wild[s] & (mark_loc[s][9:2] == m1_set)) begin
        m1_pend[mark_loc[s][1:0]] = 1'b1;
      end
    end
  end

  // A header in M1 read the valid bits before the removal that an unlink makes in this cycle, so
  // it drops that receive here. A two-beat message that took it would set no mark and reach the
  // tracker after the unlink's wait had started.
  logic [3:0]                m1_unlinked;
  logic [WILDCARD_DEPTH-1:0] wild_unlinked;

  assign m1_unlinked = clr_unlink_way & {4{clr_unlink & (clr_unlink_set == m1_set)}};

  always_comb begin
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      wild_unlinked[i] = unlink_valid & unlink_wild & (unlink_loc[3:0] == 4'(i));
    end
  end

  // way compares beside each sram
  logic [3:0]       way_hit;
  logic [SEQ_W-1:0] way_seq [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_seq[w] = tag_rdata[w][SEQ_W-1:0];
      way_hit[w] = m1_valid & m1_vbits[w] & ~m1_unlinked[w] & ~m1_pend[w]
                 & (tag_rdata[w][125] | (tag_rdata[w][124:109] == m1_source))
                 & (tag_rdata[w][108:45] == m1_match);
    end
  end

  // oldest eligible wildcard entry
  logic [WILDCARD_DEPTH-1:0] wild_eligible;
  logic [WILDCARD_DEPTH-1:0] wild_oldest;
  logic [SEQ_W-1:0]          wild_seq;
  logic [3:0]                wild_index;

  always_comb begin
    wild_eligible = m1_whit & w_valid & ~wild_unlinked & ~w_pending;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      wild_oldest[i] = wild_eligible[i];
      for (int j = 0; j < WILDCARD_DEPTH; j++) begin
        if (i != j) begin
          wild_oldest[i] = wild_oldest[i] & (~wild_eligible[j] | w_older[i*WILDCARD_DEPTH + j]);
        end
      end
    end
    wild_seq = '0;
    wild_index = 4'd0;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      wild_seq = wild_seq | (w_seq[i*SEQ_W +: SEQ_W] & {SEQ_W{wild_oldest[i]}});
      wild_index = wild_index | (4'(i) & {4{wild_oldest[i]}});
    end
  end

  // append bypass compare
  logic byp_pend;
  logic byp_hit;

  always_comb begin
    byp_pend = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_valid[s] & (mark_wild[s] == byp_wild) & (mark_loc[s] == byp_loc)) begin
        byp_pend = 1'b1;
      end
    end
    byp_hit = m1_valid & byp_valid & ~byp_pend
            & receive_hit(byp_any, byp_source, byp_match, byp_ignore, m1_source, m1_match);
  end

  // age compares, registered for M2
  logic [5:0] way_older;
  logic [3:0] way_before_wild;

  always_comb begin
    way_older[0] = seq_older(way_seq[0], way_seq[1]);
    way_older[1] = seq_older(way_seq[0], way_seq[2]);
    way_older[2] = seq_older(way_seq[0], way_seq[3]);
    way_older[3] = seq_older(way_seq[1], way_seq[2]);
    way_older[4] = seq_older(way_seq[1], way_seq[3]);
    way_older[5] = seq_older(way_seq[2], way_seq[3]);
    for (int w = 0; w < WAYS; w++) begin
      way_before_wild[w] = seq_older(way_seq[w], wild_seq);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
      m2_hit <= 4'b0000;
      m2_whit <= 1'b0;
      m2_bhit <= 1'b0;
      m2_end <= 1'b0;
      m2_reason <= 3'd0;
    end else begin
      m2_valid <= m1_valid;
      m2_hit <= way_hit;
      m2_whit <= m1_valid & (wild_eligible != '0);
      m2_bhit <= byp_hit;
      m2_end <= m1_end | end_to_m1;
      m2_reason <= end_to_m1 ? end_reason : m1_reason;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_set <= m1_set;
      m2_source <= m1_source;
      m2_match <= m1_match;
      m2_length <= m1_length;
      m2_msg_id <= m1_msg_id;
      m2_beats <= beat_count(m1_length);
      m2_way_older <= way_older;
      m2_way_before_wild <= way_before_wild;
      m2_widx <= wild_index;
      m2_byp_wild <= byp_wild;
      m2_byp_loc <= byp_loc;
      m2_byp_use_once <= byp_use_once;
      m2_byp_addr <= byp_addr_next;
      m2_byp_rem <= byp_rem_next;
      m2_ap_hit <= next_load ? m1_next_hit : m1_ap_hit;
      for (int w = 0; w < WAYS; w++) begin
        m2_use_once[w] <= tag_rdata[w][126];
        m2_desc[w] <= desc_rdata[w];
      end
    end
  end

  // M2: oldest eligible candidate, the append bypass being always the youngest
  function automatic logic way_first(input logic [1:0] a, input logic [1:0] b);
    logic result;
    case ({a, b})
      4'b0001: result = m2_way_older[0];
      4'b0010: result = m2_way_older[1];
      4'b0011: result = m2_way_older[2];
      4'b0110: result = m2_way_older[3];
      4'b0111: result = m2_way_older[4];
      4'b1011: result = m2_way_older[5];
      4'b0100: result = ~m2_way_older[0];
      4'b1000: result = ~m2_way_older[1];
      4'b1100: result = ~m2_way_older[2];
      4'b1001: result = ~m2_way_older[3];
      4'b1101: result = ~m2_way_older[4];
      4'b1110: result = ~m2_way_older[5];
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      m2_win_way[w] = m2_hit[w] & (~m2_whit | m2_way_before_wild[w]);
      for (int v = 0; v < WAYS; v++) begin
        if (v != w) begin
          m2_win_way[w] = m2_win_way[w] & (~m2_hit[v] | way_first(2'(w), 2'(v)));
        end
      end
    end
    m2_win_wild = m2_whit & ((m2_hit & m2_way_before_wild) == 4'b0000);
    m2_win_byp = m2_bhit & (m2_hit == 4'b0000) & ~m2_whit;
  end

  // descriptor of each candidate, commit bypass first
  logic [ADDR_W-1:0] cand_addr [WAYS+2];
  logic [LEN_W-1:0]  cand_rem [WAYS+2];
  logic [WAYS+1:0]   cand_win;
  logic [WAYS+1:0]   cand_use_once;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      cand_addr[w] = m2_desc[w][63:24];
      cand_rem[w] = m2_desc[w][23:0];
      for (int j = 0; j < WB_N; j++) begin
        if ((wb_state[j] != WB_FREE) & (wb_loc[j] == {m2_set, 2'(w)})) begin
          cand_addr[w] = wb_addr[j];
          cand_rem[w] = wb_rem[j];
        end
      end
      cand_use_once[w] = m2_use_once[w];
    end
    cand_addr[WAYS] = '0;
    cand_rem[WAYS] = '0;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      if (m2_widx == 4'(i)) begin
        cand_addr[WAYS] = w_addr[i*ADDR_W +: ADDR_W];
        cand_rem[WAYS] = w_rem[i*LEN_W +: LEN_W];
      end
    end
    cand_use_once[WAYS] = 1'b0;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      if (m2_widx == 4'(i)) begin
        cand_use_once[WAYS] = w_use_once[i];
      end
    end
    cand_addr[WAYS+1] = m2_byp_addr;
    cand_rem[WAYS+1] = m2_byp_rem;
    cand_use_once[WAYS+1] = m2_byp_use_once;
    cand_win = {m2_win_byp, m2_win_wild, m2_win_way};
  end

  logic [ADDR_W-1:0] win_addr;
  logic [LEN_W-1:0]  win_rem;
  logic [LEN_W-1:0]  win_limit;
  logic              win_use_once;
  logic              m2_any;
  logic [1:0]        m2_kind;
  logic              m2_fits;

  always_comb begin
    win_addr = '0;
    win_rem = '0;
    win_limit = '0;
    win_use_once = 1'b0;
    for (int c = 0; c < WAYS + 2; c++) begin
      if (cand_win[c]) begin
        win_addr = win_addr | cand_addr[c];
        win_rem = win_rem | cand_rem[c];
        win_limit = win_limit | ((m2_length < cand_rem[c]) ? m2_length : cand_rem[c]);
        win_use_once = win_use_once | cand_use_once[c];
      end
    end
    win_wild = m2_win_wild | (m2_win_byp & m2_byp_wild);
    win_loc = 10'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (m2_win_way[w]) begin
        win_loc = {m2_set, 2'(w)};
      end
    end
    if (m2_win_wild) begin
      win_loc = {6'd0, m2_widx};
    end
    if (m2_win_byp) begin
      win_loc = m2_byp_loc;
    end

    m2_any = (cand_win != '0);
    m2_fits = ux_room & (m2_beats <= ovf_free) & ~(m2_end & (m2_reason != REASON_OK));
    if (m2_any & slot_free_valid) begin
      m2_kind = KIND_MATCHED;
    end else if (~m2_any & slot_free_valid & m2_fits) begin
      m2_kind = KIND_UNEXPECTED;
    end else begin
      m2_kind = KIND_DROP;
    end
    m2_take = m2_valid & slot_free_valid;
  end

  // A message whose frame has already failed takes no room in the unexpected list, since it can
  // only be aborted. A message that has already ended when it reaches M2 sets no mark on a
  // managed-offset receive.
  // The next header is in M1 one cycle later and must see the receive free. It takes the new
  // descriptor from the commit bypass, which the tracker loads in the next cycle.
  assign m2_mark = m2_take & (m2_kind == KIND_MATCHED)
                 & ~(m2_end & ((m2_reason != REASON_OK) | ~win_use_once));

  assign ua_valid = m2_valid & (m2_kind == KIND_UNEXPECTED);
  assign ua_source = m2_source;
  assign ua_match = m2_match;
  assign ua_length = m2_length;
  assign ua_beats = m2_beats;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_kind <= KIND_DROP;
      res_has_slot <= 1'b0;
      res_end_seen <= 1'b0;
      res_end_reason <= 3'd0;
      res_marked <= 1'b0;
    end else begin
      res_valid <= m2_valid;
      res_kind <= m2_kind;
      res_has_slot <= m2_take;
      res_end_seen <= m2_end | end_to_m2;
      res_end_reason <= end_to_m2 ? end_reason : m2_reason;
      res_marked <= m2_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      res_slot <= slot_free;
      res_addr <= win_addr;
      res_limit <= win_limit;
      res_ovf_beat <= ovf_tail;
      res_source <= m2_source;
      res_match <= m2_match;
      res_length <= m2_length;
      res_msg_id <= m2_msg_id;
      res_wild <= win_wild;
      res_loc <= win_loc;
      res_use_once <= win_use_once;
      res_rem <= win_rem;
      res_entry <= ux_entry;
    end
  end

  // pending marks
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        mark_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (m2_mark & (slot_free == SLOT_W'(s))) begin
          mark_valid[s] <= 1'b1;
        end else if (cm_valid & (cm_slot == SLOT_W'(s))) begin
          mark_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (m2_mark & (slot_free == SLOT_W'(s))) begin
        mark_wild[s] <= win_wild;
        mark_loc[s] <= win_loc;
      end
    end
  end

  // valid bits
  logic [3:0] land_mask;

  assign land_mask = 4'b0001 << aw_way;

  // set decodes compare rather than shift, so that an idle request with an unset address
  // leaves the valid bits known in four-state simulation
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      clr_cm_sets[s] = clr_cm & (clr_cm_set == 8'(s));
      clr_unlink_sets[s] = clr_unlink & (clr_unlink_set == 8'(s));
      land_sets[s] = aw_issue & (aw_set == 8'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        vbits[s] <= 4'b0000;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        vbits[s] <= (vbits[s] | (land_mask & {4{land_sets[s]}}))
                  & ~(clr_cm_way & {4{clr_cm_sets[s]}})
                  & ~(clr_unlink_way & {4{clr_unlink_sets[s]}});
      end
    end
  end

  // command queries
  logic [3:0] query_pend;
  logic [3:0] query_reserved;

  always_comb begin
    query_valid = vbits[query_set];
    query_pend = 4'b0000;
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_valid[s] & ~mark_wild[s] & (mark_loc[s][9:2] == query_set)) begin
        query_pend[mark_loc[s][1:0]] = 1'b1;
      end
    end
    query_reserved = 4'b0000;
    if (aw_pending & (aw_set == query_set)) begin
      query_reserved[aw_way] = 1'b1;
    end
    if (byp_valid & ~byp_wild & (byp_loc[9:2] == query_set)) begin
      query_reserved[byp_loc[1:0]] = 1'b1;
    end
    query_busy = query_valid | query_pend | query_reserved;

    wild_valid = w_valid;
    wild_busy = w_valid | w_pending;
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      if (byp_valid & byp_wild & (byp_loc[3:0] == 4'(i))) begin
        wild_busy[i] = 1'b1;
      end
    end

    loc_pending = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mark_valid[s] & (mark_wild[s] == query_wild) & (mark_loc[s] == query_loc)) begin
        loc_pending = 1'b1;
      end
    end
  end

  // append bypass
  assign cm_on_byp = cm_valid & cm_commit & byp_valid & (cm_wild == byp_wild) & (cm_loc == byp_loc);
  assign byp_addr_next = (cm_on_byp & ~cm_use_once) ? cm_addr : byp_addr;
  assign byp_rem_next = (cm_on_byp & ~cm_use_once) ? cm_rem : byp_rem;

  // a table receive leaves the bypass when its tag write lands, a wildcard receive once the
  // header that was in P1 at its post has passed M1
  assign byp_release = byp_wild ? (byp_count == 2'd1) : aw_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      byp_valid <= 1'b0;
      byp_count <= 2'd0;
      aw_pending <= 1'b0;
    end else begin
      if (ap_post) begin
        byp_valid <= 1'b1;
      end else if (cm_on_byp & cm_use_once) begin
        byp_valid <= 1'b0;
      end else if (byp_release) begin
        byp_valid <= 1'b0;
      end

      if (ap_post) begin
        byp_count <= 2'd2;
      end else if (byp_count != 2'd0) begin
        byp_count <= byp_count - 2'd1;
      end

      if (ap_post & ~ap_wild) begin
        aw_pending <= 1'b1;
      end else if (aw_issue) begin
        aw_pending <= 1'b0;
      end else if (cm_on_byp & cm_use_once) begin
        aw_pending <= 1'b0;
      end
    end
  end

  // bypass and write data follow the searching append while they are free, so a post loads only
  // the valid bits; a post is held while either is still in use
  always_ff @(posedge clk) begin
    if (~byp_valid | byp_release) begin
      byp_match <= ap_match;
      byp_ignore <= ap_ignore;
      byp_source <= ap_source;
      byp_any <= ap_any;
      byp_use_once <= ap_use_once;
      byp_wild <= ap_wild;
      byp_loc <= ap_loc;
      byp_addr <= ap_addr;
      byp_rem <= ap_rem;
    end else begin
      byp_addr <= byp_addr_next;
      byp_rem <= byp_rem_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~aw_pending | aw_issue) begin
      aw_set <= ap_loc[9:2];
      aw_way <= ap_loc[1:0];
      aw_tag <= tag_word(ap_use_once, ap_any, ap_source, ap_match, ap_seq);
      aw_desc <= {ap_addr, ap_rem};
    end
  end

  // post holds: a header in M1 that matches the append, a header in M2 that matches it and goes
  // to the list, a bypass register or append write still in use, and a queued write-back.
  // The append write goes ahead of the write-backs at the sram, so a post waits until no
  // write-back is queued. Appends at full rate would otherwise take every free cycle while
  // commits keep queueing write-backs, and the entries would run out.
  logic m2_listed;

  assign m2_listed = m2_valid & (m2_hit == 4'b0000) & ~m2_whit & ~m2_bhit & slot_free_valid & m2_fits;
  assign ap_hold = (m1_valid & m1_ap_hit) | (m2_listed & m2_ap_hit) | (byp_valid & ~byp_release) | wb_queued;
  assign ua_hit = m2_ap_hit;

  assign ap_busy = byp_valid | aw_pending;

  // write-back queue
  logic [WB_N-1:0] wb_same;
  logic [WB_N-1:0] wb_free;
  logic [1:0]      wb_slot;

  always_comb begin
    for (int j = 0; j < WB_N; j++) begin
      wb_same[j] = (wb_state[j] != WB_FREE) & (wb_loc[j] == cm_loc);
      wb_free[j] = (wb_state[j] == WB_FREE);
    end
    wb_slot = 2'd0;
    for (int j = WB_N - 1; j >= 0; j--) begin
      if (wb_free[j]) begin
        wb_slot = 2'(j);
      end
    end
    for (int j = WB_N - 1; j >= 0; j--) begin
      if (wb_same[j]) begin
        wb_slot = 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < WB_N; j++) begin
        wb_state[j] <= WB_FREE;
      end
    end else begin
      for (int j = 0; j < WB_N; j++) begin
        if (cm_wb_table & (wb_slot == 2'(j))) begin
          wb_state[j] <= WB_QUEUED;
        end else if (clr_unlink & (wb_state[j] != WB_FREE) & (wb_loc[j] == unlink_loc)) begin
          wb_state[j] <= WB_FREE;
        end else if (wb_issue & (wb_pick == 2'(j))) begin
          wb_state[j] <= WB_HOLD;
        end else if (wb_state[j] == WB_HOLD) begin
          wb_state[j] <= WB_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WB_N; j++) begin
      if (cm_wb_table & (wb_slot == 2'(j))) begin
        wb_loc[j] <= cm_loc;
        wb_addr[j] <= cm_addr;
        wb_rem[j] <= cm_rem;
      end
    end
  end

  // oldest live sequence
  // one set per visit: read the four tags, then fold one way per cycle into the candidate
  logic [SEQ_W-1:0] sweep_cand;
  logic [SEQ_W-1:0] sweep_seq [WAYS];
  logic [3:0]       sweep_vbits;
  logic [1:0]       sweep_way;
  logic [3:0]       sweep_widx;
  logic [SEQ_W-1:0] sweep_item;
  logic             sweep_live;

  always_comb begin
    sweep_item = sweep_seq[sweep_way];
    sweep_live = sweep_vbits[sweep_way];
    if (sweep_phase == 3'd3) begin
      sweep_item = '0;
      sweep_live = 1'b0;
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        if (sweep_widx == 4'(i)) begin
          sweep_item = w_seq[i*SEQ_W +: SEQ_W];
          sweep_live = w_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_phase <= 3'd0;
      sweep_set <= 8'd0;
      sweep_way <= 2'd0;
      sweep_widx <= 4'd0;
      sweep_cand <= {SEQ_W{1'b1}};
      oldest_live <= {SEQ_W{1'b1}};
      sweep_vbits <= 4'b0000;
    end else if (seq_load_valid) begin
      sweep_phase <= 3'd0;
      sweep_set <= 8'd0;
      sweep_way <= 2'd0;
      sweep_widx <= 4'd0;
      sweep_cand <= seq_load_value - SEQ_W'(1);
      oldest_live <= seq_load_value - SEQ_W'(1);
    end else begin
      case (sweep_phase)
        3'd0: begin
          if (sweep_read) begin
            sweep_vbits <= port_a_data;
            sweep_phase <= 3'd1;
          end
        end
        3'd1: begin
          sweep_phase <= 3'd2;
          sweep_way <= 2'd0;
        end
        3'd2: begin
          if (sweep_live & seq_older(sweep_item, sweep_cand)) begin
            sweep_cand <= sweep_item;
          end
          sweep_way <= sweep_way + 2'd1;
          if (sweep_way == 2'd3) begin
            sweep_set <= sweep_set + 8'd1;
            sweep_phase <= (sweep_set == 8'd255) ? 3'd3 : 3'd0;
            sweep_widx <= 4'd0;
          end
        end
        default: begin
          if (sweep_live & seq_older(sweep_item, sweep_cand)) begin
            sweep_cand <= sweep_item;
          end
          sweep_widx <= sweep_widx + 4'd1;
          if (sweep_widx == 4'(WILDCARD_DEPTH - 1)) begin
            sweep_phase <= 3'd0;
            // the pass result can be one older than needed, never younger
            if (sweep_live & seq_older(sweep_item, sweep_cand)) begin
              oldest_live <= sweep_item;
            end else begin
              oldest_live <= sweep_cand;
            end
            sweep_cand <= seq_next - SEQ_W'(1);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_phase == 3'd1) begin
      for (int w = 0; w < WAYS; w++) begin
        sweep_seq[w] <= tag_rdata[w][SEQ_W-1:0];
      end
    end
  end

  // empty status
  logic any_valid;

  always_comb begin
    any_valid = (w_valid != '0);
    for (int s = 0; s < SETS; s++) begin
      any_valid = any_valid | (vbits[s] != 4'b0000);
    end
  end

  // A tag write that lands now counts as a receive. The flag is registered, so it would
  // still read empty in the next cycle, when ap_busy has already fallen.
  always_ff @(posedge clk) begin
    if (rst) begin
      tables_empty <= 1'b1;
    end else begin
      tables_empty <= ~any_valid & ~aw_issue;
    end
  end

endmodule
