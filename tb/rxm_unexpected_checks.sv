package rxm_checks_pkg;
  int failures = 0;
endpackage

module rxm_unexpected_checks (
  input logic       clk,
  input logic       rst,
  input logic       ufin_valid,
  input logic       ufin_commit,
  input logic [7:0] ufin_entry,
  input logic       ua_valid,
  input logic [9:0] chase_left,
  input logic [3:0] rec_valid,
  input logic [1:0] rec_newest,
  input logic [7:0] rec_entry [4],
  input logic       ovf_wr_valid,
  input logic       ovf_wr_first,
  input logic [8:0] ovf_wr_beat,
  input logic [3:0] first_found,
  input logic       writer_active,
  input logic [2:0] ahead_count,
  input logic [8:0] write_beat
);

  function automatic void fail_check(string text);
    rxm_checks_pkg::failures++;
    if (rxm_checks_pkg::failures <= 20) begin
      $display("[%0t] ERROR unexpected list: %s", $time, text);
    end
  endfunction

  // The list takes back an aborted message whole only because its outcome comes before the next
  // allocation and the cursor finishes each chase in time. Bound in RTL runs only.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (ufin_valid && !(rec_valid[rec_newest] && rec_entry[rec_newest] == ufin_entry)) begin
        fail_check($sformatf("outcome for entry %0d is not for the newest message", ufin_entry));
      end
      if (ufin_valid && !ufin_commit && ua_valid) begin
        fail_check($sformatf("abort of entry %0d in the cycle of an allocation", ufin_entry));
      end
      if (ua_valid && chase_left != 10'd0) begin
        fail_check($sformatf("allocation with %0d beats of the one before still to chase", chase_left));
      end
      if (ovf_wr_valid && (ovf_wr_first ? first_found != 4'd0 : writer_active) && ahead_count == 3'd0) begin
        fail_check($sformatf("overflow write with no beat queued"));
      end
      if (ovf_wr_valid && ovf_wr_first && first_found != 4'd0 && write_beat != ovf_wr_beat) begin
        fail_check($sformatf("first write names beat %0d where the queue holds %0d", ovf_wr_beat, write_beat));
      end
    end
  end

endmodule

bind rxm_unexpected rxm_unexpected_checks checks (.*);
