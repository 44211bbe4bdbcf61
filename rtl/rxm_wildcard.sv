module rxm_wildcard
  import rxm_pkg::*;
#(
  parameter int WILDCARD_DEPTH = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,

  // compare at P1, hits registered for M0
  input  logic                             cmp_valid,
  input  logic [15:0]                      cmp_source,
  input  logic [63:0]                      cmp_match,
  output logic [WILDCARD_DEPTH-1:0]        hit,

  // allocation at the end of an append
  input  logic                             alloc_valid,
  input  logic [3:0]                       alloc_index,
  input  logic [63:0]                      alloc_match,
  input  logic [63:0]                      alloc_ignore,
  input  logic [15:0]                      alloc_source,
  input  logic                             alloc_any,
  input  logic                             alloc_use_once,
  input  logic [SEQ_W-1:0]                 alloc_seq,
  input  logic [ADDR_W-1:0]                alloc_addr,
  input  logic [LEN_W-1:0]                 alloc_rem,

  // removal by unlink or use-once commit
  input  logic                             clear_valid,
  input  logic [3:0]                       clear_index,
  input  logic                             unlink_valid,
  input  logic [3:0]                       unlink_index,

  // pending marks
  input  logic                             mark_valid,
  input  logic [3:0]                       mark_index,
  input  logic                             release_valid,
  input  logic [3:0]                       release_index,

  // managed-offset write-back
  input  logic                             update_valid,
  input  logic [3:0]                       update_index,
  input  logic [ADDR_W-1:0]                update_addr,
  input  logic [LEN_W-1:0]                 update_rem,

  output logic [WILDCARD_DEPTH-1:0]        valid,
  output logic [WILDCARD_DEPTH-1:0]        pending,
  output logic [WILDCARD_DEPTH*WILDCARD_DEPTH-1:0] older,
  output logic [WILDCARD_DEPTH*SEQ_W-1:0]  seq,
  output logic [WILDCARD_DEPTH*ADDR_W-1:0] addr,
  output logic [WILDCARD_DEPTH*LEN_W-1:0]  rem,
  output logic [WILDCARD_DEPTH-1:0]        use_once
);

  logic [WILDCARD_DEPTH-1:0] alloc_onehot;
  logic [WILDCARD_DEPTH-1:0] clear_onehot;
  logic [WILDCARD_DEPTH-1:0] update_onehot;
  logic [WILDCARD_DEPTH-1:0] hit_now;

  always_comb begin
    for (int i = 0; i < WILDCARD_DEPTH; i++) begin
      alloc_onehot[i] = alloc_valid & (alloc_index == 4'(i));
      clear_onehot[i] = (clear_valid & (clear_index == 4'(i))) | (unlink_valid & (unlink_index == 4'(i)));
      update_onehot[i] = update_valid & (update_index == 4'(i));
    end
  end

  // entry fields behind one gate per entry; the descriptor has its own gate
  for (genvar i = 0; i < WILDCARD_DEPTH; i++) begin : g_entry
    logic              gclk_fields;
    logic              gclk_desc;
    logic [63:0]       entry_match;
    logic [63:0]       entry_ignore;
    logic [15:0]       entry_source;
    logic              entry_any;
    logic              entry_use_once;
    logic [SEQ_W-1:0]  entry_seq;
    logic [ADDR_W-1:0] entry_addr;
    logic [LEN_W-1:0]  entry_rem;

    rxm_clock_gate u_gate_fields (
      .clk      (clk),
      .en       (alloc_onehot[i]),
      .test_mode(test_mode),
      .gclk     (gclk_fields)
    );

    rxm_clock_gate u_gate_desc (
      .clk      (clk),
      .en       (alloc_onehot[i] | update_onehot[i]),
      .test_mode(test_mode),
      .gclk     (gclk_desc)
    );

    always_ff @(posedge gclk_fields) begin
      entry_match <= alloc_match;
      entry_ignore <= alloc_ignore;
      entry_source <= alloc_source;
      entry_any <= alloc_any;
      entry_use_once <= alloc_use_once;
      entry_seq <= alloc_seq;
    end

    // a commit in the allocation cycle is newer than the append's own descriptor
    always_ff @(posedge gclk_desc) begin
      if (update_onehot[i]) begin
        entry_addr <= update_addr;
        entry_rem <= update_rem;
      end else begin
        entry_addr <= alloc_addr;
        entry_rem <= alloc_rem;
      end
    end

    assign hit_now[i] = valid[i]
                      & (entry_any | (entry_source == cmp_source))
                      & (((cmp_match ^ entry_match) & ~entry_ignore) == 64'd0);
    assign use_once[i] = entry_use_once;
    assign seq[i*SEQ_W +: SEQ_W] = entry_seq;
    assign addr[i*ADDR_W +: ADDR_W] = entry_addr;
    assign rem[i*LEN_W +: LEN_W] = entry_rem;
  end

  // valid and pending
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      pending <= '0;
    end else begin
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        if (clear_onehot[i]) begin
          valid[i] <= 1'b0;
        end else if (alloc_onehot[i]) begin
          valid[i] <= 1'b1;
        end
        if (mark_valid & (mark_index == 4'(i))) begin
          pending[i] <= 1'b1;
        end else if (release_valid & (release_index == 4'(i))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // age matrix: a new entry is younger than every live one
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int i = 0; i < WILDCARD_DEPTH; i++) begin
        for (int j = 0; j < WILDCARD_DEPTH; j++) begin
          if (alloc_onehot[j] & (i != j)) begin
            older[i*WILDCARD_DEPTH + j] <= valid[i];
          end else if (alloc_onehot[i]) begin
            older[i*WILDCARD_DEPTH + j] <= 1'b0;
          end
        end
      end
    end
  end

  // hits for M0, knocked out by a removal in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= '0;
    end else begin
      hit <= hit_now & {WILDCARD_DEPTH{cmp_valid}} & ~clear_onehot;
    end
  end

endmodule
