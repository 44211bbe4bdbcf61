module rxm_ingress
  import rxm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_ready,
  input  logic         rx_enable,

  // MAC stream
  input  logic         mac_tvalid,
  input  logic [255:0] mac_tdata,
  input  logic [31:0]  mac_tkeep,
  input  logic         mac_tlast,
  input  logic         mac_tuser,

  // header, P1
  output logic         hdr_valid,
  output logic [15:0]  hdr_source,
  output logic [63:0]  hdr_match,
  output logic [23:0]  hdr_length,
  output logic [15:0]  hdr_msg_id,

  // payload beats
  output logic         pay_valid,
  output logic [255:0] pay_data,
  output logic [5:0]   pay_bytes,
  output logic         pay_last,

  // message end
  output logic         end_valid,
  output logic [2:0]   end_reason,

  output logic         cnt_frame,
  output logic         cnt_dropped_frame
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_BODY,
    FRAME_SKIP
  } frame_state_t;

  frame_state_t state;
  logic [24:0]  frame_left;

  logic [255:0] data_q;
  logic [31:0]  keep_q;
  logic         last_q;
  logic         user_q;
  logic         body_q;
  logic         final_q;
  logic [5:0]   final_bytes_q;

  // bytes of the frame still to come, crc included, for the beat at the port
  logic [24:0]  left_now;
  logic         final_now;
  logic         take_header;

  assign left_now = hdr_valid ? {1'b0, data_q[151:128]} + 25'd4 : frame_left;
  assign final_now = left_now <= 25'd32;
  assign take_header = core_ready & rx_enable;

  // port registers
  always_ff @(posedge clk) begin
    data_q <= mac_tdata;
    keep_q <= mac_tkeep;
    last_q <= mac_tlast;
    user_q <= mac_tuser;
    final_bytes_q <= left_now[5:0];
  end

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FRAME_IDLE;
      frame_left <= '0;
      hdr_valid <= 1'b0;
      cnt_dropped_frame <= 1'b0;
      body_q <= 1'b0;
      final_q <= 1'b0;
      pay_valid <= 1'b0;
      pay_bytes <= '0;
      pay_last <= 1'b0;
    end else begin
      hdr_valid <= 1'b0;
      cnt_dropped_frame <= 1'b0;
      body_q <= 1'b0;
      final_q <= 1'b0;
      pay_valid <= 1'b0;
      pay_last <= 1'b0;

      if (hdr_valid) begin
        frame_left <= left_now;
      end

      if (mac_tvalid) begin
        case (state)
          FRAME_IDLE: begin
            hdr_valid <= take_header;
            cnt_dropped_frame <= ~take_header;
            if (!mac_tlast) begin
              state <= frame_state_t'(take_header ? FRAME_BODY : FRAME_SKIP);
            end
          end

          FRAME_BODY: begin
            body_q <= 1'b1;
            final_q <= final_now;
            pay_valid <= left_now > 25'd4;
            pay_last <= (left_now > 25'd4) & (left_now <= 25'd36);
            pay_bytes <= (left_now >= 25'd36) ? 6'd32 : left_now[5:0] - 6'd4;
            frame_left <= left_now - 25'd32;
            if (mac_tlast) begin
              state <= FRAME_IDLE;
            end else if (final_now) begin
              state <= FRAME_SKIP;
            end
          end

          default: begin
            if (mac_tlast) begin
              state <= FRAME_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign hdr_source = data_q[15:0];
  assign hdr_msg_id = data_q[31:16];
  assign hdr_match = data_q[127:64];
  assign hdr_length = data_q[151:128];
  assign pay_data = data_q;
  assign cnt_frame = hdr_valid;

  // crc over the payload and its trailer, bytes past the trailer zeroed
  logic [31:0]  final_keep;
  logic [255:0] crc_data;
  logic         crc_good;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      final_keep[i] = 6'(i) < final_bytes_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_data[8*i +: 8] = data_q[8*i +: 8] & {8{~final_q | final_keep[i]}};
    end
  end

  rxm_crc32 u_crc (
    .clk  (clk),
    .rst  (rst),
    .start(hdr_valid),
    .pad  (5'd28 - data_q[132:128]),
    .valid(body_q),
    .data (crc_data),
    .good (crc_good)
  );

  // end of message, lowest reason code wins
  logic       end_now;
  logic [2:0] reason_now;

  always_comb begin
    end_now = 1'b0;
    reason_now = REASON_OK;
    if (hdr_valid && last_q) begin
      end_now = 1'b1;
      reason_now = user_q ? REASON_MAC : REASON_LENGTH;
    end else if (body_q && final_q) begin
      end_now = 1'b1;
      if (last_q && user_q) begin
        reason_now = REASON_MAC;
      end else if (!crc_good) begin
        reason_now = REASON_CRC;
      end else if (!last_q || keep_q != final_keep) begin
        reason_now = REASON_LENGTH;
      end
    end else if (body_q && last_q) begin
      end_now = 1'b1;
      reason_now = user_q ? REASON_MAC : REASON_LENGTH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_reason <= REASON_OK;
    end else begin
      end_valid <= end_now;
      end_reason <= reason_now;
    end
  end

endmodule
