module rxm_command
  import rxm_pkg::*;
#(
  parameter int WILDCARD_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      core_ready,

  // command port
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [127:0]              cmd_data,

  // configuration and status
  input  logic [7:0]                hash_seed,
  input  logic                      seq_load_valid,
  input  logic [SEQ_W-1:0]          seq_load_value,
  output logic [SEQ_W-1:0]          seq_next,
  output logic                      seq_load_accept,
  output logic                      table_empty,
  output logic                      cnt_append_refused,

  // match engine
  output logic [7:0]                query_set,
  input  logic [3:0]                query_valid,
  input  logic [3:0]                query_busy,
  input  logic [WILDCARD_DEPTH-1:0] wild_valid,
  input  logic [WILDCARD_DEPTH-1:0] wild_busy,
  output logic                      query_wild,
  output logic [9:0]                query_loc,
  input  logic                      loc_pending,
  output logic                      unlink_valid,
  output logic                      unlink_wild,
  output logic [9:0]                unlink_loc,
  output logic                      ap_load,
  output logic                      ap_final,
  output logic [63:0]               ap_match,
  output logic [63:0]               ap_ignore,
  output logic [15:0]               ap_source,
  output logic                      ap_any,
  output logic                      ap_use_once,
  output logic [ADDR_W-1:0]         ap_addr,
  output logic [LEN_W-1:0]          ap_rem,
  output logic [SEQ_W-1:0]          ap_seq,
  output logic                      ap_wild,
  output logic [9:0]                ap_loc,
  output logic [7:0]                ap_tag,
  input  logic                      ap_busy,
  input  logic [SEQ_W-1:0]          oldest_live,
  input  logic                      tables_empty,

  // unexpected list search
  output logic                      srch_start,
  output logic                      srch_active,
  output logic                      srch_posting,
  input  logic                      srch_at_tail,
  input  logic                      srch_claim,
  input  logic [LEN_W-1:0]          srch_claim_limit,
  input  logic                      byp_kill,

  // tracker
  output logic                      own_clear,
  output logic                      own_final,
  output logic                      busy_wild,
  output logic [9:0]                busy_loc,
  input  logic                      busy_hit,
  output logic                      rep_valid,
  output logic [127:0]              rep_data,
  input  logic                      rep_ready
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_APPEND2,
    S_CHECK,
    S_SEARCH,
    S_POST1,
    S_POST2,
    S_UNLINK,
    S_UNLINK_SETTLE,
    S_UNLINK_WAIT,
    S_REPLY
  } state_t;

  state_t state;

  // input buffer: two entries so that cmd_ready can be a register
  logic [127:0] buffer [2];
  logic [1:0]   count;
  logic         read_ptr;
  logic         write_ptr;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  assign push = cmd_valid & cmd_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      cmd_ready <= core_ready & (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_ptr] <= cmd_data;
    end
  end

  logic [127:0] word;
  logic         have_word;

  assign word = buffer[read_ptr];
  assign have_word = (count != 2'd0);

  // command registers
  logic [7:0]  tag;
  logic [11:0] handle;
  logic [3:0]  way_free;
  logic [1:0]  way_pick;
  logic [WILDCARD_DEPTH-1:0] wild_free;
  logic [3:0]  wild_pick;
  logic [SEQ_W-1:0] span;
  logic        span_full;
  logic        no_place;
  logic        handle_ok;
  logic        handle_valid;
  logic [3:0]  reply_type;
  logic [3:0]  reply_status;
  logic [11:0] reply_handle;

  assign ap_tag = tag;

  always_comb begin
    way_free = ~query_busy;
    way_pick = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        way_pick = 2'(w);
      end
    end
    wild_free = ~wild_busy;
    wild_pick = 4'd0;
    for (int i = WILDCARD_DEPTH - 1; i >= 0; i--) begin
      if (wild_free[i]) begin
        wild_pick = 4'(i);
      end
    end
    no_place = ((ap_ignore != 64'd0) | (way_free == 4'b0000)) & (wild_free == '0);
    span = seq_next - oldest_live;
    span_full = span[SEQ_W-1];

    // handle of an unlink
    handle_ok = 1'b0;
    handle_valid = 1'b0;
    if (handle[11:10] == HANDLE_TABLE) begin
      handle_ok = 1'b1;
      handle_valid = query_valid[handle[1:0]];
    end else if ((handle[11:10] == HANDLE_WILDCARD) & (handle[9:4] == 6'd0) & (handle[3:0] < 4'(WILDCARD_DEPTH))) begin
      handle_ok = 1'b1;
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        if (handle[3:0] == 4'(i)) begin
          handle_valid = wild_valid[i];
        end
      end
    end
  end

  assign query_wild = (handle[11:10] == HANDLE_WILDCARD);
  assign query_loc = handle[9:0];
  assign busy_wild = query_wild;
  assign busy_loc = query_loc;
  assign unlink_wild = query_wild;
  assign unlink_loc = query_loc;

  // state machine
  logic settle;

  always_comb begin
    pop = 1'b0;
    if (have_word & (state == S_IDLE) & ~ap_busy) begin
      pop = 1'b1;
    end
    if (have_word & (state == S_APPEND2)) begin
      pop = 1'b1;
    end
  end

  // the post is seen by the match engine in the cycle it is decided
  assign ap_load = (state == S_SEARCH) & srch_at_tail & ~srch_start & ~srch_claim;
  assign ap_final = (state == S_POST2) & ~byp_kill;
  assign own_final = ap_final;
  assign srch_active = (state == S_SEARCH) | (state == S_POST1) | (state == S_POST2);
  assign srch_posting = (state == S_POST1) | (state == S_POST2);
  assign ap_seq = seq_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      srch_start <= 1'b0;
      own_clear <= 1'b0;
      unlink_valid <= 1'b0;
      cnt_append_refused <= 1'b0;
      rep_valid <= 1'b0;
      settle <= 1'b0;
      seq_next <= '0;
    end else begin
      srch_start <= 1'b0;
      own_clear <= 1'b0;
      unlink_valid <= 1'b0;
      cnt_append_refused <= 1'b0;

      if (seq_load_accept) begin
        seq_next <= seq_load_value;
      end

      case (state)
        S_IDLE: begin
          if (pop) begin
            if (word[3:0] == OP_APPEND) begin
              state <= S_APPEND2;
            end else if (word[3:0] == OP_UNLINK) begin
              state <= S_UNLINK;
            end else begin
              state <= S_REPLY;
              rep_valid <= 1'b1;
            end
          end
        end

        S_APPEND2: begin
          if (pop) begin
            state <= S_CHECK;
          end
        end

        // placement and span are settled before the search so that a refusal changes nothing
        S_CHECK: begin
          if (no_place | span_full) begin
            state <= S_REPLY;
            rep_valid <= 1'b1;
            cnt_append_refused <= 1'b1;
          end else begin
            state <= S_SEARCH;
            srch_start <= 1'b1;
            own_clear <= 1'b1;
          end
        end

        S_SEARCH: begin
          if (srch_claim) begin
            if (ap_use_once) begin
              state <= S_REPLY;
              rep_valid <= 1'b1;
            end
          end else if (ap_load) begin
            state <= S_POST1;
          end
        end

        S_POST1: begin
          if (byp_kill) begin
            state <= S_SEARCH;
          end else begin
            state <= S_POST2;
          end
        end

        S_POST2: begin
          if (byp_kill) begin
            state <= S_SEARCH;
          end else begin
            state <= S_REPLY;
            rep_valid <= 1'b1;
            seq_next <= seq_next + SEQ_W'(1);
          end
        end

        S_UNLINK: begin
          if (~handle_ok | (~loc_pending & ~handle_valid)) begin
            state <= S_REPLY;
            rep_valid <= 1'b1;
          end else if (~loc_pending) begin
            unlink_valid <= 1'b1;
            settle <= 1'b0;
            state <= S_UNLINK_SETTLE;
          end
        end

        // a header in M2 during the removal can still take the receive: wait for its slot
        S_UNLINK_SETTLE: begin
          settle <= 1'b1;
          if (settle) begin
            state <= S_UNLINK_WAIT;
          end
        end

        S_UNLINK_WAIT: begin
          if (~busy_hit & ~loc_pending) begin
            state <= S_REPLY;
            rep_valid <= 1'b1;
          end
        end

        default: begin
          if (rep_ready) begin
            rep_valid <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // command fields
  always_ff @(posedge clk) begin
    if ((state == S_IDLE) & pop) begin
      tag <= word[15:8];
      handle <= word[27:16];
      ap_use_once <= word[4];
      ap_any <= word[5];
      ap_source <= word[31:16];
      ap_match <= word[95:32];
      query_set <= (word[3:0] == OP_APPEND) ? set_hash(word[95:32], hash_seed) : word[9+16:2+16];
    end
    if ((state == S_APPEND2) & pop) begin
      ap_ignore <= word[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_APPEND2) & pop) begin
      ap_addr <= word[103:64];
      ap_rem <= word[127:104];
    end else if ((state == S_SEARCH) & srch_claim) begin
      ap_addr <= ap_addr + ADDR_W'(srch_claim_limit);
      ap_rem <= ap_rem - srch_claim_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      if ((ap_ignore == 64'd0) & (way_free != 4'b0000)) begin
        ap_wild <= 1'b0;
        ap_loc <= {query_set, way_pick};
      end else begin
        ap_wild <= 1'b1;
        ap_loc <= {6'd0, wild_pick};
      end
    end
  end

  // reply word, chosen as the state machine leaves for S_REPLY
  always_comb begin
    reply_type = EV_COMMAND_ERROR;
    reply_status = 4'd0;
    reply_handle = 12'd0;
    case (state)
      S_CHECK: begin
        reply_type = EV_APPEND_REPLY;
        reply_status = no_place ? ST_REFUSED_FULL : ST_REFUSED_SPAN;
      end
      S_SEARCH: begin
        reply_type = EV_APPEND_REPLY;
        reply_status = ST_CLAIMED;
      end
      S_POST2: begin
        reply_type = EV_APPEND_REPLY;
        reply_status = ST_POSTED;
        reply_handle = ap_wild ? {HANDLE_WILDCARD, ap_loc} : {HANDLE_TABLE, ap_loc};
      end
      S_UNLINK, S_UNLINK_WAIT: begin
        reply_type = EV_UNLINK_REPLY;
        reply_status = (state == S_UNLINK_WAIT) ? ST_UNLINKED : ST_NOT_FOUND;
        reply_handle = handle;
      end
      default: begin
        reply_type = EV_COMMAND_ERROR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state != S_REPLY) begin
      rep_data <= {100'd0, reply_handle, (state == S_IDLE) ? word[15:8] : tag, reply_status, reply_type};
    end
  end

  assign seq_load_accept = seq_load_valid & table_empty;
  assign table_empty = tables_empty & ~ap_busy & ~srch_active & (state != S_CHECK) & (state != S_APPEND2);

endmodule
