`timescale 1ns/1ps

package rxm_tb_pkg;
  import rxm_model_pkg::*;

  class rxm_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class rxm_tb_command;
    bit [127:0] first;
    bit [127:0] second;
    bit two_words;
    bit accepted;
    longint first_cycle = -1;
    longint accept_cycle = -1;
    rxm_receive receive;

    // returns 1 when the word taken at this edge completes the command
    function bit take_word(int word, longint cycle);
      bit complete;
      if (word == 0) begin
        first_cycle = cycle;
      end
      complete = !(word == 0 && two_words);
      if (complete) begin
        accepted = 1'b1;
        accept_cycle = cycle;
      end
      return complete;
    endfunction

    function void deliver(rxm_model model, longint cycle, bit trace);
      if (trace) begin
        $display("[%0d] command %h %h", cycle, first, second);
      end
      case (first[3:0])
        OP_APPEND: receive = model.append_accept(first, second, cycle);
        OP_UNLINK: model.unlink_accept(first, cycle);
        default: model.other_accept(first, cycle);
      endcase
    endfunction

    function bit [127:0] word_at(int word);
      return word == 0 ? first : second;
    endfunction
  endclass

  class rxm_tb_register;
    bit write;
    bit [9:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit done;
    bit interrupted;
    int wait_cycles;

    function void finish(bit [31:0] value);
      rdata = value;
      done = 1'b1;
    endfunction

    function void interrupt();
      interrupted = 1'b1;
      done = 1'b1;
    endfunction

    function int waited();
      wait_cycles++;
      return wait_cycles;
    endfunction
  endclass

  class rxm_host_burst;
    int id;
    bit [63:0] address;
    int beats;
    int received;
    int strobed_bytes;
    bit [1:0] response;
    longint due;
  endclass

  // inputs of the host port for the next cycle
  typedef struct packed {
    bit awready;
    bit wready;
    bit bvalid;
    bit [1:0] bresp;
  } rxm_host_drive_t;

  // AXI4 write slave with stalls and response injection
  class rxm_host;
    rxm_model model;
    rxm_random random;

    int wready_percent = 100;
    int awready_percent = 100;
    int b_delay_min = 0;
    int b_delay_max = 0;
    int error_percent = 0;
    longint wready_low_from = -1;
    longint wready_low_until = -1;
    longint awready_low_until = -1;
    longint bvalid_low_until = -1;
    longint unsigned error_addresses[$];

    rxm_host_burst open_bursts[$];
    rxm_host_burst responses[$];
    bit [255:0] early_data[$];
    bit [31:0] early_strobe[$];
    bit early_last[$];
    longint early_cycle[$];
    int next_id;

    bit awready;
    bit wready;
    bit bvalid;
    bit [1:0] bresp;

    bit aw_held;
    bit [63:0] held_awaddr;
    bit [7:0] held_awlen;
    bit w_held;
    bit [255:0] held_wdata;
    bit [31:0] held_wstrb;
    bit held_wlast;
    int aw_wait;

    bit trace;
    bit single_writes;
    bit written[longint unsigned];
    bit [63:0] watched_base;
    int unsigned watched_size;
    int unsigned watched_bytes;
    longint w_beats;
    longint aw_count;
    longint errors_injected;
    int errors;

    function new(rxm_model model_handle, rxm_random random_source);
      model = model_handle;
      random = random_source;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 20) begin
        $display("[%0d] ERROR host port: %s", cycle, text);
      end
    endfunction

    // the host side is reset with the core
    function void reset();
      open_bursts.delete();
      responses.delete();
      early_data.delete();
      early_strobe.delete();
      early_last.delete();
      early_cycle.delete();
      error_addresses.delete();
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      bresp = 2'b00;
      aw_held = 1'b0;
      w_held = 1'b0;
      aw_wait = 0;
    endfunction

    function bit idle();
      return open_bursts.size() == 0 && responses.size() == 0 && early_data.size() == 0;
    endfunction

    function void calm();
      wready_percent = 100;
      awready_percent = 100;
      b_delay_min = 0;
      b_delay_max = 2;
      error_percent = 0;
      wready_low_from = -1;
      wready_low_until = -1;
      awready_low_until = -1;
      bvalid_low_until = -1;
      error_addresses.delete();
    endfunction

    // Without aborts or drains every buffer byte is written once, so a byte written again is a
    // message placed at an offset that an earlier commit had already used.
    function void take_single_write(longint cycle, rxm_host_burst burst, bit [31:0] strobe);
      longint unsigned address;
      longint unsigned first;
      int again;
      address = burst.address + burst.received * 32;
      again = 0;
      for (int j = 0; j < 32; j++) begin
        if (strobe[j]) begin
          if (written.exists(address + j)) begin
            if (again == 0) begin
              first = address + j;
            end
            again++;
          end
          written[address + j] = 1'b1;
        end
      end
      if (again > 0) begin
        fail(cycle, $sformatf("%0d bytes from %h written a second time, a message landed at an offset already used",
                              again, first));
      end
    endfunction

    function void take_beat(longint cycle, rxm_host_burst burst, bit [255:0] data, bit [31:0] strobe,
                            bit last, longint w_cycle);
      bit [63:0] offset;
      if (last != (burst.received == burst.beats - 1)) begin
        fail(cycle, $sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", last, burst.received,
                              burst.beats, burst.address));
      end
      if (single_writes) begin
        take_single_write(cycle, burst, strobe);
      end

      // strobed bytes inside the watched range
      for (int j = 0; j < 32; j++) begin
        offset = burst.address + 64'(burst.received * 32 + j) - watched_base;
        if (strobe[j] && offset < watched_size) begin
          watched_bytes++;
        end
      end
      model.host_write(burst.id, burst.received, data, strobe, w_cycle, cycle);
      burst.received++;
      burst.strobed_bytes += $countones(strobe);
      if (burst.received == burst.beats) begin
        void'(open_bursts.pop_front());

        // every burst carries payload, since a message with nothing to place writes nothing
        if (burst.strobed_bytes == 0) begin
          fail(cycle, $sformatf("burst %0d at %h of %0d beats carries no strobed byte", burst.id, burst.address,
                                burst.beats));
        end
        burst.response = 2'b00;
        foreach (error_addresses[i]) begin
          if (error_addresses[i] >= burst.address && error_addresses[i] < burst.address + burst.beats * 32) begin
            burst.response = 2'b10;
          end
        end
        if (error_percent > 0) begin
          if (random.chance(error_percent)) begin
            burst.response = random.chance(50) ? 2'b10 : 2'b11;
          end
        end
        if (burst.response != 2'b00) begin
          errors_injected++;
        end
        burst.due = cycle + random.between(b_delay_min, b_delay_max);
        responses.push_back(burst);
      end
    endfunction

    // payloads stay stable until taken
    function void check_held(longint cycle, bit awvalid, bit [63:0] awaddr, bit [7:0] awlen, bit wvalid,
                             bit [255:0] wdata, bit [31:0] wstrb, bit wlast, bit bready);
      if (aw_held) begin
        if (!awvalid || awaddr != held_awaddr || awlen != held_awlen) begin
          fail(cycle, $sformatf("AW changed or dropped while waiting for AWREADY: %h len %0d, then valid %0d %h len %0d",
                                held_awaddr, held_awlen, awvalid, awaddr, awlen));
        end
      end
      if (w_held) begin
        if (!wvalid || wdata != held_wdata || wstrb != held_wstrb || wlast != held_wlast) begin
          fail(cycle, "W changed or dropped while waiting for WREADY");
        end
      end
      if (!bready) begin
        fail(cycle, "BREADY low while the core is ready");
      end
    endfunction

    function void take_address(longint cycle, bit [63:0] awaddr, bit [7:0] awlen);
      rxm_host_burst burst;
      if (awaddr[4:0] != 0) begin
        fail(cycle, $sformatf("AWADDR %h is not 32-byte aligned", awaddr));
      end
      if (awaddr[63:40] != 0) begin
        fail(cycle, $sformatf("AWADDR %h has bits above 39 set", awaddr));
      end
      if (awlen > 3) begin
        fail(cycle, $sformatf("AWLEN %0d above 3", awlen));
      end
      if (int'(awaddr[11:0]) + (int'(awlen) + 1) * 32 > 4096) begin
        fail(cycle, $sformatf("burst at %h of %0d beats crosses 4 KB", awaddr, awlen + 1));
      end
      burst = new;
      burst.id = next_id++;
      burst.address = awaddr;
      burst.beats = int'(awlen) + 1;
      aw_count++;
      if (trace) begin
        $display("[%0d] AW %0d address %h beats %0d", cycle, burst.id, awaddr, burst.beats);
      end
      model.host_address(burst.id, awaddr, burst.beats, cycle);
      open_bursts.push_back(burst);
      while (early_data.size() > 0 && open_bursts.size() > 0) begin
        take_beat(cycle, open_bursts[0], early_data.pop_front(), early_strobe.pop_front(),
                  early_last.pop_front(), early_cycle.pop_front());
      end
    endfunction

    function void take_data(longint cycle, bit [255:0] wdata, bit [31:0] wstrb, bit wlast);
      w_beats++;
      if (trace) begin
        $display("[%0d] W strobe %h last %0d data %h", cycle, wstrb, wlast, wdata);
      end
      if (open_bursts.size() > 0 && early_data.size() == 0) begin
        take_beat(cycle, open_bursts[0], wdata, wstrb, wlast, cycle);
      end else begin
        early_data.push_back(wdata);
        early_strobe.push_back(wstrb);
        early_last.push_back(wlast);
        early_cycle.push_back(cycle);
      end
    endfunction

    function void take_response(longint cycle);
      rxm_host_burst burst;
      burst = responses.pop_front();
      if (trace) begin
        $display("[%0d] B %0d response %0d", cycle, burst.id, burst.response);
      end
      model.host_response(burst.id, burst.response, cycle);
    endfunction

    // an AW must not wait for the W channel
    function void watch_address_wait(longint cycle, bit awvalid, bit wvalid);
      if ((early_data.size() > 0 || (wvalid && open_bursts.size() == 0)) && !awvalid) begin
        aw_wait++;
        if (aw_wait == 64) begin
          fail(cycle, "W beats waited 64 cycles without an AW");
        end
      end else begin
        aw_wait = 0;
      end
    endfunction

    function void next_handshake(longint cycle, bit bready);
      bit awready_draw;
      bit wready_draw;
      awready_draw = random.chance(awready_percent);
      wready_draw = random.chance(wready_percent);
      awready = cycle + 1 > awready_low_until && awready_draw;
      wready = !(cycle + 1 >= wready_low_from && cycle + 1 <= wready_low_until) && wready_draw;
      if (!(bvalid && !bready)) begin
        bvalid = 1'b0;
        if (responses.size() > 0) begin
          if (responses[0].due <= cycle + 1 && cycle + 1 > bvalid_low_until) begin
            bvalid = 1'b1;
          end
        end
      end
      bresp = 2'b00;
      if (responses.size() > 0) begin
        bresp = responses[0].response;
      end
    endfunction

    // one clk_core edge: the port as the DUT sampled it, then this side's inputs for the next cycle
    function rxm_host_drive_t step(longint cycle, bit checking, bit awvalid, bit [63:0] awaddr, bit [7:0] awlen,
                                   bit wvalid, bit [255:0] wdata, bit [31:0] wstrb, bit wlast, bit bready);
      rxm_host_drive_t drive;
      if (checking) begin
        check_held(cycle, awvalid, awaddr, awlen, wvalid, wdata, wstrb, wlast, bready);
        if (awvalid && awready) begin
          take_address(cycle, awaddr, awlen);
        end
        if (wvalid && wready) begin
          take_data(cycle, wdata, wstrb, wlast);
        end
        if (bvalid && bready) begin
          take_response(cycle);
        end
        watch_address_wait(cycle, awvalid, wvalid);
        aw_held = awvalid && !awready;
        held_awaddr = awaddr;
        held_awlen = awlen;
        w_held = wvalid && !wready;
        held_wdata = wdata;
        held_wstrb = wstrb;
        held_wlast = wlast;
        next_handshake(cycle, bready);
      end else begin
        reset();
      end
      drive.awready = awready;
      drive.wready = wready;
      drive.bvalid = bvalid;
      drive.bresp = bresp;
      return drive;
    endfunction
  endclass

endpackage

module rxm_tb;
  import rxm_model_pkg::*;
  import rxm_tb_pkg::*;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic mac_tvalid = 1'b0;
  logic [255:0] mac_tdata = '0;
  logic [31:0] mac_tkeep = '0;
  logic mac_tlast = 1'b0;
  logic mac_tuser = 1'b0;

  logic host_awvalid;
  logic host_awready = 1'b0;
  logic [63:0] host_awaddr;
  logic [7:0] host_awlen;
  logic host_wvalid;
  logic host_wready = 1'b0;
  logic [255:0] host_wdata;
  logic [31:0] host_wstrb;
  logic host_wlast;
  logic host_bvalid = 1'b0;
  logic host_bready;
  logic [1:0] host_bresp = 2'b00;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic [127:0] evt_data;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rxm_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .mac_tvalid  (mac_tvalid),
    .mac_tdata   (mac_tdata),
    .mac_tkeep   (mac_tkeep),
    .mac_tlast   (mac_tlast),
    .mac_tuser   (mac_tuser),
    .host_awvalid(host_awvalid),
    .host_awready(host_awready),
    .host_awaddr (host_awaddr),
    .host_awlen  (host_awlen),
    .host_wvalid (host_wvalid),
    .host_wready (host_wready),
    .host_wdata  (host_wdata),
    .host_wstrb  (host_wstrb),
    .host_wlast  (host_wlast),
    .host_bvalid (host_bvalid),
    .host_bready (host_bready),
    .host_bresp  (host_bresp),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 1.0666;
  real reg_period_ns = 4.0;
  longint cycle_limit = 60000;
  bit trace = 1'b0;

  rxm_model model;
  rxm_host host;
  rxm_random random;
  int bench_errors = 0;
  longint cycle = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(0.25);
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.77);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    end
  end

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("[%0d] ERROR %s", cycle, text);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors + host.errors;
  endfunction

  // core reset tracking, as seen at the pin
  bit core_in_reset = 1'b1;
  bit core_ready = 1'b0;
  longint reset_fall_cycle = 0;
  int edges_since_rise = 0;

  // MAC driver
  typedef rxm_message rxm_tb_message_queue[$];
  rxm_message frames[$];
  int frame_gaps[$];
  int mac_idle_percent = 0;
  int mac_start_edge = 0;
  rxm_message mac_message;
  int mac_beat = 0;
  int mac_gap = 0;
  rxm_message presented_message;
  int presented_beat = 0;
  rxm_message taken_messages[$];
  bit [63:0] noise = 64'h0123_4567_89AB_CDEF;

  // command driver
  rxm_tb_command command_queue[$];
  rxm_tb_command command_current;
  int command_word = 0;
  int command_idle_percent = 0;
  int command_start_edge = 0;

  // event port
  int evt_ready_percent = 100;
  longint evt_low_until = -1;
  bit evt_held = 1'b0;
  bit [127:0] evt_held_data = '0;
  bit [127:0] events_seen[$];
  longint event_cycles[$];
  bit record_events = 1'b0;

  // figures
  bit record_w_beats = 1'b0;
  longint w_beat_cycles[$];

  function automatic bit [63:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return noise;
  endfunction

  function automatic void on_core_reset();
    model.core_reset();
    host.reset();
    frames.delete();
    frame_gaps.delete();
    mac_message = null;
    presented_message = null;
    taken_messages.delete();
    command_queue.delete();
    command_current = null;
    command_word = 0;
    evt_held = 1'b0;
  endfunction

  // clk_core edge: observe what the DUT sampled, then drive the next inputs
  //
  // This process touches class state only through method calls, and a value that a call
  // produces leaves it as a return value. The simulator release reorders plain statements
  // that read a member through a handle across calls that change it (a nonblocking
  // assignment from host.awready once ran ahead of host.step).
  rxm_host_drive_t host_drive;
  bit evt_ready_draw;
  bit mac_next_valid;
  rxm_beat_t mac_next_beat;
  bit cmd_next_valid;
  bit [127:0] cmd_next_data;

  function automatic void track_core_reset();
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_fall_cycle = cycle;
        on_core_reset();
      end
      edges_since_rise = 0;
      core_ready = 1'b0;
    end else begin
      core_in_reset = 1'b0;
      edges_since_rise++;
      if (edges_since_rise >= 8) begin
        core_ready = 1'b1;
      end
    end
  endfunction

  // outputs held low while the core is in reset or initialising
  function automatic void check_reset_outputs();
    bit quiet_due;
    quiet_due = (core_in_reset && cycle - reset_fall_cycle >= 4) || (!core_in_reset && !core_ready);
    if (quiet_due) begin
      if (host_awvalid || host_wvalid || host_bready || evt_valid || cmd_ready) begin
        fail($sformatf("output high during reset: awvalid %0d wvalid %0d bready %0d evt_valid %0d cmd_ready %0d",
                       host_awvalid, host_wvalid, host_bready, evt_valid, cmd_ready));
      end
    end
  endfunction

  function automatic void take_command();
    bit present;
    bit complete;
    present = 1'b0;
    if (command_current != null) begin
      present = 1'b1;
    end
    complete = 1'b0;
    if (cmd_valid && cmd_ready && present) begin
      complete = command_current.take_word(command_word, cycle);
      command_word = 1;
    end
    if (complete) begin
      command_current.deliver(model, cycle, trace);
      command_current = null;
      command_word = 0;
    end
  endfunction

  // lookups and message ends that are due
  function automatic void run_due_messages();
    foreach (taken_messages[i]) begin
      model.due(taken_messages[i], cycle);
    end
    while (model.first_ended(taken_messages)) begin
      void'(taken_messages.pop_front());
    end
  endfunction

  // MAC beat sampled at this edge
  function automatic void take_mac_beat();
    bit present;
    bit taken;
    present = 1'b0;
    if (presented_message != null) begin
      present = 1'b1;
    end
    if (mac_tvalid && present) begin
      if (presented_beat == 0) begin
        if (trace) begin
          $display("[%0d] header of %s", cycle, presented_message.describe());
        end
        taken = model.header_arrived(presented_message, cycle);
        if (taken) begin
          taken_messages.push_back(presented_message);
        end
      end
      model.beat_arrived(presented_message, presented_beat, cycle);
    end
  endfunction

  // a header while initialising is dropped, and it may be counted
  function automatic void note_early_header();
    bit present;
    present = 1'b0;
    if (presented_message != null) begin
      present = 1'b1;
    end
    if (mac_tvalid && present && presented_beat == 0 && !core_in_reset) begin
      model.header_while_initialising();
    end
  endfunction

  function automatic void take_event();
    if (evt_held) begin
      if (!evt_valid || evt_data != evt_held_data) begin
        fail("evt_data changed or evt_valid dropped while waiting for evt_ready");
      end
    end
    if (evt_valid && evt_ready) begin
      if (trace) begin
        $display("[%0d] event %h", cycle, evt_data);
      end
      model.observe_event(evt_data, cycle);
      if (record_events) begin
        events_seen.push_back(evt_data);
        event_cycles.push_back(cycle);
      end
    end
    evt_held = evt_valid && !evt_ready;
    evt_held_data = evt_data;
    if (record_w_beats && host_wvalid && host_wready) begin
      w_beat_cycles.push_back(cycle);
    end
  endfunction

  function automatic void check_limits();
    int errors;
    errors = total_errors();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (errors > 200) begin
      fail("stopped after 200 errors");
      finish_run();
    end
  endfunction

  // next MAC beat, or noise while idle
  function automatic void next_mac_beat();
    bit start;
    bit in_frame;
    bit idle_draw;
    bit drive;
    bit [63:0] value;
    start = 1'b0;
    if (mac_message == null) begin
      start = frames.size() > 0 && !core_in_reset && edges_since_rise + 1 >= mac_start_edge;
    end
    if (start) begin
      if (mac_gap > 0) begin
        mac_gap--;
      end else begin
        mac_message = frames.pop_front();
        mac_gap = frame_gaps.pop_front();
        mac_beat = 0;
      end
    end
    in_frame = 1'b0;
    if (mac_message != null) begin
      in_frame = 1'b1;
    end
    idle_draw = 1'b0;
    if (in_frame && mac_beat > 0 && mac_idle_percent > 0) begin
      idle_draw = random.chance(mac_idle_percent);
    end
    drive = in_frame && !idle_draw;
    if (drive) begin
      mac_next_valid = 1'b1;
      mac_next_beat = mac_message.beat_at(mac_beat);
      presented_message = mac_message;
      presented_beat = mac_beat;
      mac_beat++;
      if (mac_beat == mac_message.beat_count()) begin
        mac_message = null;
      end
    end else begin
      value = next_noise();
      mac_next_valid = 1'b0;
      mac_next_beat.data = {value, ~value, value, value ^ 64'hFFFF_0000_FFFF_0000};
      mac_next_beat.keep = value[31:0];
      mac_next_beat.last = value[40];
      mac_next_beat.user = value[41];
      presented_message = null;
    end
  endfunction

  // next command word, or noise while idle
  function automatic void next_command_word();
    bit start;
    bit idle_draw;
    bit [63:0] value;
    start = 1'b0;
    if (command_current == null) begin
      start = command_queue.size() > 0 && !core_in_reset && edges_since_rise + 1 >= command_start_edge;
    end
    idle_draw = 1'b0;
    if (start && command_idle_percent > 0) begin
      idle_draw = random.chance(command_idle_percent);
    end
    if (start && !idle_draw) begin
      command_current = command_queue.pop_front();
      command_word = 0;
    end
    cmd_next_valid = 1'b0;
    if (command_current != null) begin
      cmd_next_valid = 1'b1;
    end
    if (cmd_next_valid) begin
      cmd_next_data = command_current.word_at(command_word);
    end else begin
      value = next_noise();
      cmd_next_data = {value, ~value};
    end
  endfunction

  // first clk_core edge that samples a register request, and the phase of clk_reg at its rise
  longint request_cycle = -1;
  bit request_seen = 1'b0;
  realtime core_edge_time = 0.0;
  realtime core_edge_period = 1.0;
  realtime request_lead = 0.0;

  always @(posedge reg_req) begin
    request_lead = $realtime - core_edge_time;
  end

  always @(posedge clk_core) begin
    bit checking;
    cycle = cycle + 1;
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (reg_req && !request_seen) begin
      request_cycle = cycle;
    end
    request_seen = reg_req;
    track_core_reset();
    checking = core_ready;
    model.watch_stress();
    model.settle_unlinks(cycle);
    check_reset_outputs();

    if (checking) begin
      take_command();
      run_due_messages();
      take_mac_beat();
      take_event();
    end else begin
      note_early_header();
    end
    host_drive = host.step(cycle, checking, host_awvalid, host_awaddr, host_awlen, host_wvalid, host_wdata,
                           host_wstrb, host_wlast, host_bready);
    check_limits();

    next_mac_beat();
    next_command_word();
    evt_ready_draw = random.chance(evt_ready_percent);

    mac_tvalid <= mac_next_valid;
    mac_tdata <= mac_next_beat.data;
    mac_tkeep <= mac_next_beat.keep;
    mac_tlast <= mac_next_beat.last;
    mac_tuser <= mac_next_beat.user;
    cmd_valid <= cmd_next_valid;
    cmd_data <= cmd_next_data;
    evt_ready <= !core_in_reset && cycle + 1 > evt_low_until && evt_ready_draw;
    host_awready <= host_drive.awready;
    host_wready <= host_drive.wready;
    host_bvalid <= host_drive.bvalid;
    host_bresp <= host_drive.bresp;
  end

  // register port requester on clk_reg
  rxm_tb_register register_queue[$];
  rxm_tb_register register_current;
  int register_state = 0;
  int reg_edges_since_rise = 0;
  int register_wait_limit = 12;
  bit previous_ack = 1'b0;
  longint reg_cycle = 0;
  bit reg_next_req = 1'b0;
  bit reg_next_write = 1'b0;
  bit [9:0] reg_next_addr = '0;
  bit [31:0] reg_next_wdata = '0;

  function automatic void register_reset();
    bit present;
    present = 1'b0;
    if (register_current != null) begin
      present = 1'b1;
    end
    if (present) begin
      register_current.interrupt();
    end
    register_current = null;
    reg_edges_since_rise = 0;
    register_state = 0;
    reg_next_req = 1'b0;
    previous_ack = 1'b0;
  endfunction

  function automatic void register_acknowledge();
    int waited;
    if (reg_ack && previous_ack) begin
      fail("reg_ack high for more than one clk_reg cycle");
    end
    if (reg_ack) begin
      if (register_state == 1) begin
        register_current.finish(reg_rdata);
        model.register_done(register_current.write, register_current.address, register_current.wdata);
        register_current = null;
        register_state = 2;
        reg_next_req = 1'b0;
      end else if (reg_edges_since_rise > 2) begin
        fail("reg_ack without a request");
      end
    end else if (register_state == 1) begin
      waited = register_current.waited();
      if (waited == register_wait_limit + 1) begin
        fail($sformatf("register access to %h not acknowledged within %0d clk_reg cycles",
                       register_current.address, register_wait_limit));
      end
    end
    previous_ack = reg_ack;
  endfunction

  function automatic void register_next();
    if (register_state == 2) begin
      register_state = 0;
    end else if (register_state == 0 && register_queue.size() > 0 && reg_edges_since_rise >= 3) begin
      register_current = register_queue.pop_front();
      register_state = 1;
      reg_next_req = 1'b1;
      reg_next_write = register_current.write;
      reg_next_addr = register_current.address;
      reg_next_wdata = register_current.wdata;
      model.register_requested(register_current.write, register_current.address, register_current.wdata);
    end
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (!rst_reg_n) begin
      register_reset();
    end else begin
      reg_edges_since_rise++;
      register_acknowledge();
      register_next();
    end
    reg_req <= reg_next_req;
    reg_write <= reg_next_write;
    reg_addr <= reg_next_addr;
    reg_wdata <= reg_next_wdata;
  end

  // helpers for the tests
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  int message_serial = 0;
  bit [15:0] message_id = 16'd1;
  bit [7:0] next_tag = 8'd0;
  bit [39:0] next_buffer = 40'h00_1000_0000;

  function automatic bit [39:0] allocate(int unsigned size, int unsigned offset);
    bit [39:0] base;
    next_buffer = ((next_buffer + 40'd4095) & ~40'd4095) + 40'd4096;
    base = next_buffer + offset;
    next_buffer = base + size;
    return base;
  endfunction

  function automatic rxm_message new_message(bit [15:0] source, bit [63:0] match_bits, int unsigned length,
                                             int fault = FAULT_NONE);
    rxm_message message;
    message = new;
    message.serial = ++message_serial;
    message.source = source;
    message.id = message_id;
    message_id = message_id + 1;
    message.match_bits = match_bits;
    message.length = length;
    message.payload = new[length];
    for (int i = 0; i < length; i++) begin
      if (i % 8 == 0) begin
        void'(random.next());
      end
      message.payload[i] = random.state[8*(i%8) +: 8];
    end
    if (fault == FAULT_KEEP_MORE && message.last_bytes() == 32) begin
      fault = FAULT_LONG;
    end
    if (fault == FAULT_KEEP_LESS && message.last_bytes() < 2) begin
      fault = FAULT_CRC;
    end
    message.fault = fault;
    message.extra_beats = random.between(1, 3);
    message.short_beats = random.between(1, message.frame_beats() - 1);
    message.short_user = random.chance(30);
    message.build(random.next());
    return message;
  endfunction

  // a retransmission keeps the header and carries fresh payload bytes
  function automatic rxm_message resend(rxm_message original, int fault = FAULT_NONE);
    rxm_message message;
    message = new_message(original.source, original.match_bits, original.length, fault);
    message.id = original.id;
    message.build(random.next());
    return message;
  endfunction

  function automatic rxm_message message_for(rxm_receive receive, int unsigned length, int fault = FAULT_NONE);
    bit [15:0] source;
    bit [63:0] match_bits;
    if (receive == null) begin
      fail("no receive to address a message to");
      return new_message(16'hFFFF, 64'hFFFF_FFFF_FFFF_FFFF, length, fault);
    end
    source = receive.any_source ? 16'(random.next()) : receive.source;
    match_bits = (random.next() & receive.ignore_bits) | (receive.match_bits & ~receive.ignore_bits);
    return new_message(source, match_bits, length, fault);
  endfunction

  task automatic send(rxm_message message, int gap = 0);
    frames.push_back(message);
    frame_gaps.push_back(gap);
  endtask

  function automatic rxm_tb_command append_command(bit use_once, bit any_source, bit [15:0] source,
                                                   bit [63:0] match_bits, bit [63:0] ignore_bits,
                                                   bit [39:0] address, int unsigned length);
    rxm_tb_command command;
    bit [63:0] value;
    command = new;
    value = random.next();
    command.two_words = 1'b1;
    command.first = {value[31:0], match_bits, source, next_tag, value[33:32], any_source, use_once, 4'd1};
    command.second = {length[23:0], address, ignore_bits};
    next_tag = next_tag + 1;
    return command;
  endfunction

  function automatic rxm_tb_command unlink_command(int handle);
    rxm_tb_command command;
    bit [63:0] value;
    command = new;
    value = random.next();
    command.first = {value[31:0], 68'd0, handle[11:0], next_tag, value[33:32], 2'b00, 4'd2};
    next_tag = next_tag + 1;
    return command;
  endfunction

  task automatic issue(rxm_tb_command command);
    command_queue.push_back(command);
  endtask

  task automatic wait_accepted(rxm_tb_command command);
    int limit;
    limit = 0;
    while (!command.accepted) begin
      cycles(1);
      limit++;
      if (limit == 20000) begin
        fail("command not accepted within 20000 cycles");
        return;
      end
    end
  endtask

  function automatic bit commands_idle();
    if (command_current != null) begin
      return 1'b0;
    end
    return command_queue.size() == 0 && model.commands.size() == 0;
  endfunction

  function automatic bit mac_idle();
    if (mac_message != null) begin
      return 1'b0;
    end
    return frames.size() == 0;
  endfunction

  task automatic wait_replies(int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      if (commands_idle()) begin
        return;
      end
      cycles(1);
    end
    fail($sformatf("%0d command replies missing after %0d cycles", model.commands.size(), limit));
  endtask

  // post a receive and wait for its reply
  task automatic post(output rxm_receive receive, input bit use_once, input bit any_source, input bit [15:0] source,
                      input bit [63:0] match_bits, input bit [63:0] ignore_bits, input int unsigned length,
                      input int unsigned offset = 0);
    rxm_tb_command command;
    command = append_command(use_once, any_source, source, match_bits, ignore_bits, allocate(length, offset), length);
    issue(command);
    wait_accepted(command);
    wait_replies();
    receive = command.receive;
  endtask

  task automatic unlink(int handle);
    issue(unlink_command(handle));
    wait_replies();
  endtask

  task automatic wait_frames_sent(int limit = 50000);
    for (int i = 0; i < limit; i++) begin
      if (mac_idle()) begin
        return;
      end
      cycles(1);
    end
    fail("MAC queue did not drain");
  endtask

  function automatic bit jobs_pending();
    foreach (model.jobs[i]) begin
      if (model.jobs[i].expect_completion && !model.jobs[i].completed) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic calm();
    host.calm();
    evt_ready_percent = 100;
    evt_low_until = -1;
    mac_idle_percent = 0;
    command_idle_percent = 0;
    model.stress = 1'b0;
    model.event_stress = 1'b0;
  endtask

  task automatic wait_quiet(int limit = 40000);
    int idle;
    idle = 0;
    for (int i = 0; i < limit; i++) begin
      cycles(1);
      if (mac_idle() && commands_idle() && taken_messages.size() == 0 && host.idle() && !host_awvalid &&
          !host_wvalid && !evt_valid && !jobs_pending() && core_ready) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (idle >= 48) begin
        model.quiet(cycle);
        return;
      end
    end
    fail($sformatf("no quiet point within %0d cycles: %0d replies and %0d messages outstanding, host idle %0d",
                   limit, model.commands.size(), taken_messages.size(), host.idle()));
    model.quiet(cycle);
  endtask

  // register port
  task automatic register_access(bit write, bit [9:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                                 output bit interrupted);
    rxm_tb_register access;
    access = new;
    access.write = write;
    access.address = address;
    access.wdata = wdata;
    register_queue.push_back(access);
    for (int i = 0; i < 4000 && !access.done; i++) begin
      @(negedge clk_reg);
    end
    if (!access.done) begin
      fail($sformatf("register access to %h never finished", address));
    end
    rdata = access.rdata;
    interrupted = access.interrupted;
  endtask

  task automatic read_register(bit [9:0] address, output bit [31:0] rdata);
    bit interrupted;
    register_access(1'b0, address, 32'd0, rdata, interrupted);
  endtask

  task automatic write_register(bit [9:0] address, bit [31:0] wdata);
    bit [31:0] unused;
    bit interrupted;
    register_access(1'b1, address, wdata, unused, interrupted);
  endtask

  task automatic expect_register(bit [9:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    bit [31:0] status;
    longint unsigned seq_low;
    longint unsigned seq_high;
    bit [31:0] seq_word_low;
    bit [31:0] seq_word_high;
    for (int address = REG_CNT_FRAMES; address <= REG_CNT_DROPPED_FRAMES; address++) begin
      read_register(address, value);
      model.counter_range(address, low, high);
      if (value < low[31:0] || value > high[31:0]) begin
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, low, high));
      end
    end
    read_register(REG_STATUS, status);
    if (status[0] != model.empty() || status[1] != model.seed_rejected || status[2] != model.seq_rejected ||
        status[3] != 1'b1) begin
      fail($sformatf("STATUS reads %h, expected empty %0d seed_rejected %0d seq_rejected %0d ready 1",
                     status, model.empty(), model.seed_rejected, model.seq_rejected));
    end
    read_register(REG_SEQ_LO, seq_word_low);
    read_register(REG_SEQ_HI, seq_word_high);
    model.sequence_range(seq_low, seq_high);
    if (seq_low <= seq_high ? ({seq_word_high[12:0], seq_word_low} < seq_low || {seq_word_high[12:0], seq_word_low} > seq_high)
                            : ({seq_word_high[12:0], seq_word_low} < seq_low && {seq_word_high[12:0], seq_word_low} > seq_high)) begin
      fail($sformatf("SEQ reads %h, expected %h to %h", {seq_word_high[12:0], seq_word_low}, seq_low, seq_high));
    end
    if (seq_word_high[31:13] != 0) begin
      fail($sformatf("SEQ_HI reads %h, bits 31:13 must be zero", seq_word_high));
    end
  endtask

  // resets at the pins, away from the clock edges
  task automatic core_reset(int length_cycles = 8);
    @(negedge clk_core);
    #(core_period_ns * 0.21);
    rst_core_n = 1'b0;
    #(core_period_ns * length_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(int length_cycles = 4);
    @(negedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b0;
    #(reg_period_ns * length_cycles);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!core_ready || reg_edges_since_rise < 4) begin
      cycles(1);
    end
  endtask

  task automatic bring_up();
    calm();
    fork
      begin
        #(core_period_ns * 10.3);
        rst_core_n = 1'b1;
      end
      begin
        #(reg_period_ns * 5.2);
        rst_reg_n = 1'b1;
      end
    join
    wait_ready();
    cycles(4);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'h0000_0009);
  endtask

  function automatic void begin_case(string name);
    $display("[%0d] case %s", cycle, name);
  endfunction

  function automatic void finish_run();
    $display("statistics: %0d completions (%0d claims), %0d replies, %0d notices, %0d AW, %0d W beats, %0d injected errors",
             model.completions_seen, model.claims_seen, model.replies_seen, model.notices_seen, host.aw_count,
             host.w_beats, host.errors_injected);
    $display("statistics: %0d table-form and %0d claim-form races, %0d resource aborts, %0d cycles",
             model.table_form_races, model.claim_form_races, model.resource_aborts, cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // receives for traffic that all hashes to one set
  function automatic bit [63:0] same_set_bits(bit [63:0] base, int index);
    bit [7:0] step;
    step = 8'(index + 1);
    return base ^ {48'd0, step, step};
  endfunction

  function automatic rxm_receive live_receive();
    rxm_receive found[$];
    foreach (model.receives[i]) begin
      if (model.receives[i].live && model.receives[i].handle >= 0 && !model.receives[i].unlink_outstanding) begin
        found.push_back(model.receives[i]);
      end
    end
    if (found.size() == 0) begin
      return null;
    end
    return found[random.below(found.size())];
  endfunction

  // receives of appends that the block has not taken yet
  function automatic void queued_receives(ref rxm_receive found[$]);
    rxm_tb_command queued[$];
    queued = command_queue;
    if (command_current != null) begin
      queued.push_front(command_current);
    end
    foreach (queued[i]) begin
      if (queued[i].first[3:0] == OP_APPEND) begin
        rxm_receive probe;
        probe = new;
        probe.any_source = queued[i].first[5];
        probe.source = queued[i].first[31:16];
        probe.match_bits = queued[i].first[95:32];
        probe.ignore_bits = queued[i].second[63:0];
        found.push_back(probe);
      end
    end
  endfunction

  // frames queued, on the port, or past it without an outcome
  function automatic rxm_tb_message_queue frames_in_flight();
    rxm_message found[$];
    found = frames;
    if (mac_message != null) begin
      found.push_back(mac_message);
    end
    foreach (taken_messages[i]) begin
      if (!taken_messages[i].ended) begin
        found.push_back(taken_messages[i]);
      end
    end
    return found;
  endfunction

  // under stress a message ends with an open outcome, so a later message to the same receive must wait
  function automatic bit shares_receive(bit [15:0] source, bit [63:0] match_bits);
    rxm_message earlier[$];
    rxm_receive candidates[$];
    earlier = frames_in_flight();
    candidates = model.receives;
    foreach (model.commands[i]) begin
      if (model.commands[i].searching) begin
        candidates.push_back(model.commands[i].receive);
      end
    end
    queued_receives(candidates);
    foreach (candidates[i]) begin
      if (!candidates[i].accepts(source, match_bits)) begin
        continue;
      end
      foreach (earlier[k]) begin
        if (candidates[i].accepts(earlier[k].source, earlier[k].match_bits)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit matches_live(bit [15:0] source, bit [63:0] match_bits);
    foreach (model.receives[i]) begin
      if (model.receives[i].live && model.receives[i].accepts(source, match_bits)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_presented(rxm_message message, int beat = 0);
    for (int i = 0; i < 50000; i++) begin
      @(negedge clk_core);
      if (presented_message == message && presented_beat == beat) begin
        return;
      end
    end
    fail($sformatf("%s never reached the MAC port", message.describe()));
  endtask

  function automatic int first_write_latency(rxm_message message);
    if (message.job == null) begin
      fail($sformatf("%s has no write", message.describe()));
      return 0;
    end
    if (message.job.first_write_cycle < 0) begin
      fail($sformatf("%s has no write", message.describe()));
      return 0;
    end
    return int'(message.job.first_write_cycle - message.header_cycle);
  endfunction

  // all unexpected messages are claimed by one managed-offset receive that matches everything
  task automatic sweep_unexpected();
    rxm_receive catcher;
    if (model.unexpected.size() == 0) begin
      return;
    end
    if (model.may_refuse(64'd0, 64'hFFFF_FFFF_FFFF_FFFF)) begin
      fail("no room for the receive that claims the unexpected list");
      return;
    end
    post(catcher, 1'b0, 1'b1, 16'd0, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF, 24'hFF_FFFF);
    wait_quiet();
    if (catcher.live) begin
      unlink(catcher.handle);
      wait_quiet();
    end
  endtask

  task automatic unlink_all();
    rxm_receive live[$];
    wait_quiet();
    foreach (model.receives[i]) begin
      live.push_back(model.receives[i]);
    end
    foreach (live[i]) begin
      if (live[i].live && live[i].handle >= 0) begin
        unlink(live[i].handle);
      end
    end
    wait_quiet();
  endtask

  // Sustained header rate of a stream in which every message completes. The delay from header to
  // completion must not grow, or the rate would be the MAC's and not the block's: the longest
  // delay of the last 100 messages may not exceed the longest of the first 100.
  function automatic int header_rate(rxm_message stream[$]);
    longint first_header;
    longint last_header;
    longint delay;
    longint early_most;
    longint late_most;
    int completed;
    first_header = -1;
    last_header = -1;
    early_most = 0;
    late_most = 0;
    completed = 0;
    foreach (stream[k]) begin
      if (stream[k].job == null || !stream[k].job.completed) begin
        continue;
      end
      completed++;
      delay = stream[k].job.completion_cycle - stream[k].header_cycle;
      if (k < 100 && delay > early_most) begin
        early_most = delay;
      end
      if (k >= stream.size() - 100 && delay > late_most) begin
        late_most = delay;
      end
      if (first_header < 0 || stream[k].header_cycle < first_header) begin
        first_header = stream[k].header_cycle;
      end
      if (stream[k].header_cycle > last_header) begin
        last_header = stream[k].header_cycle;
      end
    end
    $display("workload: %0d of %0d messages completed, headers from cycle %0d to %0d, delay to completion at most %0d cycles (first 100) and %0d (last 100)",
             completed, stream.size(), first_header, last_header, early_most, late_most);
    if (completed != stream.size()) begin
      fail($sformatf("%0d of %0d messages completed", completed, stream.size()));
      return 0;
    end
    if (late_most > early_most) begin
      fail($sformatf("delay from header to completion grows from %0d to %0d cycles", early_most, late_most));
      return 0;
    end
    if (last_header <= first_header) begin
      return 0;
    end
    return int'((longint'(completed - 1) * 1000) / (last_header - first_header));
  endfunction

  // workload: throughput and latency figures, also the activity run for power
  task automatic test_workload();
    rxm_receive receive;
    rxm_message message;
    rxm_tb_command commands[$];
    rxm_message stream[$];
    int latency;
    int latency_max;
    bit [39:0] slots;
    int rate;
    int beats;
    longint start;
    bit [63:0] low_word;

    bring_up();

    // isolated messages give the first write latency
    latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      bit [63:0] bits;
      bits = {32'h1A7E_0000 | i, 32'(random.next())};
      post(receive, 1'b1, 1'b0, 16'h0100 + i, bits, 64'd0, 1024, i * 7);
      message = new_message(16'h0100 + i, bits, 40 + i * 29);
      send(message);
      wait_quiet();
      latency = first_write_latency(message);
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end

    // back-to-back two-beat messages, each with its own use-once receive posted just ahead
    low_word = random.next();
    slots = allocate(32 * 1000, 0);
    for (int k = 0; k < 1000; k++) begin
      bit [63:0] bits;
      bit [15:0] source;
      bits = {16'hBEEF, 16'(k), low_word[31:0]};
      source = 16'(random.next());
      commands.push_back(append_command(1'b1, 1'b0, source, bits, 64'd0, slots + 32 * k, 32));
      stream.push_back(new_message(source, bits, random.between(1, 28)));
    end
    for (int k = 0; k < 24; k++) begin
      issue(commands[k]);
    end
    wait_accepted(commands[23]);
    for (int k = 24; k < 1000; k++) begin
      issue(commands[k]);
    end
    foreach (stream[k]) begin
      send(stream[k]);
    end
    wait_quiet(60000);
    rate = header_rate(stream);
    $display("FIGURE header_rate_per_kcycle %0d", rate);

    // one long message at the full MAC rate gives the payload beat rate
    post(receive, 1'b1, 1'b0, 16'h0200, 64'h5EED_0000_0000_0001, 64'd0, 1200 * 32, 0);
    message = new_message(16'h0200, 64'h5EED_0000_0000_0001, 1200 * 32 - 4);
    w_beat_cycles.delete();
    record_w_beats = 1'b1;
    send(message);
    wait_quiet();
    record_w_beats = 1'b0;
    latency = first_write_latency(message);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    start = message.job.first_write_cycle + 50;
    beats = 0;
    foreach (w_beat_cycles[i]) begin
      if (w_beat_cycles[i] >= start && w_beat_cycles[i] < start + 1000) begin
        beats++;
      end
    end
    $display("FIGURE beat_rate_per_kcycle %0d", beats);
    $display("FIGURE first_write_latency_cycles %0d", latency_max);

    check_counters();
  endtask

  // random traffic
  bit [15:0] source_pool[4];
  bit [63:0] key_pool[12];
  int ring_entries = 0;
  int ring_beats = 0;

  function automatic bit [63:0] random_ignore();
    case (random.below(4))
      0: return 64'h0000_0000_FFFF_FFFF;
      1: return 64'h0000_0003_0000_0000;
      2: return 64'h0000_000C_0000_00FF;
      default: return 64'hFFFF_FFFF_FFFF_FFFF;
    endcase
  endfunction

  // appends queued here or taken by the block and not yet answered
  function automatic int unanswered_appends();
    rxm_receive queued[$];
    int count;
    queued_receives(queued);
    count = queued.size();
    foreach (model.commands[i]) begin
      if (model.commands[i].opcode == OP_APPEND) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic random_append();
    bit use_once;
    bit any_source;
    bit [15:0] source;
    bit [63:0] bits;
    bit [63:0] ignore;
    int unsigned length;
    int unsigned offset;
    int unanswered;
    use_once = random.chance(60);
    any_source = random.chance(20);
    source = source_pool[random.below(4)];
    bits = key_pool[random.below(12)];
    ignore = random.chance(25) ? random_ignore() : 64'd0;
    if (ignore == 64'hFFFF_FFFF_FFFF_FFFF && random.chance(70)) begin
      ignore = 64'd0;
    end
    length = random.chance(10) ? 0 : (use_once ? random.between(1, 2048) : random.between(20, 1500));
    offset = random.chance(50) ? 32 * random.below(100) : random.below(4096);
    if (!model.append_allowed(any_source, source, bits, ignore)) begin
      return;
    end

    // one wildcard entry stays free for the receive that sweeps the unexpected list, and every
    // append not yet answered may still take an entry
    unanswered = unanswered_appends();
    if (ignore != 0 || model.set_live(set_hash(bits, model.seed), null) + unanswered >= WAY_COUNT) begin
      if (model.wildcard_live(null) + unanswered + 1 >= model.wildcard_depth) begin
        return;
      end
    end
    issue(append_command(use_once, any_source, source, bits, ignore, allocate(length, offset), length));
  endtask

  // an unlink must not meet a message whose commit or abort the model has yet to learn
  function automatic bit outcomes_open();
    foreach (model.receives[i]) begin
      if (model.receives[i].pending > 0 || model.receives[i].unresolved > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic random_unlink(bit any_handle);
    rxm_receive target;
    int handle;
    int limit;
    wait_frames_sent();
    cycles(8);
    wait_replies();
    limit = 0;
    while (outcomes_open()) begin
      cycles(1);
      limit++;
      if (limit == 20000) begin
        fail("message outcomes still open after 20000 cycles");
        break;
      end
    end
    if (any_handle) begin
      issue(unlink_command(random.below(4096)));
      wait_replies();
      return;
    end
    target = live_receive();
    handle = -1;
    if (target != null) begin
      if (random.chance(85)) begin
        handle = target.handle;
      end
    end
    if (handle < 0) begin
      case (random.below(3))
        0: handle = random.below(1024);
        1: handle = 'h400 | random.below(16);
        default: handle = 'hC00 | random.below(1024);
      endcase
    end

    // no frame is queued until the reply, because the lookup cycle that an unlink races is left open
    issue(unlink_command(handle));
    wait_replies();
  endtask

  task automatic random_message(bit event_mode);
    rxm_receive target;
    rxm_message message;
    bit [15:0] source;
    bit [63:0] bits;
    int unsigned length;
    int fault;
    int choice;
    target = random.chance(65) ? live_receive() : null;
    if (target != null) begin
      source = target.any_source ? source_pool[random.below(4)] : target.source;
      bits = (random.next() & target.ignore_bits) | (target.match_bits & ~target.ignore_bits);
    end else begin
      source = source_pool[random.below(4)];
      bits = key_pool[random.below(12)];
    end
    choice = random.below(100);
    if (choice < 50) begin
      length = random.below(29);
    end else if (choice < 85) begin
      length = random.between(29, 400);
    end else if (choice < 97) begin
      length = random.between(401, 1500);
    end else begin
      length = random.between(1501, 5000);
    end
    fault = FAULT_NONE;
    if (random.chance(12)) begin
      fault = random.between(FAULT_MAC, FAULT_KEEP_LESS);
    end
    if (!model.message_allowed(source, bits)) begin
      return;
    end
    if (shares_receive(source, bits)) begin
      return;
    end
    if (!matches_live(source, bits)) begin
      if (length > 1000) begin
        length = random.below(1000);
      end
      if (event_mode && fault == FAULT_NONE) begin
        return;
      end
      if (ring_entries >= 150 || ring_beats + (length + 31) / 32 > 300) begin
        return;
      end
      ring_entries++;
      ring_beats += (length + 31) / 32 + 1;
    end
    message = new_message(source, bits, length, fault);
    send(message, random.chance(70) ? 0 : random.below(6));
  endtask

  task automatic random_phase(int mode, int operations);
    calm();
    case (mode)
      1: begin
        model.stress = 1'b1;
        host.wready_percent = random.between(50, 95);
        host.awready_percent = random.between(60, 100);
        host.b_delay_max = random.between(0, 40);
        host.error_percent = random.between(0, 8);
        mac_idle_percent = random.below(20);
      end
      2: begin
        model.stress = 1'b1;
        model.event_stress = 1'b1;
        evt_ready_percent = random.between(30, 80);
        host.b_delay_max = random.between(0, 10);
        command_idle_percent = random.below(30);
      end
      default: begin
        mac_idle_percent = random.chance(50) ? 0 : random.below(20);
        host.b_delay_max = random.between(0, 6);
        command_idle_percent = random.below(20);
      end
    endcase
    for (int op = 0; op < operations; op++) begin
      int choice;
      choice = random.below(100);
      if (choice < 30) begin
        random_append();
      end else if (choice < 37) begin
        random_unlink(1'b0);
      end else if (choice < 39) begin
        random_unlink(1'b1);
      end else if (choice < 41) begin
        rxm_tb_command command;
        command = unlink_command(0);
        command.first[3:0] = random.chance(50) ? 4'd0 : 4'(random.between(3, 15));
        issue(command);
      end else begin
        random_message(mode == 2);
      end
      if (mode == 1 && random.chance(4)) begin
        host.wready_low_from = cycle + 1;
        host.wready_low_until = cycle + random.between(20, 150);
      end
      if (mode == 2 && random.chance(5)) begin
        evt_low_until = cycle + random.between(30, 200);
      end
      while (frames.size() > 1 || command_queue.size() > 1) begin
        cycles(1);
      end
      cycles(random.below(10));
    end
    wait_frames_sent();
    calm();
    wait_quiet();
  endtask

  task automatic test_random();
    bit stop_reads;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      source_pool[i] = 16'(random.next());
    end
    for (int i = 0; i < 12; i++) begin
      key_pool[i] = {32'hA5A5_0000 | 32'(i * 17), 32'(random.next())};
    end
    stop_reads = 1'b0;
    fork
      begin
        for (int phase = 0; phase < 9; phase++) begin
          random_phase(phase == 0 ? 0 : random.below(3), 45);
          if (ring_entries >= 100 || ring_beats >= 200 || phase == 8) begin
            sweep_unexpected();
            if (model.unexpected.size() == 0) begin
              ring_entries = 0;
              ring_beats = 0;
            end
          end
          if (phase % 3 == 2) begin
            check_counters();
          end
        end
        unlink_all();
        check_counters();
        stop_reads = 1'b1;
      end
      begin
        // register reads during traffic
        while (!stop_reads) begin
          bit [31:0] value;
          repeat (random.between(20, 200)) @(negedge clk_reg);
          if (stop_reads) begin
            break;
          end
          read_register(REG_ID, value);
          if (value != ID_VALUE) begin
            fail($sformatf("ID reads %h during traffic", value));
          end
          read_register(REG_CONTROL, value);
          if (value != 32'd1) begin
            fail($sformatf("CONTROL reads %h during traffic", value));
          end
        end
      end
    join
  endtask

  // back-to-back messages to one managed-offset receive (design review DR-1, second review case 6)
  task automatic case_back_to_back();
    rxm_receive receive;
    bit [63:0] bits;
    bits = 64'hD1D1_0000_0000_0001;
    post(receive, 1'b0, 1'b0, 16'h0011, bits, 64'd0, 3000, 5);
    for (int k = 0; k < 40; k++) begin
      send(message_for(receive, random.between(1, 28)));
    end
    for (int k = 0; k < 10; k++) begin
      send(message_for(receive, random.between(29, 60)));
      send(message_for(receive, random.between(1, 28)));
    end
    // the last ones run past the remaining length and are truncated
    for (int k = 0; k < 30; k++) begin
      send(message_for(receive, random.between(1, 28)));
    end
    wait_quiet();
    unlink(receive.handle);
    wait_quiet();
  endtask

  // appends issued at every offset against headers with the same bits (DR-2, second review case 2)
  task automatic case_append_race();
    rxm_receive receive;
    for (int offset = 0; offset < 16; offset++) begin
      bit [63:0] bits;
      rxm_message first;
      rxm_tb_command command;
      bits = {32'hD2D2_0000 | 32'(offset), 32'(random.next())};
      for (int k = 0; k < 5; k++) begin
        rxm_message message;
        message = new_message(16'h0022, bits, random.between(0, 28));
        if (k == 0) begin
          first = message;
        end
        send(message);
      end
      wait_presented(first);
      if (offset > 0) begin
        cycles(offset - 1);
      end
      command = append_command(offset % 4 != 3, 1'b0, 16'h0022, bits, 64'd0, allocate(200, offset * 3), 200);
      issue(command);
      wait_quiet();
      if (command.receive.live) begin
        unlink(command.receive.handle);
      end
    end
    sweep_unexpected();
  endtask

  // appends at every offset against headers three and four cycles apart, so that a header meets
  // the receive in the append bypass register between its post and its tag write. A use-once
  // append gets the middle header of five, the others go to a receive posted earlier, so that
  // the unexpected list stays empty and every search is short.
  task automatic case_append_bypass();
    rxm_receive other;
    int races;
    races = model.table_form_races;
    post(other, 1'b0, 1'b0, 16'h0077, 64'hD7D7_FFFF_0000_0000, 64'd0, 24'hFF_FFFF, 0);
    for (int gap = 1; gap <= 2; gap++) begin
      for (int offset = -8; offset < 12; offset++) begin
        bit use_once;
        bit [63:0] bits;
        rxm_message first;
        rxm_tb_command command;
        use_once = offset % 2 == 0;
        bits = {32'hD7D7_0000 | 32'(gap << 8) | 32'(offset + 8), 32'(random.next())};
        command = append_command(use_once, 1'b0, 16'h0077, bits, 64'd0, allocate(400, offset + 8), 400);
        if (offset < 0) begin
          issue(command);
          wait_accepted(command);
          cycles(-offset - 1);
        end
        for (int k = 0; k < 5; k++) begin
          rxm_message message;
          message = new_message(16'h0077, (use_once && k != 2) ? other.match_bits : bits, random.between(0, 28));
          if (k == 0) begin
            first = message;
          end
          send(message, gap);
        end
        if (offset >= 0) begin
          wait_presented(first);
          cycles(offset);
          issue(command);
        end
        wait_quiet();
        if (command.receive.live) begin
          unlink(command.receive.handle);
        end
      end
    end
    unlink(other.handle);
    if (model.table_form_races == races) begin
      fail("no header met an append between its post and its reply");
    end
  endtask

  // a message that meets a receive in the append bypass register, followed by header-only frames
  // back to back, which take a lookup in every cycle
  task automatic case_bypass_held();
    int races;
    races = model.table_form_races;
    for (int delay = 0; delay < 10; delay++) begin
      bit use_once;
      bit [63:0] bits;
      rxm_message met;
      rxm_tb_command command;
      use_once = delay % 2 == 1;
      bits = {32'hD8D8_0000 | 32'(delay), 32'(random.next())};
      command = append_command(use_once, 1'b0, 16'h0078, bits, 64'd0, allocate(400, delay * 3), 400);
      issue(command);
      wait_accepted(command);
      cycles(delay);
      met = new_message(16'h0078, bits, random.between(1, 28));
      send(met);
      for (int k = 0; k < 10; k++) begin
        rxm_message header_only;
        header_only = new_message(16'h0079, random.next(), 0, FAULT_SHORT);
        header_only.short_beats = 1;
        header_only.build(random.next());
        send(header_only);
      end
      wait_quiet();
      if (!use_once) begin
        send(new_message(16'h0078, bits, 40));
        wait_quiet();
      end
      if (command.receive.live) begin
        unlink(command.receive.handle);
      end
    end
    wait_quiet();
    expect_register(REG_STATUS, 32'h0000_0009);
    if (model.table_form_races == races) begin
      fail("no header met an append between its post and its reply");
    end
  endtask

  // short frame after its first AW, write FIFO overflow, drain under cut-through (DR-3)
  task automatic case_owed_bursts();
    rxm_receive first;
    rxm_receive second;
    rxm_receive drain_target;
    rxm_message message;
    rxm_message follower;
    rxm_message unexpected_message;
    rxm_tb_command command;

    post(first, 1'b1, 1'b0, 16'h0033, 64'hD3D3_0000_0000_0001, 64'd0, 8192, 0);
    post(second, 1'b1, 1'b0, 16'h0033, 64'hD3D3_0000_0000_0002, 64'd0, 8192, 0);
    message = new_message(16'h0033, 64'hD3D3_0000_0000_0001, 127 * 32 - 4, FAULT_SHORT);
    message.short_beats = 12;
    message.short_user = 1'b1;
    message.build(random.next());
    send(message);
    follower = new_message(16'h0033, 64'hD3D3_0000_0000_0002, 3000);
    send(follower);
    wait_quiet();
    if (!message.aborted) begin
      fail("short frame was not aborted");
    end

    // the host stalls long enough that the write FIFO must overflow
    post(first, 1'b1, 1'b0, 16'h0034, 64'hD3D3_0000_0000_0003, 64'd0, 40000, 0);
    post(second, 1'b1, 1'b0, 16'h0034, 64'hD3D3_0000_0000_0004, 64'd0, 8192, 0);
    model.stress = 1'b1;
    message = new_message(16'h0034, 64'hD3D3_0000_0000_0003, 600 * 32);
    send(message);
    send(new_message(16'h0034, 64'hD3D3_0000_0000_0004, 2000), 3);
    wait_presented(message, 100);
    host.wready_low_from = cycle;
    host.wready_low_until = cycle + 400;
    wait_frames_sent();
    calm();
    wait_quiet();
    if (!message.aborted || message.abort_reason != REASON_RESOURCE) begin
      fail("a 400-cycle host stall inside a 600-beat message did not abort it for resources");
    end

    // a drain competes with a long matched message; the matched one must not lose beats
    unexpected_message = new_message(16'h0035, 64'hD3D3_0000_0000_0005, 3000);
    send(unexpected_message);
    wait_quiet();
    post(first, 1'b1, 1'b0, 16'h0035, 64'hD3D3_0000_0000_0006, 64'd0, 1250 * 32, 0);
    message = new_message(16'h0035, 64'hD3D3_0000_0000_0006, 1200 * 32);
    send(message);
    wait_presented(message, 50);
    command = append_command(1'b1, 1'b0, 16'h0035, 64'hD3D3_0000_0000_0005, 64'd0, allocate(4096, 17), 4096);
    issue(command);
    wait_quiet();
    if (!message.committed) begin
      fail("long matched message did not commit while a drain ran");
    end
  endtask

  // unlink and append to the same set during a long matched message (DR-4)
  task automatic case_pending_set();
    rxm_receive target;
    rxm_receive others[2];
    rxm_message message;
    bit [63:0] base;
    for (int variant = 0; variant < 2; variant++) begin
      base = {32'hD4D4_0000 | 32'(variant), 32'h0000_5500};
      post(target, variant == 1, 1'b0, 16'h0044, base, 64'd0, 40000, 9);
      post(others[0], 1'b1, 1'b0, 16'h0044, same_set_bits(base, 1), 64'd0, 512, 0);
      post(others[1], 1'b0, 1'b0, 16'h0044, same_set_bits(base, 2), 64'd0, 2048, 0);
      message = new_message(16'h0044, base, 600 * 32);
      send(message);
      wait_presented(message, 20);
      issue(unlink_command(target.handle));
      issue(append_command(1'b1, 1'b0, 16'h0044, same_set_bits(base, 3), 64'd0, allocate(512, 0), 512));
      issue(append_command(1'b0, 1'b0, 16'h0044, same_set_bits(base, 4), 64'd0, allocate(2048, 0), 2048));
      wait_frames_sent();
      cycles(8);
      wait_replies();
      for (int k = 1; k < 5; k++) begin
        send(new_message(16'h0044, same_set_bits(base, k), 300));
      end
      send(new_message(16'h0044, same_set_bits(base, 2), 100));
      send(new_message(16'h0044, same_set_bits(base, 4), 100));
      send(new_message(16'h0044, base, 64));
      wait_quiet();
      unlink_all();
      sweep_unexpected();
    end
  endtask

  // posting sequence loaded below the wrap (DR-5)
  task automatic case_sequence_wrap();
    rxm_receive receives[6];
    bit [63:0] bits;
    unlink_all();
    write_register(REG_SEQ_LOAD_LO, 32'hFFFF_FFFD);
    write_register(REG_SEQ_LOAD_HI, 32'h0000_1FFF);
    expect_register(REG_SEQ_LO, 32'hFFFF_FFFD);
    expect_register(REG_SEQ_HI, 32'h0000_1FFF);
    bits = 64'hD5D5_0000_0000_0077;
    for (int k = 0; k < 6; k++) begin
      post(receives[k], 1'b1, k == 4, 16'h0055, bits, (k % 2 == 1) ? 64'h0000_0000_0000_00FF : 64'd0, 256, k);
    end
    expect_register(REG_SEQ_LO, 32'h0000_0003);
    expect_register(REG_SEQ_HI, 32'h0000_0000);
    for (int k = 0; k < 6; k++) begin
      send(new_message(16'h0055, bits, 100 + k));
    end
    wait_quiet();
    foreach (receives[k]) begin
      if (receives[k].live) begin
        fail($sformatf("receive %0d across the sequence wrap was not matched in order", k));
      end
    end
    // managed-offset receives across the wrap keep their order too
    write_register(REG_SEQ_LOAD_LO, 32'hFFFF_FFFF);
    write_register(REG_SEQ_LOAD_HI, 32'h0000_1FFF);
    post(receives[0], 1'b0, 1'b0, 16'h0055, bits, 64'd0, 150, 0);
    post(receives[1], 1'b0, 1'b0, 16'h0055, bits, 64'hFF, 150, 0);
    for (int k = 0; k < 4; k++) begin
      send(new_message(16'h0055, bits, 100));
    end
    wait_quiet();
    unlink_all();
  endtask

  // error responses on the last burst of a message and of a drain (DR-6)
  task automatic case_host_error();
    rxm_receive receive;
    rxm_message message;
    rxm_tb_command command;
    bit [39:0] buffer;
    longint injected;
    injected = host.errors_injected;
    post(receive, 1'b1, 1'b0, 16'h0066, 64'hD6D6_0000_0000_0001, 64'd0, 2048, 0);
    host.error_addresses.push_back(receive.base + 999);
    message = new_message(16'h0066, 64'hD6D6_0000_0000_0001, 1000);
    send(message);
    wait_quiet();
    message = new_message(16'h0066, 64'hD6D6_0000_0000_0002, 700);
    send(message);
    wait_quiet();
    buffer = allocate(1024, 64);
    host.error_addresses.push_back(buffer + 699);
    command = append_command(1'b1, 1'b0, 16'h0066, 64'hD6D6_0000_0000_0002, 64'd0, buffer, 1024);
    issue(command);
    wait_quiet();
    host.error_addresses.delete();
    if (host.errors_injected != injected + 2) begin
      fail($sformatf("%0d error responses injected, expected 2", host.errors_injected - injected));
    end
  endtask

  task automatic test_findings();
    bring_up();
    begin_case("back to back");
    case_back_to_back();
    begin_case("append race");
    case_append_race();
    begin_case("append bypass");
    case_append_bypass();
    begin_case("bypass held");
    case_bypass_held();
    begin_case("owed bursts");
    case_owed_bursts();
    begin_case("pending set");
    case_pending_set();
    begin_case("sequence wrap");
    case_sequence_wrap();
    begin_case("host error");
    case_host_error();
    check_counters();
  endtask

  // second review cases
  task automatic review_fifo_full();
    rxm_receive receive;
    rxm_message message;
    int aborted;
    int stalls[$] = '{2, 6, 10, 14, 18, 22, 26, 30, 40, 56, 80, 300};
    aborted = 0;
    foreach (stalls[i]) begin
      post(receive, 1'b1, 1'b0, 16'h0101, 64'hE1E1_0000_0000_0000 | i, 64'd0, 4096, 13);
      message = new_message(16'h0101, 64'hE1E1_0000_0000_0000 | i, 120 * 32 + 20);
      model.stress = 1'b1;
      send(message);
      wait_presented(message, message.end_beat - (stalls[i] < 100 ? stalls[i] : 100));
      host.wready_low_from = cycle;
      host.wready_low_until = cycle + stalls[i] + 100;
      wait_frames_sent();
      calm();
      wait_quiet();
      if (message.aborted) begin
        aborted++;
      end
      if (receive.live) begin
        unlink(receive.handle);
      end
    end
    $display("review case 1: %0d of %0d stalled messages aborted", aborted, stalls.size());
    if (!message.aborted) begin
      fail("a 400-cycle stall over the last 100 beats did not abort the message");
    end
  endtask

  task automatic review_unlink_after_abort();
    rxm_receive receive;
    rxm_message message;
    post(receive, 1'b0, 1'b0, 16'h0103, 64'hE3E3_0000_0000_0001, 64'd0, 8192, 0);
    host.bvalid_low_until = cycle + 600;
    message = new_message(16'h0103, 64'hE3E3_0000_0000_0001, 2000, FAULT_CRC);
    send(message);
    wait_frames_sent();
    cycles(30);
    issue(unlink_command(receive.handle));
    wait_quiet();
  endtask

  task automatic review_search_waits();
    rxm_receive later;
    rxm_message arriving;
    rxm_tb_command command;
    for (int variant = 0; variant < 2; variant++) begin
      bit [63:0] bits;
      bits = 64'hE4E4_0000_0000_0000 | variant;
      arriving = new_message(16'h0104, bits, 400 * 32 - 4, variant == 1 ? FAULT_CRC : FAULT_NONE);
      send(arriving);
      wait_presented(arriving, 50);
      command = append_command(variant == 0, 1'b0, 16'h0104, bits, 64'd0, allocate(16384, 40), 16384);
      issue(command);
      issue(append_command(1'b1, 1'b0, 16'h0104, bits, 64'd0, allocate(16384, 0), 16384));
      wait_quiet();
      if (variant == 0 && !arriving.claimed) begin
        fail("append did not claim the message its search waited for");
      end
      if (variant == 1) begin
        send(resend(arriving));
        wait_quiet();
        if (!command.receive.live || command.receive.matched_messages != 1) begin
          fail("retransmission did not go to the first receive");
        end
      end
      unlink_all();
    end
  endtask

  task automatic review_stale_tag();
    rxm_receive fillers[3];
    rxm_receive first;
    rxm_tb_command command;
    bit [63:0] base;
    base = 64'hE5E5_0000_0000_1200;
    for (int k = 0; k < 3; k++) begin
      post(fillers[k], 1'b0, 1'b0, 16'h0105, same_set_bits(base, k + 1), 64'd0, 64, 0);
    end
    for (int offset = -4; offset < 14; offset++) begin
      bit [63:0] old_bits;
      bit [63:0] new_bits;
      rxm_message message;
      old_bits = same_set_bits(base, 10 + 2 * (offset + 4));
      new_bits = same_set_bits(base, 11 + 2 * (offset + 4));
      post(first, 1'b1, 1'b0, 16'h0105, old_bits, 64'd0, 64, 0);
      unlink(first.handle);
      message = new_message(16'h0105, old_bits, 20);
      command = append_command(1'b1, 1'b0, 16'h0105, new_bits, 64'd0, allocate(64, 0), 64);
      if (offset < 0) begin
        send(message);
        wait_presented(message);
        cycles(-offset);
        issue(command);
      end else begin
        issue(command);
        wait_accepted(command);
        cycles(offset);
        send(message);
      end
      wait_quiet();
      if (!message.unexpected) begin
        fail($sformatf("header with unlinked bits matched at offset %0d", offset));
      end
      if (command.receive.live) begin
        unlink(command.receive.handle);
      end
    end
    unlink_all();
    sweep_unexpected();
  endtask

  // completion handle of a message among the recorded events, -1 if none
  function automatic int completion_handle(rxm_message message);
    foreach (events_seen[i]) begin
      if (events_seen[i][3:0] == EVT_COMPLETION && !events_seen[i][124] && events_seen[i][59:44] == message.source &&
          events_seen[i][123:60] == message.match_bits && events_seen[i][43:20] == message.length[23:0]) begin
        return int'(events_seen[i][19:8]);
      end
    end
    return -1;
  endfunction

  function automatic bit notice_recorded(rxm_message message, int kind);
    foreach (events_seen[i]) begin
      if (events_seen[i][3:0] == kind && events_seen[i][23:8] == message.id && events_seen[i][39:24] == message.source) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void expect_delivery(rxm_message message, rxm_receive receive, string label);
    int handle;
    handle = completion_handle(message);
    if (receive == null) begin
      if (handle >= 0 || !notice_recorded(message, EVT_UNEXPECTED)) begin
        fail($sformatf("commit outcome, %s: %s completed at handle %h, expected unexpected", label,
                       message.describe(), handle));
      end
    end else if (handle != receive.handle) begin
      fail($sformatf("commit outcome, %s: %s completed at handle %h, expected %h", label, message.describe(),
                     handle, receive.handle));
    end else if (message.job == null || message.job.written_count != message.job.count) begin
      fail($sformatf("commit outcome, %s: %s not written whole at its receive", label, message.describe()));
    end
  endfunction

  // A two-beat message to a receive, then headers one cycle after each last beat. The first
  // message is decided at L+4, while the header behind it is in M1, so that header must still
  // find a use-once receive taken, a receive free again after an abort, and a managed-offset
  // receive at its advanced address. Outcomes: 0 consumed, 1 next receive, 2 aborted, 3 managed.
  task automatic review_commit_outcome();
    rxm_receive first;
    rxm_receive second;
    rxm_message messages[3];
    for (int outcome = 0; outcome < 4; outcome++) begin
      for (int place = 0; place < 4; place++) begin
        bit [63:0] bits;
        int count;
        string label;
        if ((outcome == 0 || outcome == 3) && place >= 2) begin
          continue;
        end
        count = (outcome == 1 || outcome == 2) ? 3 : 2;
        label = $sformatf("outcome %0d place %0d", outcome, place);
        bits = {16'hAC55, 8'(outcome), 8'(place), 32'(random.next())};

        // receives: bit 0 of place puts the first in the wildcard list, bit 1 the second
        post(first, outcome != 3, 1'b0, 16'h0106, bits, place[0] ? 64'h0000_0000_0000_000F : 64'd0, 512, 3);
        second = null;
        if (count == 3) begin
          post(second, 1'b1, 1'b0, 16'h0106, bits, place[1] ? 64'h0000_0000_0000_00F0 : 64'd0, 512, 7);
        end

        // two-beat frames back to back
        messages[0] = new_message(16'h0106, bits, random.between(1, 9),
                                  outcome != 2 ? FAULT_NONE : ((place == 1 || place == 2) ? FAULT_MAC : FAULT_CRC));
        messages[1] = new_message(16'h0106, bits, random.between(10, 18));
        messages[2] = new_message(16'h0106, bits, random.between(19, 28));
        events_seen.delete();
        record_events = 1'b1;
        for (int k = 0; k < count; k++) begin
          send(messages[k]);
        end
        wait_quiet();
        record_events = 1'b0;

        // minimum spacing
        for (int k = 1; k < count; k++) begin
          if (messages[k - 1].frame_beats() != 2 || messages[k].header_cycle != messages[k - 1].header_cycle + 2) begin
            fail($sformatf("commit outcome, %s: header %0d at cycle %0d, %0d after a frame of %0d beats", label, k,
                           messages[k].header_cycle, messages[k].header_cycle - messages[k - 1].header_cycle,
                           messages[k - 1].frame_beats()));
          end
        end

        case (outcome)
          0: begin
            expect_delivery(messages[0], first, label);
            expect_delivery(messages[1], null, label);
          end
          1: begin
            expect_delivery(messages[0], first, label);
            expect_delivery(messages[1], second, label);
            expect_delivery(messages[2], null, label);
          end
          2: begin
            if (completion_handle(messages[0]) >= 0 || !notice_recorded(messages[0], EVT_ABORT)) begin
              fail($sformatf("commit outcome, %s: %s was not aborted", label, messages[0].describe()));
            end
            expect_delivery(messages[1], first, label);
            expect_delivery(messages[2], second, label);
          end
          default: begin
            expect_delivery(messages[0], first, label);
            expect_delivery(messages[1], first, label);
          end
        endcase
        unlink_all();
        sweep_unexpected();
      end
    end
  endtask

  task automatic test_review();
    bring_up();
    review_commit_outcome();
    review_fifo_full();
    case_append_race();
    review_unlink_after_abort();
    review_search_waits();
    review_stale_tag();
    case_back_to_back();
    check_counters();
  endtask

  // capacity of one set, spill to the wildcard list, refusal
  task automatic case_one_set_full();
    rxm_receive receives[16];
    bit [63:0] bits;
    bit [31:0] value;
    int placed;
    bits = 64'hF1F1_0000_0000_0001;
    for (int k = 0; k < 14; k++) begin
      post(receives[k], 1'b1, 1'b0, 16'h0200 + k, bits, 64'd0, 256, k);
    end
    // a wildcard receive is refused as well once the list is full
    post(receives[14], 1'b1, 1'b0, 16'h0300, 64'hF1F1_0000_0000_0002, 64'hFF, 256, 0);
    placed = WAY_COUNT + model.wildcard_depth;
    read_register(REG_CNT_APPEND_REFUSED, value);
    if (value != 32'(14 - placed + 1)) begin
      fail($sformatf("CNT_APPEND_REFUSED reads %0d after %0d refusals", value, 14 - placed + 1));
    end
    for (int k = 13; k >= 0; k--) begin
      send(new_message(16'h0200 + k, bits, 50 + k));
    end
    wait_quiet();
    for (int k = 0; k < placed; k++) begin
      if (receives[k].live) begin
        fail($sformatf("receive for source %0d was not matched", k));
      end
    end
    sweep_unexpected();
  endtask

  // notices find the event FIFO full and are counted; replies wait
  task automatic case_notices_dropped();
    rxm_receive receive;
    rxm_tb_command commands[4];
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    read_register(REG_CNT_NOTICE_DROPPED, dropped_before);
    post(receive, 1'b0, 1'b0, 16'h0400, 64'hF2F2_0000_0000_0001, 64'd0, 100000, 0);
    model.event_stress = 1'b1;
    evt_low_until = cycle + 2000;
    for (int k = 0; k < 30; k++) begin
      send(message_for(receive, random.between(0, 28), FAULT_CRC), 1);
    end
    for (int k = 0; k < 10; k++) begin
      send(new_message(16'h0401, 64'hF2F2_0000_0000_0002 + k, random.between(0, 28)), 1);
    end
    for (int k = 0; k < 4; k++) begin
      commands[k] = append_command(1'b1, 1'b0, 16'h0402, 64'hF2F2_0000_0000_0100 + k, 64'd0, allocate(64, 0), 64);
      issue(commands[k]);
    end
    wait_frames_sent();
    cycles(2100);
    calm();
    wait_quiet();
    read_register(REG_CNT_NOTICE_DROPPED, dropped_after);
    if (dropped_after - dropped_before < 20) begin
      fail($sformatf("only %0d notices dropped with the event port stalled for 40 notices", dropped_after - dropped_before));
    end
    unlink_all();
    sweep_unexpected();
  endtask

  // hash seed and sequence load are refused unless the table is empty
  task automatic case_seed_during_traffic();
    rxm_receive receive;
    rxm_receive probe;
    bit [31:0] value;
    unlink_all();
    post(receive, 1'b0, 1'b0, 16'h0500, 64'hF3F3_0000_0000_0001, 64'd0, 200000, 0);
    fork
      begin
        for (int k = 0; k < 60; k++) begin
          send(message_for(receive, random.between(0, 200)), random.below(4));
        end
        wait_frames_sent();
      end
      begin
        cycles(40);
        write_register(REG_HASH_SEED, 32'h0000_005A);
        write_register(REG_SEQ_LOAD_HI, 32'h0000_0123);
      end
    join
    wait_quiet();
    expect_register(REG_HASH_SEED, 32'h0);
    expect_register(REG_STATUS, 32'h0000_000E);
    write_register(REG_STATUS, 32'h0000_0002);
    expect_register(REG_STATUS, 32'h0000_000C);
    write_register(REG_STATUS, 32'h0000_0004);
    expect_register(REG_STATUS, 32'h0000_0008);
    unlink(receive.handle);
    wait_quiet();
    write_register(REG_HASH_SEED, 32'h0000_005A);
    expect_register(REG_HASH_SEED, 32'h0000_005A);
    expect_register(REG_STATUS, 32'h0000_0009);
    post(probe, 1'b1, 1'b0, 16'h0501, 64'hF3F3_0000_0000_0002, 64'd0, 64, 0);
    send(message_for(probe, 40));
    wait_quiet();
    write_register(REG_HASH_SEED, 32'h0);
  endtask

  // every match and source bit takes part in the compare, in the table and in each wildcard entry
  task automatic case_compare_bits();
    rxm_receive exact;
    rxm_receive wild[4];
    bit [63:0] base;
    base = 64'hC3C3_5A5A_0F0F_1234;
    post(exact, 1'b0, 1'b0, 16'h0A5A, base, 64'd0, 4096, 0);
    for (int k = 0; k < 64; k++) begin
      send(new_message(16'h0A5A, base ^ (64'd1 << k), 0));
    end
    for (int k = 0; k < 16; k++) begin
      send(new_message(16'h0A5A ^ (16'd1 << k), base, 0));
    end
    send(new_message(16'h0A5A, base, 8));
    wait_quiet();
    unlink(exact.handle);
    sweep_unexpected();

    // the oldest entry does not match, so a younger one must win
    for (int r = 0; r < 4; r++) begin
      post(wild[r], 1'b0, 1'b0, 16'h0B00 + r, base ^ (64'(r + 1) << 32), 64'hFF, 4096, 0);
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 8; k < 64; k++) begin
        send(new_message(16'h0B00 + r, wild[r].match_bits ^ (64'd1 << k), 0));
      end
      send(message_for(wild[r], 5));
      send(message_for(wild[r], 3));
    end
    for (int k = 0; k < 16; k++) begin
      send(new_message((16'h0B03) ^ (16'd1 << k), wild[3].match_bits, 0));
    end
    wait_quiet();

    // each entry in turn is the youngest, and only it matches
    for (int t = 0; t < 8; t++) begin
      int r;
      r = t % 4;
      unlink(wild[r].handle);
      post(wild[r], 1'b0, 1'b0, 16'h0B00 + r, base ^ (64'(t + 5) << 40), 64'hFF, 4096, 0);
      send(message_for(wild[r], 4));
      wait_quiet();
    end
    unlink_all();
    sweep_unexpected();
  endtask

  // for each ordered pair of wildcard entries, two receives that match one message, the older in the
  // first, with a table receive posted between them. Three messages must take them in posting order.
  task automatic case_wildcard_age();
    rxm_receive fillers[4];
    rxm_receive older;
    rxm_receive between;
    rxm_receive younger;
    bit [63:0] bits;
    bits = 64'hC4C4_0000_0000_0000;
    unlink_all();
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first != second) begin
          for (int k = 0; k < 4; k++) begin
            post(fillers[k], 1'b0, 1'b0, 16'h0B13, 64'hC4C5_0000_0000_0000 | 64'(k << 8), 64'hFF, 64, 0);
          end
          unlink(fillers[first].handle);
          post(older, 1'b1, 1'b0, 16'h0B14, bits, 64'hFF, 64, first);
          post(between, 1'b1, 1'b0, 16'h0B14, bits, 64'd0, 64, 8);
          unlink(fillers[second].handle);
          post(younger, 1'b1, 1'b0, 16'h0B14, bits, 64'hFF, 64, second);
          for (int k = 0; k < 3; k++) begin
            send(new_message(16'h0B14, bits, 5 + k));
          end
          wait_quiet();
          if (older.live || between.live || younger.live) begin
            fail($sformatf("wildcard entries %0d and %0d with a table receive between them not matched in posting order",
                           first, second));
          end
          unlink_all();
        end
      end
    end
  endtask

  // ways reused out of posting order, and an unlink in each way
  task automatic case_way_order();
    rxm_receive receives[5];
    bit [63:0] base;
    base = 64'hC5C5_0000_0000_0042;

    // sequences that share their upper 41 bits
    unlink_all();
    write_register(REG_SEQ_LOAD_LO, 32'hFFFF_FFF0);
    write_register(REG_SEQ_LOAD_HI, 32'h0000_1FFF);
    for (int k = 0; k < 4; k++) begin
      post(receives[k], 1'b1, 1'b0, 16'h0C00, base, 64'd0, 128, k);
    end
    send(new_message(16'h0C00, base, 20));
    wait_quiet();
    post(receives[4], 1'b1, 1'b0, 16'h0C00, base, 64'd0, 128, 9);
    for (int k = 0; k < 4; k++) begin
      send(new_message(16'h0C00, base, 21 + k));
    end
    wait_quiet();
    foreach (receives[k]) begin
      if (receives[k].live) begin
        fail($sformatf("receive %0d of one set was not matched in posting order", k));
      end
    end

    for (int k = 0; k < 4; k++) begin
      post(receives[k], 1'b1, 1'b0, 16'h0C01, same_set_bits(base, k), 64'd0, 128, k);
    end
    for (int k = 0; k < 4; k++) begin
      unlink(receives[k].handle);
      send(new_message(16'h0C01, same_set_bits(base, k), 10));
      for (int j = k + 1; j < 4; j++) begin
        send(new_message(16'h0C02, same_set_bits(base, j), 10));
      end
      wait_quiet();
    end
    sweep_unexpected();
  endtask

  // every tracker slot busy while the write responses are held
  task automatic case_all_slots();
    rxm_receive receives[16];
    for (int k = 0; k < 16; k++) begin
      post(receives[k], 1'b1, 1'b0, 16'(random.next()), {32'hC7C7_0000 | 32'(k), 32'(random.next())},
           k >= 12 ? 64'hF : 64'd0, 256, k);
    end
    host.bvalid_low_until = cycle + 300;
    for (int k = 0; k < 16; k++) begin
      send(message_for(receives[k], random.between(1, 60), k % 4 == 3 ? FAULT_CRC : FAULT_NONE));
    end
    wait_quiet();

    // consumed receives match nothing more, and aborted ones are unlinked after their slots
    for (int k = 0; k < 16; k++) begin
      if (k % 4 != 3) begin
        send(new_message(receives[k].source, receives[k].match_bits, 12));
      end
    end
    wait_quiet();
    unlink_all();
    sweep_unexpected();
  endtask

  // every tracker slot in turn holds the message of a receive that is unlinked while the write
  // responses are held, and the UNLINKED reply must wait for them
  task automatic case_slot_unlinks();
    rxm_receive receives[16];
    bit [63:0] bits[16];
    int unsigned length;
    for (int k = 0; k < 16; k++) begin
      bits[k] = {32'hC8C8_0000 | 32'(k), 32'(random.next())};
      post(receives[k], 1'b0, 1'b0, 16'h0D10 + 16'(k), bits[k], 64'd0, 8192, k * 5);
    end
    for (int k = 0; k < 16; k++) begin
      host.bvalid_low_until = cycle + 200;
      for (int j = 0; j < 16; j++) begin
        send(message_for(receives[j], random.between(1, 60)));
      end

      // with every slot taken, a faulty frame is aborted for its own fault, the lower reason
      case (k % 4)
        0: length = random.between(0, 28);
        1: length = random.between(29, 60);
        2: length = random.between(61, 92);
        default: length = random.between(93, 300);
      endcase
      send(message_for(receives[(k + 5) % 16], length, FAULT_MAC + k % 6), random.below(3));
      wait_frames_sent();
      cycles(8);
      issue(unlink_command(receives[k].handle));
      wait_replies();
      wait_quiet();
      post(receives[k], 1'b0, 1'b0, 16'h0D10 + 16'(k), bits[k], 64'd0, 8192, k * 5);
    end
    unlink_all();
  endtask

  // a drain in every tracker slot, for a managed-offset wildcard receive that is unlinked while
  // the drain's write responses are held
  task automatic case_slot_drains();
    rxm_receive receives[15];
    for (int k = 0; k < 15; k++) begin
      post(receives[k], 1'b0, 1'b0, 16'h0D20 + 16'(k), {32'hC9C9_0000 | 32'(k), 32'(random.next())}, 64'd0, 8192, 0);
    end
    for (int k = 0; k < 16; k++) begin
      rxm_message stored;
      rxm_tb_command command;
      bit [63:0] bits;
      bits = {32'hCACA_0000 | 32'(k), 32'(random.next())};
      stored = new_message(16'h0D30, bits, random.between(40, 400));
      send(stored);
      wait_quiet();
      host.bvalid_low_until = cycle + 200;
      for (int j = 0; j < k; j++) begin
        send(message_for(receives[j], random.between(1, 60)));
      end
      wait_frames_sent();
      cycles(8);
      command = append_command(1'b0, 1'b0, 16'h0D30, bits, 64'hFF00, allocate(4096, k * 3), 4096);
      issue(command);
      wait_replies();
      if (!stored.claimed) begin
        fail($sformatf("stored message %0d was not claimed by its wildcard receive", k));
      end
      issue(unlink_command(command.receive.handle));
      wait_replies();
      wait_quiet();
    end
    unlink_all();
  endtask

  // replies wait for room while the event port stalls: unlinks, then refusals that find the
  // reply queue full
  task automatic case_replies_stalled();
    rxm_receive fillers[8];
    bit [63:0] bits;
    bits = 64'hF4F4_0000_0000_0001;
    unlink_all();
    for (int k = 0; k < 8; k++) begin
      post(fillers[k], 1'b1, 1'b0, 16'h0E00 + 16'(k), bits, 64'd0, 256, k);
    end
    evt_low_until = cycle + 300;
    for (int k = 0; k < 24; k++) begin
      issue(unlink_command('hC00 | k));
    end
    wait_replies(2000);
    evt_low_until = cycle + 300;
    for (int k = 0; k < 24; k++) begin
      if (k % 2 == 0) begin
        issue(append_command(1'b1, 1'b0, 16'h0E10 + 16'(k), bits, 64'd0, allocate(64, 0), 64));
      end else begin
        issue(append_command(1'b0, 1'b1, 16'h0E10, bits, 64'hFFFF, allocate(64, 0), 64));
      end
    end
    for (int k = 0; k < 3; k++) begin
      rxm_tb_command command;
      command = unlink_command(0);
      command.first[3:0] = 4'(7 + k);
      issue(command);
    end
    wait_replies(2000);
    calm();
    for (int k = 0; k < 8; k++) begin
      send(new_message(16'h0E00 + 16'(k), bits, 30 + k));
    end
    wait_quiet();
    unlink_all();
  endtask

  // faulty frames that find no tracker slot while a reply waits for room in the event FIFO. A
  // notice that cannot be posted must be counted as dropped.
  task automatic case_no_slot_notices();
    rxm_receive receives[16];
    for (int k = 0; k < 16; k++) begin
      post(receives[k], 1'b0, 1'b0, 16'h0D40 + 16'(k), {32'hCDCD_0000 | 32'(k), 32'(random.next())}, 64'd0, 8192, 0);
    end
    model.event_stress = 1'b1;
    host.bvalid_low_until = cycle + 600;
    for (int j = 0; j < 16; j++) begin
      send(message_for(receives[j], random.between(1, 60)));
    end
    wait_frames_sent();
    cycles(8);
    evt_low_until = cycle + 400;
    for (int k = 0; k < 20; k++) begin
      issue(unlink_command('hC00 | k));
    end
    cycles(80);
    for (int k = 0; k < 6; k++) begin
      send(message_for(receives[k], random.between(0, 28), FAULT_CRC), 2);
    end
    wait_frames_sent();
    wait_replies();
    calm();
    wait_quiet();
    check_counters();
    unlink_all();
  endtask

  // fault-free frames of two to six beats that find no tracker slot, aborted for resources
  task automatic case_no_slot_resource();
    rxm_receive receives[16];
    for (int k = 0; k < 16; k++) begin
      post(receives[k], 1'b0, 1'b0, 16'h0D50 + 16'(k), {32'hCECE_0000 | 32'(k), 32'(random.next())}, 64'd0, 8192, 0);
    end
    host.bvalid_low_until = cycle + 300;
    for (int j = 0; j < 16; j++) begin
      send(message_for(receives[j], random.between(1, 60)));
    end
    wait_frames_sent();
    cycles(8);

    // a resource abort is accepted only under stress, and the stress opens nothing else here
    model.stress = 1'b1;
    for (int k = 0; k < 5; k++) begin
      send(new_message(16'h0D60, 64'hCECF_0000_0000_0000 | 64'(k), 32 * k + random.between(0, 28)), 2);
    end
    wait_frames_sent();
    cycles(8);
    calm();
    wait_quiet();
    unlink_all();
  endtask

  function automatic bit [63:0] bits_in_set(int set_index, bit [31:0] key);
    bit [63:0] bits;
    bits = {key, 24'h5E7_5E7, 8'd0};
    bits[7:0] = set_hash(bits, model.seed) ^ 8'(set_index);
    return bits;
  endfunction

  // every way of every set is filled, each set is emptied by unlinks and filled again, then all
  // are unlinked. A way left valid or cleared in the wrong set shows in a placement or a reply.
  // The wildcard list holds four older receives meanwhile, so that a spill is refused.
  task automatic case_every_way();
    rxm_receive wild[4];
    rxm_tb_command commands[$];
    rxm_tb_command refilled[$];
    unlink_all();
    for (int k = 0; k < 4; k++) begin
      post(wild[k], 1'b0, 1'b0, 16'h0F01, 64'hCBCB_0000_0000_0000 | 64'(k << 8), 64'hFF, 64, 0);
    end

    // the oldest of them in the last entry, for the sweep of the oldest live sequence
    for (int k = 0; k < 3; k++) begin
      unlink(wild[k].handle);
      post(wild[k], 1'b0, 1'b0, 16'h0F01, 64'hCBCB_0000_0000_0000 | 64'(k << 8), 64'hFF, 64, 0);
    end
    for (int s = 0; s < SET_COUNT; s++) begin
      for (int w = 0; w < WAY_COUNT; w++) begin
        rxm_tb_command command;
        command = append_command(1'b0, 1'b0, 16'h0F00, bits_in_set(s, 32'(w)), 64'd0, allocate(64, 0), 64);
        commands.push_back(command);
        issue(command);
      end
    end
    wait_replies();
    for (int s = 0; s < SET_COUNT; s++) begin
      for (int w = 0; w < WAY_COUNT; w++) begin
        issue(unlink_command(commands[s * WAY_COUNT + w].receive.handle));
      end
      wait_replies();

      // the model lets an append see a way freed in its last four cycles as taken, so wait
      cycles(4);
      for (int w = 0; w < WAY_COUNT; w++) begin
        rxm_tb_command command;
        command = append_command(1'b0, 1'b0, 16'h0F00, bits_in_set(s, 32'(w + 4)), 64'd0, allocate(64, 0), 64);
        refilled.push_back(command);
        issue(command);
      end
      wait_replies();
    end
    foreach (refilled[i]) begin
      issue(unlink_command(refilled[i].receive.handle));
    end
    wait_replies();
    unlink_all();
    expect_register(REG_STATUS, 32'h0000_0009);
  endtask

  // unlinks of one way while headers for another way of the same set pass the lookup
  task automatic case_unlink_under_lookups();
    rxm_receive kept;
    rxm_receive removed;
    bit [63:0] base;
    base = 64'hCCCC_0000_0000_0300;
    for (int k = 0; k < 8; k++) begin
      rxm_message first;
      post(kept, 1'b0, 1'b0, 16'h0F10, same_set_bits(base, 2 * k), 64'd0, 8192, 0);
      post(removed, 1'b1, 1'b0, 16'h0F10, same_set_bits(base, 2 * k + 1), 64'd0, 64, 0);
      for (int j = 0; j < 12; j++) begin
        rxm_message message;
        message = message_for(kept, random.between(0, 28));
        if (j == 0) begin
          first = message;
        end
        send(message);
      end
      wait_presented(first);
      cycles(k);
      issue(unlink_command(removed.handle));
      wait_quiet();
      unlink(kept.handle);
    end
    wait_quiet();
  endtask

  task automatic test_limits();
    cycle_limit = 120000;
    bring_up();
    begin_case("compare bits");
    case_compare_bits();
    begin_case("wildcard age");
    case_wildcard_age();
    begin_case("way order");
    case_way_order();
    begin_case("all slots");
    case_all_slots();
    begin_case("slot unlinks");
    case_slot_unlinks();
    begin_case("slot drains");
    case_slot_drains();
    begin_case("one set full");
    case_one_set_full();
    begin_case("replies stalled");
    case_replies_stalled();
    begin_case("notices dropped");
    case_notices_dropped();
    begin_case("no slot resource");
    case_no_slot_resource();
    begin_case("no slot notices");
    case_no_slot_notices();
    begin_case("every way");
    case_every_way();
    begin_case("unlink under lookups");
    case_unlink_under_lookups();
    begin_case("seed during traffic");
    case_seed_during_traffic();
    check_counters();
  endtask

  // every abort cause, truncation, command errors, capacity of the unexpected list
  task automatic test_errors();
    rxm_receive receive;
    rxm_receive other;
    rxm_message message;
    bit [31:0] value;
    bring_up();

    post(receive, 1'b0, 1'b0, 16'h0600, 64'hA0A0_0000_0000_0001, 64'd0, 200000, 3);
    for (int fault = FAULT_MAC; fault <= FAULT_KEEP_LESS; fault++) begin
      for (int k = 0; k < 4; k++) begin
        send(message_for(receive, random.between(0, 300), fault), k);
        send(new_message(16'h0601, 64'hA0A0_0000_0000_0002, random.between(0, 300), fault), k);
        send(message_for(receive, random.between(0, 64)));
      end
    end
    message = message_for(receive, 100, FAULT_SHORT);
    message.short_beats = 1;
    message.build(random.next());
    send(message);
    send(message_for(receive, 0));
    wait_quiet();

    // truncation and zero-length receives
    post(other, 1'b1, 1'b0, 16'h0602, 64'hA0A0_0000_0000_0003, 64'd0, 77, 30);
    send(message_for(other, 500));
    post(other, 1'b1, 1'b0, 16'h0602, 64'hA0A0_0000_0000_0004, 64'd0, 0, 0);
    send(message_for(other, 40));
    post(other, 1'b1, 1'b0, 16'h0602, 64'hA0A0_0000_0000_0005, 64'd0, 300, 0);
    send(message_for(other, 0));
    post(other, 1'b0, 1'b1, 16'h0602, 64'hA0A0_0000_0000_0006, 64'd0, 1000, 4000);
    for (int k = 0; k < 6; k++) begin
      send(message_for(other, 300));
    end
    wait_quiet();
    unlink(other.handle);

    // large messages across 4 KB boundaries, high address bits
    post(other, 1'b1, 1'b0, 16'h0603, 64'hA0A0_0000_0000_0007, 64'd0, 20000, 4000);
    send(message_for(other, 19000));
    next_buffer = 40'hFF_FFF0_0000;
    post(other, 1'b1, 1'b0, 16'h0603, 64'hA0A0_0000_0000_0008, 64'd0, 9000, 4091);
    send(message_for(other, 9000));
    wait_quiet();

    // command errors and unlinks that find nothing
    for (int op = 0; op < 16; op++) begin
      if (op != OP_APPEND && op != OP_UNLINK) begin
        rxm_tb_command command;
        command = unlink_command(0);
        command.first[3:0] = 4'(op);
        issue(command);
      end
    end
    issue(unlink_command(table_handle(3, 1)));
    issue(unlink_command('h400 | 8));
    issue(unlink_command('hC00 | 5));
    issue(unlink_command('h800 | 5));
    wait_replies();
    post(other, 1'b1, 1'b0, 16'h0604, 64'hA0A0_0000_0000_0009, 64'd0, 64, 0);
    send(message_for(other, 10));
    wait_quiet();
    unlink(other.handle);

    // host error responses on random bursts
    host.error_percent = 30;
    for (int k = 0; k < 12; k++) begin
      send(message_for(receive, random.between(100, 900)));
    end
    wait_quiet();
    calm();

    // frames while the receive path is disabled are dropped whole
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0);
    for (int k = 0; k < 5; k++) begin
      send(message_for(receive, random.between(0, 100)));
    end
    wait_frames_sent();
    cycles(20);
    write_register(REG_CONTROL, 32'h1);
    send(message_for(receive, 33));
    wait_quiet();
    unlink(receive.handle);
    wait_quiet();
    check_counters();

    // the unexpected list holds 256 headers and the overflow buffer 512 beats
    for (int k = 0; k < 258; k++) begin
      send(new_message(16'h0610, 64'hA0A0_0000_0001_0000 + k, 0));
    end
    wait_quiet();
    sweep_unexpected();
    for (int k = 0; k < 17; k++) begin
      send(new_message(16'h0611, 64'hA0A0_0000_0002_0000 + k, 1020), 2);
    end
    wait_quiet();
    sweep_unexpected();
    check_counters();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    rxm_receive receive;
    bring_up();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'h1);
    expect_register(REG_HASH_SEED, 32'h0);
    expect_register(REG_STATUS, 32'h9);
    expect_register(REG_SEQ_LO, 32'h0);
    expect_register(REG_SEQ_HI, 32'h0);
    for (int address = REG_CNT_FRAMES; address <= REG_CNT_DROPPED_FRAMES; address++) begin
      expect_register(address, 32'h0);
    end

    // unmapped addresses and read-only registers
    write_register(10'h008, 32'hFFFF_FFFF);
    write_register(10'h3FF, 32'hFFFF_FFFF);
    expect_register(10'h008, 32'h0);
    expect_register(10'h00F, 32'h0);
    expect_register(10'h01A, 32'h0);
    expect_register(10'h200, 32'h0);
    expect_register(10'h3FF, 32'h0);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_SEQ_LO, 32'h1234);
    expect_register(REG_SEQ_LO, 32'h0);
    write_register(REG_CNT_FRAMES, 32'h55);
    expect_register(REG_CNT_FRAMES, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h9);

    // read-write registers hold what was written
    write_register(REG_HASH_SEED, 32'hFFFF_FFA5);
    expect_register(REG_HASH_SEED, 32'hA5, 32'hFF);
    write_register(REG_SEQ_LOAD_LO, 32'hDEAD_BEEF);
    expect_register(REG_SEQ_LOAD_LO, 32'hDEAD_BEEF);
    write_register(REG_SEQ_LOAD_HI, 32'h0000_1ABC);
    expect_register(REG_SEQ_LOAD_HI, 32'h0000_1ABC, 32'h1FFF);
    expect_register(REG_SEQ_LO, 32'hDEAD_BEEF);
    expect_register(REG_SEQ_HI, 32'h0000_1ABC);

    // the seed moves receives to other sets
    post(receive, 1'b1, 1'b0, 16'h0700, 64'h0102_0304_0506_0708, 64'd0, 64, 0);
    expect_register(REG_STATUS, 32'h8);
    expect_register(REG_SEQ_LO, 32'hDEAD_BEF0);
    write_register(REG_HASH_SEED, 32'h11);
    expect_register(REG_HASH_SEED, 32'hA5, 32'hFF);
    expect_register(REG_STATUS, 32'hA);
    send(message_for(receive, 20));
    wait_quiet();
    expect_register(REG_STATUS, 32'hB);
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h9);

    // a register reset alone leaves traffic alone
    post(receive, 1'b0, 1'b0, 16'h0701, 64'h1111_2222_3333_4444, 64'd0, 100000, 0);
    fork
      begin
        for (int k = 0; k < 80; k++) begin
          send(message_for(receive, random.between(0, 120)), random.below(3));
          if (k % 10 == 0) begin
            issue(append_command(1'b1, 1'b0, 16'h0702, 64'h1111_2222_3333_5000 + k, 64'd0, allocate(64, 0), 64));
          end
        end
        wait_frames_sent();
      end
      begin
        cycles(100);
        reg_reset(4);
        cycles(60);
        reg_reset(7);
      end
    join
    wait_quiet();
    expect_register(REG_ID, ID_VALUE);
    unlink_all();
    check_counters();
  endtask

  // resets
  task automatic reset_first_access(bit both, int frame_edge);
    rxm_receive receive;
    rxm_message early;
    rxm_message message;
    rxm_tb_command command;
    bit [31:0] value;
    bit interrupted;
    rxm_tb_register access;

    // the first frame, command and register request are waiting before the resets end
    mac_start_edge = frame_edge;
    command_start_edge = 8;
    if (frame_edge < 8) begin
      early = new_message(16'h0800, 64'hB0B0_0000_0000_0001, 20);
    end
    message = new_message(16'h0801, 64'hB0B0_0000_0000_0002, 20);
    command = append_command(1'b1, 1'b0, 16'h0801, 64'hB0B0_0000_0000_0002, 64'd0, allocate(64, 0), 64);
    fork
      begin
        if (both) begin
          fork
            core_reset(8);
            reg_reset(4);
          join
        end else begin
          core_reset(8);
        end
      end
      begin
        while (!core_in_reset) begin
          cycles(1);
        end
        cycles(2);
        issue(command);
        if (early != null) begin
          send(early);
        end
        send(message, 0);
        access = new;
        access.address = REG_ID;
        register_queue.push_back(access);
      end
    join
    wait_ready();
    wait_accepted(command);
    if (command.accept_cycle < 0) begin
      fail("first command after the reset was not taken");
    end
    wait_frames_sent();
    wait_quiet();
    mac_start_edge = 0;
    command_start_edge = 0;
    if (!message.taken || !message.committed) begin
      fail($sformatf("first frame after the core reset (header at edge %0d) was not taken", frame_edge));
    end
    if (early != null) begin
      if (early.taken) begin
        fail("frame before the core was ready was taken");
      end
    end
    while (!access.done) begin
      cycles(1);
    end
    if (access.rdata != ID_VALUE) begin
      fail($sformatf("first register read after the reset gives %h", access.rdata));
    end
  endtask

  task automatic reset_during_register(bit core, int offset);
    rxm_tb_register access;
    bit [31:0] value;
    bit [31:0] written;
    longint fall_reg_cycle;
    longint done_reg_cycle;
    written = 32'h40 + offset + (core ? 32'h40 : 0);
    access = new;
    access.write = 1'b1;
    access.address = REG_HASH_SEED;
    access.wdata = written;
    register_wait_limit = core ? 40 : 12;
    register_queue.push_back(access);
    while (register_current != access) begin
      @(negedge clk_reg);
    end
    repeat (offset) @(negedge clk_reg);
    done_reg_cycle = access.done ? reg_cycle : -1;
    fall_reg_cycle = reg_cycle;
    if (core) begin
      core_reset(8);
    end else begin
      reg_reset(4);
    end
    while (!access.done) begin
      @(negedge clk_reg);
    end
    wait_ready();
    cycles(4);
    register_wait_limit = 12;
    read_register(REG_HASH_SEED, value);
    if (core) begin
      // a write acknowledged before the reset is cleared by it; one still pending is repeated
      if (done_reg_cycle >= 0 && value != 0) begin
        fail($sformatf("HASH_SEED %h after a core reset that followed the write", value));
      end
      if (done_reg_cycle < 0 && access.interrupted) begin
        fail("core reset interrupted the register access");
      end
      if (done_reg_cycle < 0 && value != written && value != 0) begin
        fail($sformatf("HASH_SEED %h after a core reset during its write of %h", value, written));
      end
    end else if (value != written && value != 32'h40 + offset - 1 && value != 0) begin
      fail($sformatf("HASH_SEED %h after a register reset during its write of %h", value, written));
    end
    write_register(REG_HASH_SEED, 32'h40 + offset);
    expect_register(REG_HASH_SEED, 32'h40 + offset);
  endtask

  task automatic test_resets();
    rxm_receive receive;
    rxm_message message;
    bit [31:0] value;
    bring_up();

    // first accesses at the first edges allowed, after each reset alone and both together
    reset_first_access(1'b0, 8);
    reset_first_access(1'b1, 8);
    reset_first_access(1'b0, 7);

    // core reset alone during a host burst, with a register access running
    post(receive, 1'b0, 1'b0, 16'h0900, 64'hC0C0_0000_0000_0001, 64'd0, 200000, 0);
    host.wready_percent = 60;
    model.stress = 1'b1;
    message = message_for(receive, 3000);
    send(message);
    send(message_for(receive, 1000));
    wait_presented(message, 40);
    fork
      core_reset(8);
      begin
        register_wait_limit = 40;
        read_register(REG_ID, value);
        if (value != ID_VALUE) begin
          fail($sformatf("ID read across a core reset gives %h", value));
        end
        register_wait_limit = 12;
      end
    join
    calm();
    wait_ready();
    check_counters();
    wait_quiet();
    post(receive, 1'b0, 1'b0, 16'h0900, 64'hC0C0_0000_0000_0001, 64'd0, 200000, 0);
    for (int k = 0; k < 20; k++) begin
      send(message_for(receive, random.between(0, 200)));
    end
    wait_quiet();

    // register reset alone during traffic and during a register access
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          send(message_for(receive, random.between(0, 200)), random.below(3));
        end
        wait_frames_sent();
      end
      begin
        cycles(50);
        reg_reset(4);
      end
    join
    wait_quiet();
    unlink_all();
    check_counters();

    // each reset in each cycle of a register transfer
    for (int offset = 0; offset < 14; offset++) begin
      reset_during_register(1'b0, offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      reset_during_register(1'b1, offset);
    end

    // both resets at their minimum length from a busy state
    post(receive, 1'b0, 1'b1, 16'h0901, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF, 200000, 0);
    for (int k = 0; k < 30; k++) begin
      send(new_message(16'(random.next()), random.next(), random.between(0, 300)), random.below(3));
      if (k % 5 == 0) begin
        issue(append_command(1'b1, 1'b0, 16'h0902, random.next(), 64'd0, allocate(64, 0), 64));
      end
    end
    cycles(150);
    fork
      core_reset(8);
      reg_reset(4);
    join
    calm();
    wait_ready();
    check_counters();
    reset_first_access(1'b1, 8);
    check_counters();
  endtask

  // Runs of make bench-faults, kept out of the sign-off runs while the block fails them. A run
  // ends at the first configuration that fails, because the model's table is wrong after it.
  // A failed round leaves the model and the block apart, so the core is reset before the next one.
  task automatic close_round(int errors_before, string label, ref int failures);
    if (total_errors() > errors_before) begin
      $display("[%0d] failed at %s", cycle, label);
      failures++;
      calm();
      core_reset();
      wait_ready();
      cycles(4);
    end
  endtask

  // reply status of a command among the recorded events, -1 if none
  function automatic int reply_status(rxm_tb_command command);
    for (int i = events_seen.size() - 1; i >= 0; i--) begin
      if ((events_seen[i][3:0] == EVT_APPEND || events_seen[i][3:0] == EVT_UNLINK) &&
          events_seen[i][15:8] == command.first[15:8]) begin
        return int'(events_seen[i][7:4]);
      end
    end
    return -1;
  endfunction

  // a message that nothing claims, at the head of the unexpected list
  task automatic list_head(output rxm_message head, input bit [15:0] source, input int unsigned length);
    head = new_message(source, {16'h5BAC, source, 32'(random.next())}, length);
    send(head);
    wait_quiet();
  endtask

  task automatic claim_head(rxm_message head, string label);
    rxm_receive receive;
    post(receive, 1'b1, 1'b0, head.source, head.match_bits, 64'd0, 64);
    wait_quiet();
    if (!head.completion_seen) begin
      fail($sformatf("%s: the message at the head of the list was not claimed", label));
    end
  endtask

  // messages listed behind an unclaimed head and each claimed before the next one is sent
  task automatic space_claim_rounds(string label, int rounds, int bytes, bit [15:0] head_source,
                                    bit head_payload, bit [15:0] tag, string full, ref int failures);
    rxm_message head;
    bit [31:0] aborts_before;
    bit [31:0] aborts_after;
    int lost;
    int errors_before;
    errors_before = total_errors();
    read_register(REG_CNT_ABORT_RESOURCE, aborts_before);
    list_head(head, head_source, head_payload);
    lost = 0;
    for (int round = 0; round < rounds; round++) begin
      rxm_message message;
      rxm_receive receive;
      bit [63:0] bits;
      bits = {tag, 16'(round), 32'(random.next())};
      message = new_message(head_source + 16'd1, bits, bytes);
      send(message);
      wait_frames_sent();
      post(receive, 1'b1, 1'b0, head_source + 16'd1, bits, 64'd0, (bytes > 64) ? bytes : 64);
      wait_quiet(3000);
      if (!message.completion_seen) begin
        lost++;
        $display("[%0d] %s, round %0d of %0d: %s not delivered", cycle, label, round + 1, rounds,
                 message.describe());
        break;
      end
    end
    read_register(REG_CNT_ABORT_RESOURCE, aborts_after);
    $display("%s: CNT_ABORT_RESOURCE rose by %0d", label, aborts_after - aborts_before);
    if (lost != 0 || aborts_after != aborts_before) begin
      fail($sformatf("%s: messages aborted for resource with %s", label, full));
    end
    claim_head(head, label);
    close_round(errors_before, label, failures);
  endtask

  // space freed by aborts behind the head: 20 faulty frames, then 481 beats of listed messages
  task automatic space_after_aborts(ref int failures);
    rxm_message head;
    rxm_message listed[15];
    bit [31:0] aborts_before;
    bit [31:0] aborts_after;
    bit [31:0] unexpected_before;
    bit [31:0] unexpected_after;
    int claimed;
    int errors_before;
    errors_before = total_errors();
    list_head(head, 16'h0722, 1);
    for (int k = 0; k < 20; k++) begin
      rxm_message message;
      int fault;
      case (k % 4)
        0: fault = FAULT_CRC;
        1: fault = FAULT_MAC;
        2: fault = FAULT_SHORT;
        default: fault = FAULT_LONG;
      endcase
      message = new_message(16'h0723, {16'h5BAE, 16'(k), 32'(random.next())}, 200, fault);
      message.short_beats = 4;
      message.extra_beats = 2;
      message.build(random.next());
      send(message);
    end
    wait_quiet();
    read_register(REG_CNT_ABORT_RESOURCE, aborts_before);
    read_register(REG_CNT_UNEXPECTED, unexpected_before);
    for (int k = 0; k < 15; k++) begin
      listed[k] = new_message(16'h0724, {16'h5BAF, 16'(k), 32'(random.next())}, 1024);
      send(listed[k]);
    end
    wait_quiet();
    read_register(REG_CNT_ABORT_RESOURCE, aborts_after);
    read_register(REG_CNT_UNEXPECTED, unexpected_after);
    $display("space after aborts: %0d of 15 messages listed, CNT_ABORT_RESOURCE rose by %0d",
             unexpected_after - unexpected_before, aborts_after - aborts_before);
    if (unexpected_after - unexpected_before != 15 || aborts_after != aborts_before) begin
      fail("space after aborts: 15 messages of 32 beats behind a 1-beat head must all be listed");
    end
    if (total_errors() == errors_before) begin
      sweep_unexpected();
      claimed = 0;
      foreach (listed[k]) begin
        if (listed[k].completion_seen) begin
          claimed++;
        end
      end
      if (claimed != 15 || !head.completion_seen) begin
        fail($sformatf("space after aborts: the sweep claimed %0d of 15 listed messages, head %0d", claimed,
                       head.completion_seen));
      end
    end
    close_round(errors_before, "space after aborts", failures);
  endtask

  task automatic read_space(output bit [31:0] listed, output bit [31:0] aborted);
    read_register(REG_CNT_UNEXPECTED, listed);
    read_register(REG_CNT_ABORT_RESOURCE, aborted);
  endtask

  // CNT_UNEXPECTED and CNT_ABORT_RESOURCE since the given readings
  task automatic expect_space(string label, bit [31:0] listed_before, bit [31:0] aborted_before, int listed,
                              int aborted);
    bit [31:0] listed_after;
    bit [31:0] aborted_after;
    read_space(listed_after, aborted_after);
    $display("%s: CNT_UNEXPECTED rose by %0d, CNT_ABORT_RESOURCE by %0d", label, listed_after - listed_before,
             aborted_after - aborted_before);
    if (listed_after - listed_before != listed || aborted_after - aborted_before != aborted) begin
      fail($sformatf("%s: %0d messages listed and %0d aborted for resource, expected %0d and %0d", label,
                     listed_after - listed_before, aborted_after - aborted_before, listed, aborted));
    end
  endtask

  function automatic int payload_beats(rxm_message message);
    return (message.length + 31) / 32;
  endfunction

  task automatic sweep_listed(rxm_message listed[$], string label);
    int claimed;
    sweep_unexpected();
    claimed = 0;
    foreach (listed[k]) begin
      if (listed[k].completion_seen) begin
        claimed++;
      end
    end
    if (claimed != listed.size()) begin
      fail($sformatf("%s: the sweep claimed %0d of %0d listed messages", label, claimed, listed.size()));
    end
  endtask

  // Messages that together take exactly the beats still free, then a one-beat message that must
  // be aborted for resource.
  task automatic fill_beats(string label, int free_beats, ref rxm_message listed[$]);
    rxm_message extra;
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int count;
    read_space(listed_before, aborted_before);
    count = 0;
    while (free_beats > 0) begin
      rxm_message message;
      int beats;
      beats = (free_beats > 32) ? 32 : free_beats;
      message = new_message(16'h0727, {16'h5BB1, 16'(count), 32'(random.next())}, 32 * beats - random.below(32));
      listed.push_back(message);
      send(message);
      free_beats -= beats;
      count++;
    end
    extra = new_message(16'h0727, {16'h5BB2, 48'(random.next())}, 1 + random.below(32));
    send(extra);
    wait_quiet();
    expect_space($sformatf("%s, buffer filled", label), listed_before, aborted_before, count, 1);
    if (!extra.aborted) begin
      fail($sformatf("%s: a message found room in a full overflow buffer", label));
    end
  endtask

  // An empty list takes 512 beats and, without payload, 256 messages, and nothing more.
  task automatic fill_space(string label, bit entries);
    rxm_message listed[$];
    rxm_message extra;
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    fill_beats(label, OVERFLOW_BEATS, listed);
    sweep_listed(listed, label);
    if (!entries) begin
      return;
    end
    listed.delete();
    read_space(listed_before, aborted_before);
    for (int k = 0; k < UNEXPECTED_ENTRIES; k++) begin
      listed.push_back(new_message(16'h0727, {16'h5BB3, 16'(k), 32'(random.next())}, 0));
      send(listed[k]);
    end
    extra = new_message(16'h0727, {16'h5BB4, 48'(random.next())}, 0);
    send(extra);
    wait_quiet();
    expect_space($sformatf("%s, list filled", label), listed_before, aborted_before, UNEXPECTED_ENTRIES, 1);
    if (!extra.aborted) begin
      fail($sformatf("%s: a message found room in a full unexpected list", label));
    end
    sweep_listed(listed, label);
  endtask

  task automatic claim_listed(rxm_message message, string label);
    rxm_receive receive;
    post(receive, 1'b1, 1'b0, message.source, message.match_bits, 64'd0, message.length);
    wait_quiet();
    if (!message.completion_seen) begin
      fail($sformatf("%s: %s was not claimed", label, message.describe()));
    end
  endtask

  // 16 pairs of 24 and 8 beats fill the buffer, and the 24-beat messages are claimed. The 384
  // freed beats lie between listed ones and must take 12 messages of 32 beats.
  task automatic space_scattered(ref int failures);
    rxm_message kept[$];
    rxm_message claimed[$];
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    read_space(listed_before, aborted_before);
    for (int k = 0; k < 16; k++) begin
      claimed.push_back(new_message(16'h0728, {16'h5BB5, 16'(k), 32'(random.next())}, 24 * 32 - random.below(32)));
      kept.push_back(new_message(16'h0728, {16'h5BB6, 16'(k), 32'(random.next())}, 8 * 32 - random.below(32)));
      send(claimed[k]);
      send(kept[k]);
    end
    wait_quiet();
    expect_space("scattered space, pairs", listed_before, aborted_before, 32, 0);
    foreach (claimed[k]) begin
      claim_listed(claimed[k], "scattered space");
    end
    if (total_errors() == errors_before) begin
      fill_beats("scattered space", 16 * 24, kept);
    end
    if (total_errors() == errors_before) begin
      sweep_listed(kept, "scattered space");
      fill_space("scattered space", 1'b0);
    end
    close_round(errors_before, "scattered space", failures);
  endtask

  // messages listed before a core reset hold no space after it
  task automatic space_after_reset(ref int failures);
    int errors_before;
    errors_before = total_errors();
    for (int k = 0; k < 3; k++) begin
      send(new_message(16'h0729, {16'h5BB7, 16'(k), 32'(random.next())}, 100));
    end
    send(header_only(16'h0729, {16'h5BB8, 48'(random.next())}, 100));
    send(new_message(16'h0729, {16'h5BB9, 48'(random.next())}, 700));
    wait_quiet();
    core_reset();
    wait_ready();
    cycles(4);
    fill_space("after a reset", 1'b1);
    fill_space("after a reset", 1'b1);
    close_round(errors_before, "after a reset", failures);
  endtask

  // A one-beat frame whose header announces payload, with the header of a listed message right
  // behind it, so that its abort is decided after the next message was listed.
  function automatic rxm_message header_only(bit [15:0] source, bit [63:0] match_bits, int unsigned length);
    rxm_message message;
    message = new_message(source, match_bits, length, FAULT_SHORT);
    message.short_beats = 1;
    message.build(random.next());
    return message;
  endfunction

  // one-beat frames, two writers in flight, in each writer place
  task automatic space_header_only(ref int failures);
    rxm_message behind[$];
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int beats;
    int errors_before;
    errors_before = total_errors();
    read_space(listed_before, aborted_before);
    beats = 0;
    for (int round = 0; round < 12; round++) begin
      rxm_message message;
      for (int k = 0; k < round % 4; k++) begin
        message = new_message(16'h072A, {16'h5BBA, 16'(round), 16'(k), 16'(random.next())}, 64);
        behind.push_back(message);
        send(message);
      end
      send(header_only(16'h072A, {16'h5BBB, 16'(round), 32'(random.next())}, 32 * (round + 1)));
      message = new_message(16'h072A, {16'h5BBC, 16'(round), 32'(random.next())}, 200 + 40 * round);
      behind.push_back(message);
      send(message);
      wait_quiet();
    end
    foreach (behind[k]) begin
      beats += payload_beats(behind[k]);
    end
    expect_space("one-beat frames", listed_before, aborted_before, behind.size(), 0);
    if (total_errors() == errors_before) begin
      fill_beats("one-beat frames", OVERFLOW_BEATS - beats, behind);
    end
    if (total_errors() == errors_before) begin
      sweep_listed(behind, "one-beat frames");
    end
    close_round(errors_before, "one-beat frames", failures);
  endtask

  // a full list whose last messages are such a frame and its successor
  task automatic space_header_only_full(ref int failures);
    rxm_message behind[$];
    rxm_message extra;
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    read_space(listed_before, aborted_before);
    for (int k = 0; k < UNEXPECTED_ENTRIES - 2; k++) begin
      behind.push_back(new_message(16'h072B, {16'h5BBD, 16'(k), 32'(random.next())}, 0));
      send(behind[k]);
    end
    send(header_only(16'h072B, {16'h5BBE, 48'(random.next())}, 100));
    behind.push_back(new_message(16'h072B, {16'h5BBF, 48'(random.next())}, 0));
    send(behind[UNEXPECTED_ENTRIES - 2]);
    wait_quiet();
    behind.push_back(new_message(16'h072B, {16'h5BC0, 48'(random.next())}, 0));
    extra = new_message(16'h072B, {16'h5BC1, 48'(random.next())}, 0);
    send(behind[UNEXPECTED_ENTRIES - 1]);
    send(extra);
    wait_quiet();
    expect_space("one-beat frame in a full list", listed_before, aborted_before, UNEXPECTED_ENTRIES, 1);
    if (!extra.aborted) begin
      fail("one-beat frame in a full list: a message found room in a full unexpected list");
    end
    if (total_errors() == errors_before) begin
      sweep_listed(behind, "one-beat frame in a full list");
    end
    close_round(errors_before, "one-beat frame in a full list", failures);
  endtask

  // Aborted messages that were all taken back leave their list entry number in every writer
  // place, so the abort of each marks them all. A message pushed in a marked place must still be
  // written, listed and claimed whole. Five pushes a round move it through the four places.
  task automatic space_writer_marks(ref int failures);
    int errors_before;
    errors_before = total_errors();
    for (int round = 0; round < 8; round++) begin
      rxm_message listed;
      for (int k = 0; k < 4; k++) begin
        send(new_message(16'h072C, {16'h5BBD, 16'(round), 16'(k), 16'(random.next())}, 96,
                         (k % 2 == 0) ? FAULT_CRC : FAULT_MAC));
      end
      listed = new_message(16'h072C, {16'h5BBE, 16'(round), 32'(random.next())}, 160);
      send(listed);
      wait_quiet();
      claim_listed(listed, "writer marks");
      if (total_errors() > errors_before) begin
        $display("[%0d] writer marks: round %0d of 8 failed", cycle, round + 1);
        break;
      end
    end
    close_round(errors_before, "writer marks", failures);
  endtask

  // Each round leaves a one-beat message listed and claims 31 beats behind it, so every 32-beat
  // stretch of the buffer keeps one listed beat. The 480 beats claimed must take 15 messages.
  task automatic space_claimed_between(ref int failures);
    rxm_message kept[$];
    rxm_message later[$];
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    bit [31:0] listed_start;
    bit [31:0] aborted_start;
    int errors_before;
    errors_before = total_errors();
    read_space(listed_start, aborted_start);
    record_events = 1'b1;
    for (int round = 0; round < 16; round++) begin
      rxm_message claimed;
      rxm_tb_command command;
      kept.push_back(new_message(16'h0730, {16'h5BC2, 16'(round), 32'(random.next())}, 1));
      claimed = new_message(16'h0730, {16'h5BC3, 16'(round), 32'(random.next())}, 992);
      send(kept[round]);
      send(claimed);
      wait_frames_sent();
      command = append_command(1'b1, 1'b0, claimed.source, claimed.match_bits, 64'd0, allocate(992, 0), 992);
      issue(command);
      wait_accepted(command);
      wait_replies();
      wait_quiet();
      if (reply_status(command) != APPEND_CLAIMED || !claimed.completion_seen) begin
        fail($sformatf("claimed between: round %0d of 16, reply %0d, completion %0d", round + 1,
                       reply_status(command), claimed.completion_seen));
        break;
      end
    end
    record_events = 1'b0;
    events_seen.delete();
    event_cycles.delete();
    read_space(listed_before, aborted_before);
    for (int k = 0; k < 15; k++) begin
      later.push_back(new_message(16'h0730, {16'h5BC4, 16'(k), 32'(random.next())}, 1024));
      send(later[k], 2);
    end
    wait_quiet();
    expect_space("claimed between, 15 messages of 32 beats", listed_before, aborted_before, 15, 0);
    expect_space("claimed between, whole case", listed_start, aborted_start, 47, 0);
    if (total_errors() == errors_before) begin
      foreach (later[k]) begin
        kept.push_back(later[k]);
      end
      sweep_listed(kept, "claimed between");
    end
    close_round(errors_before, "claimed between", failures);
  endtask

  // Two frames of two beats abort back to back, each followed at once by the next header, in 8
  // rounds with 6 listed messages after each pair.
  task automatic space_short_aborts(ref int failures);
    rxm_message listed[$];
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    read_space(listed_before, aborted_before);
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 2; k++) begin
        send(new_message(16'h0731, {16'h5BC5, 16'(round), 16'(k), 16'(random.next())}, random.below(29),
                         ((round + k) % 2 == 0) ? FAULT_CRC : FAULT_MAC));
      end
      for (int k = 0; k < 6; k++) begin
        rxm_message message;
        message = new_message(16'h0731, {16'h5BC6, 16'(round), 16'(k), 16'(random.next())}, random.below(29));
        listed.push_back(message);
        send(message);
      end
    end
    wait_quiet();
    expect_space("short aborts", listed_before, aborted_before, 48, 0);
    if (total_errors() == errors_before) begin
      sweep_listed(listed, "short aborts");
    end
    close_round(errors_before, "short aborts", failures);
  endtask

  // A claim's drain stalls at the host with a second append's search held behind it, while two
  // aborted frames and 20 messages arrive.
  task automatic space_held_search(ref int failures);
    rxm_message first;
    rxm_message second;
    rxm_message listed[$];
    rxm_tb_command drain;
    rxm_tb_command waiting;
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    first = new_message(16'h0732, {16'h5BC7, 48'(random.next())}, 12800);
    second = new_message(16'h0732, {16'h5BC8, 48'(random.next())}, 100);
    send(first);
    send(second);
    wait_quiet();

    host.wready_low_from = cycle;
    host.wready_low_until = cycle + 1000000;
    drain = append_command(1'b1, 1'b0, first.source, first.match_bits, 64'd0, allocate(12800, 0), 12800);
    waiting = append_command(1'b1, 1'b0, second.source, second.match_bits, 64'd0, allocate(100, 0), 100);
    record_events = 1'b1;
    issue(drain);
    issue(waiting);
    wait_accepted(waiting);
    cycles(40);
    $display("held search: replies %0d and %0d before the frames", reply_status(drain), reply_status(waiting));

    read_space(listed_before, aborted_before);
    for (int k = 0; k < 2; k++) begin
      send(new_message(16'h0732, {16'h5BC9, 16'(k), 32'(random.next())}, random.below(29),
                       (k == 0) ? FAULT_CRC : FAULT_MAC));
    end
    for (int k = 0; k < 20; k++) begin
      listed.push_back(new_message(16'h0732, {16'h5BCA, 16'(k), 32'(random.next())}, random.below(29)));
      send(listed[k], (k == 0) ? 0 : 6);
    end
    wait_frames_sent();
    cycles(100);
    if (first.completion_seen) begin
      fail("held search: the drain completed while host_wready was low");
    end
    expect_space("held search", listed_before, aborted_before, 20, 0);

    host.wready_low_until = cycle;
    wait_quiet();
    record_events = 1'b0;
    events_seen.delete();
    event_cycles.delete();
    if (!first.completion_seen || !second.completion_seen) begin
      fail($sformatf("held search: claims completed %0d and %0d after host_wready rose", first.completion_seen,
                     second.completion_seen));
    end
    if (total_errors() == errors_before) begin
      sweep_listed(listed, "held search");
    end
    close_round(errors_before, "held search", failures);
  endtask

  // 254 listed messages that nothing claims
  task automatic list_nearly_full(bit [15:0] source, bit [15:0] tag, int unsigned most_bytes,
                                  ref rxm_message listed[$]);
    for (int k = 0; k < UNEXPECTED_ENTRIES - 2; k++) begin
      listed.push_back(new_message(source, {tag, 16'(k), 32'(random.next())}, random.below(most_bytes + 1)));
      send(listed[k]);
    end
    wait_quiet();
  endtask

  // A frame of three beats as sent takes the 255th entry at its lookup and gives it back when it
  // fails at its end. Two good messages follow it without an idle cycle, and the second of them
  // is the 256th message.
  task automatic space_behind_take_back(int fault, int unsigned length, string label);
    rxm_message listed[$];
    rxm_message failing;
    rxm_message following[2];
    rxm_message extra;
    rxm_tb_command claims[2];
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    events_seen.delete();
    event_cycles.delete();
    list_nearly_full(16'h0791, 16'h5C10, 2, listed);

    failing = new_message(16'h0792, {16'h5C11, 48'(random.next())}, length, fault);
    if (fault == FAULT_SHORT) begin
      failing.short_beats = 3;
      failing.short_user = 1'b0;
      failing.build(random.next());
    end
    if (failing.beat_count() != 3) begin
      fail($sformatf("%s: the failing frame has %0d beats, not 3", label, failing.beat_count()));
      return;
    end
    foreach (following[k]) begin
      following[k] = new_message(16'h0792, {16'h5C12, 16'(k), 32'(random.next())}, random.below(29));
    end
    read_space(listed_before, aborted_before);
    send(failing);
    send(following[0]);
    send(following[1]);
    wait_quiet();
    expect_space($sformatf("%s, two behind the take-back", label), listed_before, aborted_before, 2, 0);
    foreach (following[k]) begin
      if (following[k].aborted) begin
        fail($sformatf("%s: message %0d of %0d behind the take-back aborted with reason %0d", label,
                       UNEXPECTED_ENTRIES - 1 + k, UNEXPECTED_ENTRIES, following[k].abort_reason));
      end
    end
    if (total_errors() > errors_before) begin
      return;
    end

    // list full
    extra = new_message(16'h0792, {16'h5C13, 48'(random.next())}, random.below(3));
    read_space(listed_before, aborted_before);
    send(extra);
    wait_quiet();
    expect_space($sformatf("%s, a 257th message", label), listed_before, aborted_before, 0, 1);
    if (!extra.aborted) begin
      fail($sformatf("%s: a 257th message found room in the list", label));
    end

    foreach (following[k]) begin
      bit [39:0] address;
      address = allocate(64, 0);
      claims[k] = append_command(1'b1, 1'b0, following[k].source, following[k].match_bits, 64'd0, address, 64);
      issue(claims[k]);
    end
    wait_replies();
    wait_quiet();
    foreach (following[k]) begin
      if (reply_status(claims[k]) != APPEND_CLAIMED || !following[k].completion_seen) begin
        fail($sformatf("%s: append for message %0d answered %0d, completion %0d", label,
                       UNEXPECTED_ENTRIES - 1 + k, reply_status(claims[k]), following[k].completion_seen));
      end
    end
    if (total_errors() == errors_before) begin
      sweep_listed(listed, label);
    end
  endtask

  task automatic space_last_entries(ref int failures);
    int faults[3] = '{FAULT_CRC, FAULT_MAC, FAULT_SHORT};
    int lengths[3][2] = '{'{33, 60}, '{45, 59}, '{68, 90}};
    string names[3] = '{"bad CRC", "mac_tuser", "early mac_tlast"};
    int errors_before;
    errors_before = total_errors();
    record_events = 1'b1;
    foreach (faults[f]) begin
      foreach (lengths[f][j]) begin
        space_behind_take_back(faults[f], lengths[f][j], $sformatf("256th entry, %s at %0d bytes", names[f],
                                                                   lengths[f][j]));
        if (total_errors() > errors_before) begin
          break;
        end
      end
      if (total_errors() > errors_before) begin
        break;
      end
    end
    record_events = 1'b0;
    events_seen.delete();
    event_cycles.delete();
    close_round(errors_before, "256th entry behind a take-back", failures);
  endtask

  // The search of a managed-offset receive claims the first of two messages, whose drain stalls
  // at the host, and holds at the second, the tail of a full list, until that drain is done. A new
  // message arrives meanwhile and must take the entry that the first one gave back.
  task automatic space_tail_claim(int delay, string label);
    rxm_message listed[$];
    rxm_message first;
    rxm_message tail;
    rxm_message newest;
    rxm_tb_command command;
    rxm_tb_command claim;
    bit [63:0] bits;
    bit [39:0] buffer;
    bit [31:0] listed_before;
    bit [31:0] aborted_before;
    int errors_before;
    errors_before = total_errors();
    events_seen.delete();
    event_cycles.delete();
    host.written.delete();
    list_nearly_full(16'h0793, 16'h5C14, 0, listed);
    bits = {16'h5C15, 16'(delay), 32'(random.next())};
    first = new_message(16'h0794, bits, 1280);
    tail = new_message(16'h0794, bits, 8);
    send(first);
    send(tail);
    wait_quiet();
    read_space(listed_before, aborted_before);

    // first drain held at the host
    host.wready_low_from = cycle;
    host.wready_low_until = cycle + 1000000;
    buffer = allocate(4000, 0);
    host.watched_base = 64'(buffer);
    host.watched_size = 4000;
    host.watched_bytes = 0;
    command = append_command(1'b0, 1'b0, first.source, bits, 64'd0, buffer, 4000);
    issue(command);
    wait_accepted(command);
    cycles(delay);

    newest = new_message(16'h0795, {16'h5C16, 16'(delay), 32'(random.next())}, random.below(29));
    send(newest);
    wait_frames_sent();
    cycles(40);
    if (first.completion_seen) begin
      fail($sformatf("%s: the first claim completed while host_wready was low", label));
    end
    host.wready_low_until = cycle;
    wait_quiet();

    $display("%s: reply %0d, completions %0d and %0d, %0d bytes written to the buffer", label,
             reply_status(command), first.completion_seen, tail.completion_seen, host.watched_bytes);
    if (host.watched_bytes != first.length + tail.length) begin
      fail($sformatf("%s: %0d bytes written to the buffer at %h, expected %0d, each claimed byte once", label,
                     host.watched_bytes, buffer, first.length + tail.length));
    end
    host.watched_size = 0;
    if (reply_status(command) != APPEND_POSTED || !first.completion_seen || !tail.completion_seen) begin
      fail($sformatf("%s: append answered %0d, completions %0d and %0d", label, reply_status(command),
                     first.completion_seen, tail.completion_seen));
    end
    expect_space($sformatf("%s, a message during the drain", label), listed_before, aborted_before, 1, 0);
    if (total_errors() > errors_before) begin
      return;
    end

    claim = append_command(1'b1, 1'b0, newest.source, newest.match_bits, 64'd0, allocate(64, 0), 64);
    issue(claim);
    wait_replies(2000);
    wait_quiet(4000);
    if (reply_status(claim) != APPEND_CLAIMED || !newest.completion_seen) begin
      fail($sformatf("%s: append for the message in the freed entry answered %0d, completion %0d", label,
                     reply_status(claim), newest.completion_seen));
    end
    if (command.receive != null && command.receive.live) begin
      unlink(command.receive.handle);
      wait_quiet(4000);
    end
    if (total_errors() == errors_before) begin
      sweep_listed(listed, label);
    end
  endtask

  task automatic space_full_tail(ref int failures);
    int errors_before;
    errors_before = total_errors();
    record_events = 1'b1;
    host.single_writes = 1'b1;
    for (int delay = 1500; delay <= 2500; delay += 500) begin
      space_tail_claim(delay, $sformatf("tail of a full list, %0d cycles", delay));
      if (total_errors() > errors_before) begin
        break;
      end
    end
    host.single_writes = 1'b0;
    record_events = 1'b0;
    events_seen.delete();
    event_cycles.delete();
    close_round(errors_before, "claim of the tail of a full list", failures);
  endtask

  task automatic test_unexpected_space();
    int failures;
    int errors_before;
    cycle_limit = 400000;
    failures = 0;
    bring_up();
    begin_case("claims out of arrival order");
    space_claim_rounds("claims behind the head", 24, 1000, 16'h0720, 1'b1, 16'h5BAD,
                       "the list and the buffer nearly empty", failures);
    begin_case("space freed by aborts");
    space_after_aborts(failures);
    begin_case("list entries");
    space_claim_rounds("list entries", 270, 0, 16'h0725, 1'b0, 16'h5BB0, "two entries listed", failures);
    begin_case("claimed between listed beats");
    space_claimed_between(failures);
    begin_case("short aborts back to back");
    space_short_aborts(failures);
    begin_case("aborts during a held search");
    space_held_search(failures);
    begin_case("scattered space");
    space_scattered(failures);
    begin_case("writer marks");
    space_writer_marks(failures);
    begin_case("one-beat frames");
    space_header_only(failures);
    begin_case("one-beat frame in a full list");
    space_header_only_full(failures);
    begin_case("after a reset");
    space_after_reset(failures);
    begin_case("rollback of a message without beats, buffer full");
    errors_before = total_errors();
    links_zero_rollback_full();
    close_round(errors_before, "rollback without beats", failures);
    begin_case("aborts back to back, then a claim");
    errors_before = total_errors();
    links_aborts_then_claim();
    close_round(errors_before, "aborts then a claim", failures);
    begin_case("claim beside an abort");
    errors_before = total_errors();
    links_claim_beside_abort();
    close_round(errors_before, "claim beside an abort", failures);
    begin_case("abort with nothing behind it");
    errors_before = total_errors();
    links_abort_alone();
    close_round(errors_before, "abort with nothing behind", failures);
    begin_case("one-beat frames at line rate");
    errors_before = total_errors();
    links_short_frames();
    close_round(errors_before, "one-beat frames at line rate", failures);
    begin_case("core reset during a drain");
    errors_before = total_errors();
    links_reset_in_drain();
    close_round(errors_before, "reset during a drain", failures);
    begin_case("256th entry behind a take-back");
    space_last_entries(failures);
    begin_case("claim of the tail of a full list");
    space_full_tail(failures);
    check_counters();
    begin_case("random traffic at a full list");
    errors_before = total_errors();
    full_list_traffic();
    close_round(errors_before, "random traffic at a full list", failures);
    $display("unexpected space: %0d of 20 cases failed", failures);
  endtask

  // An unlink of a use-once receive against the header of a two-beat message that consumes it.
  // Without an append ahead, offset is the unlink's transfer cycle minus the header cycle. Behind
  // an append, offset is the delay of the frame after both commands are queued.
  task automatic unlink_round(bit to_list, int offset, int unsigned length, bit behind_append,
                              ref int took, ref int missed, ref int failures);
    rxm_receive receive;
    rxm_message message;
    rxm_tb_command command;
    bit [63:0] bits;
    int handle;
    int status;
    int errors_before;
    string label;
    string place;
    place = to_list ? "wildcard" : "table";
    label = $sformatf("unlink of a %s receive, offset %0d, %0d bytes", place, offset, length);
    if (behind_append) begin
      label = $sformatf("unlink of a %s receive behind an append, offset %0d, %0d bytes", place, offset, length);
    end
    bits = {16'hC0DE, 7'd0, behind_append, 8'(offset + 16), 32'(random.next())};
    post(receive, 1'b1, 1'b0, 16'h0730, bits, to_list ? 64'h0000_0000_0000_000F : 64'd0, 64,
         random.below(32));
    errors_before = total_errors();
    message = new_message(16'h0730, bits, length);
    command = unlink_command(receive.handle);
    if (behind_append) begin
      issue(append_command(1'b1, 1'b0, 16'h0731, {16'hC0DF, 16'(offset), 32'(random.next())}, 64'd0,
                           allocate(64, 0), 64));
      issue(command);
      cycles(offset);
      send(message);
    end else if (offset >= 0) begin
      send(message);
      cycles(offset);
      issue(command);
    end else begin
      issue(command);
      cycles(-offset);
      send(message);
    end
    wait_quiet(3000);
    if (!behind_append && command.accept_cycle - message.header_cycle != offset) begin
      fail($sformatf("%s: unlink taken %0d cycles after the header", label,
                     command.accept_cycle - message.header_cycle));
    end
    handle = completion_handle(message);
    status = reply_status(command);
    if (handle == receive.handle && status == UNLINK_UNLINKED) begin
      fail($sformatf("%s: completion on handle %h and the unlink answered UNLINKED (header at cycle %0d, unlink at %0d)",
                     label, handle, message.header_cycle, command.accept_cycle));
    end
    if (handle == receive.handle) begin
      took++;
    end else begin
      missed++;
    end
    close_round(errors_before, label, failures);
  endtask

  task automatic contention_unlink(ref int failures);
    int took;
    int missed;
    int failed;
    took = 0;
    missed = 0;
    failed = 0;
    record_events = 1'b1;
    for (int place = 0; place < 2; place++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        unlink_round(place == 1, offset, 0, 1'b0, took, missed, failed);
        unlink_round(place == 1, offset, random.between(1, 27), 1'b0, took, missed, failed);
        unlink_round(place == 1, offset, 28, 1'b0, took, missed, failed);
      end
      for (int offset = 0; offset <= 12; offset++) begin
        unlink_round(place == 1, offset, random.between(0, 28), 1'b1, took, missed, failed);
      end
    end
    $display("unlink against a consuming header: %0d rounds, message took the receive in %0d, unlink first in %0d, %0d failed",
             took + missed, took, missed, failed);
    if (failed > 0) begin
      failures++;
    end
    sweep_unexpected();
    unlink_all();
  endtask

  // notices behind a completion that waits for a stalled event port
  task automatic contention_notices(ref int failures);
    rxm_receive receives[18];
    rxm_message unmatched[20];
    bit [31:0] unexpected_before;
    bit [31:0] unexpected_after;
    bit [31:0] resource_before;
    bit [31:0] resource_after;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    int delivered;
    int errors_before;
    errors_before = total_errors();
    for (int k = 0; k < 18; k++) begin
      post(receives[k], 1'b1, 1'b0, 16'h0740, {16'hC0E0, 16'(k), 32'(random.next())}, 64'd0, 64);
    end
    read_register(REG_CNT_UNEXPECTED, unexpected_before);
    read_register(REG_CNT_ABORT_RESOURCE, resource_before);
    read_register(REG_CNT_NOTICE_DROPPED, dropped_before);
    record_events = 1'b1;
    model.event_stress = 1'b1;
    evt_low_until = cycle + 1000000;
    cycles(2);
    for (int k = 0; k < 18; k++) begin
      send(message_for(receives[k], 50), 1);
    end
    for (int k = 0; k < 20; k++) begin
      unmatched[k] = new_message(16'h0741, {16'hC0E1, 16'(k), 32'(random.next())}, 10);
      send(unmatched[k], 1);
    end
    wait_frames_sent();
    cycles(300);
    calm();
    wait_quiet(5000);
    read_register(REG_CNT_UNEXPECTED, unexpected_after);
    read_register(REG_CNT_ABORT_RESOURCE, resource_after);
    read_register(REG_CNT_NOTICE_DROPPED, dropped_after);
    delivered = 0;
    foreach (unmatched[k]) begin
      if (notice_recorded(unmatched[k], EVT_UNEXPECTED)) begin
        delivered++;
      end
    end
    $display("notices behind a completion: CNT_UNEXPECTED +%0d, CNT_ABORT_RESOURCE +%0d, %0d notices delivered, CNT_NOTICE_DROPPED +%0d",
             unexpected_after - unexpected_before, resource_after - resource_before, delivered,
             dropped_after - dropped_before);
    if (unexpected_after - unexpected_before != 20 || resource_after != resource_before ||
        delivered + (dropped_after - dropped_before) != 20) begin
      fail("notices behind a completion: 20 messages must be listed, none aborted, and every notice delivered or counted as dropped");
    end
    if (total_errors() == errors_before) begin
      sweep_unexpected();
    end
    close_round(errors_before, "notices behind a completion", failures);
  endtask

  task automatic test_contention();
    int failures;
    failures = 0;
    bring_up();
    begin_case("unlink against a consuming header");
    contention_unlink(failures);
    begin_case("notices behind a waiting completion");
    contention_notices(failures);
    check_counters();
    $display("contention: %0d of 2 cases failed", failures);
  endtask

  // time from the last clk_core edge to a moment a given time from now, in clk_core periods
  function automatic real core_phase(realtime ahead);
    real lead;
    lead = ($realtime + ahead - core_edge_time) / core_edge_period;
    return lead - $floor(lead);
  endfunction

  // clk_core negedges to wait from now so that a command issued then starts its transfer offset
  // cycles after the first clk_core edge that samples a request rising a given time from now
  function automatic int command_start(realtime ahead, int offset);
    int request_edge;
    int first_negedge;
    request_edge = int'($floor(($realtime + ahead - core_edge_time) / core_edge_period)) + 1;
    first_negedge = (core_phase(0.0) < 0.5) ? 0 : 1;
    return offset + request_edge - first_negedge - 1;
  endfunction

  task automatic check_sequence(string label);
    bit [31:0] low_word;
    bit [31:0] high_word;
    longint unsigned value;
    longint unsigned low;
    longint unsigned high;
    read_register(REG_SEQ_LO, low_word);
    read_register(REG_SEQ_HI, high_word);
    value = {high_word[12:0], low_word};
    model.sequence_range(low, high);
    if (value < low || value > high) begin
      fail($sformatf("%s: SEQ reads %h, expected %h to %h", label, value, low, high));
    end
  endtask

  // A HASH_SEED write (load 0) or a SEQ_LOAD_HI load (load 1) whose request rises at a clk_reg
  // edge in the given quarter of the clk_core period, against an exact use-once append whose
  // first transfer comes offset clk_core cycles after the request is first sampled. The request
  // is pushed four clk_reg cycles ahead so that the append can go first.
  task automatic register_race_round(bit load, int phase, int offset, ref int achieved, ref int carried,
                                     ref int failures);
    rxm_tb_register access;
    rxm_tb_command command;
    rxm_message message;
    bit [63:0] bits;
    bit [7:0] seed_value;
    longint unsigned load_value;
    bit [31:0] status;
    int start;
    int errors_before;
    string label;
    string kind;
    errors_before = total_errors();
    kind = load ? "sequence load" : "seed write";
    bits = {16'h5EED, 7'd0, load, 8'(phase), 32'(random.next())};
    seed_value = model.seed ^ 8'(random.between(1, 255));
    load_value = random.next() & SEQ_MASK;
    if (load) begin
      write_register(REG_SEQ_LOAD_LO, load_value[31:0]);
    end
    command = append_command(1'b1, 1'b0, 16'h0750, bits, 64'd0, allocate(64, 0), 64);
    access = new;
    access.write = 1'b1;
    access.address = load ? REG_SEQ_LOAD_HI : REG_HASH_SEED;
    access.wdata = load ? {19'd0, load_value[44:32]} : {24'd0, seed_value};
    do begin
      @(negedge clk_reg);
    end while (int'($floor(core_phase(4.5 * reg_period_ns) * 4.0)) != phase);
    start = command_start(4.5 * reg_period_ns, offset);
    fork
      begin
        repeat (4) @(negedge clk_reg);
        register_queue.push_back(access);
      end
      begin
        repeat (start) @(negedge clk_core);
        issue(command);
      end
    join
    while (!access.done) begin
      @(negedge clk_reg);
    end
    wait_accepted(command);
    wait_replies();
    achieved = int'(command.first_cycle - request_cycle);
    label = $sformatf("%s against an append, phase %0d (clk_reg rise %0.2f ns after clk_core), offset %0d", kind,
                      phase, request_lead, achieved);

    read_register(REG_STATUS, status);
    model.learn_register_race(status);
    carried = load ? !status[2] : !status[1];
    if (status[1] != model.seed_rejected || status[2] != model.seq_rejected) begin
      fail($sformatf("%s: STATUS reads %h, seed_rejected %0d and seq_rejected %0d expected", label, status,
                     model.seed_rejected, model.seq_rejected));
    end
    if (load) begin
      check_sequence(label);
    end else begin
      read_register(REG_HASH_SEED, status);
      if (status != {24'd0, model.seed}) begin
        fail($sformatf("%s: HASH_SEED reads %h, expected %h (seed_rejected %0d)", label, status, model.seed,
                       model.seed_rejected));
      end
    end

    // a later message must find the receive
    message = new_message(16'h0750, bits, random.between(0, 28));
    send(message);
    wait_quiet(3000);
    if (command.receive == null || completion_handle(message) < 0 || completion_handle(message) >= 'h800) begin
      fail($sformatf("%s: the message with the receive's bits did not reach it (completion handle %h)", label,
                     completion_handle(message)));
    end
    if (model.seed_rejected || model.seq_rejected) begin
      write_register(REG_STATUS, 32'h0000_0006);
    end
    close_round(errors_before, label, failures);
  endtask

  // every offset from -4 to 24 at three phases, each round aimed at the first offset not reached yet
  task automatic register_race_sweep(bit load, ref int failures);
    bit reached[3][29];
    int rounds;
    int carried_count;
    int failed;
    int missing;
    string kind;
    kind = load ? "sequence load" : "seed write";
    rounds = 0;
    carried_count = 0;
    failed = 0;
    record_events = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        int target;
        int achieved;
        int carried;
        target = -5;
        for (int k = 28; k >= 0; k--) begin
          if (!reached[phase][k]) begin
            target = k - 4;
          end
        end
        if (target < -4) begin
          break;
        end
        register_race_round(load, phase, target, achieved, carried, failed);
        rounds++;
        carried_count += carried;
        if (achieved >= -4 && achieved <= 24) begin
          reached[phase][achieved + 4] = 1'b1;
        end
      end
    end
    missing = 0;
    foreach (reached[p, k]) begin
      if (!reached[p][k]) begin
        missing++;
      end
    end
    $display("%s against an append: %0d rounds, %0d carried out, %0d rejected, %0d failed, %0d of 87 offsets and phases not reached",
             kind, rounds, carried_count, rounds - carried_count, failed, missing);
    if (missing > 0) begin
      fail($sformatf("%0d of 87 offsets and phases not reached", missing));
    end
    if (failed > 0) begin
      failures++;
    end
  endtask

  task automatic test_register_race();
    int failures;
    cycle_limit = 150000;
    failures = 0;
    bring_up();
    begin_case("seed write against an append");
    register_race_sweep(1'b0, failures);
    begin_case("sequence load against an append");
    register_race_sweep(1'b1, failures);
    check_counters();
    $display("register race: %0d of 2 cases failed", failures);
  endtask

  task automatic end_on_failure(int errors_before, string label);
    if (total_errors() > errors_before) begin
      $display("[%0d] failed at %s", cycle, label);
      finish_run();
    end
  endtask

  // An unlink of a managed-offset receive against a two-beat message to it, with the header from
  // eight cycles before to eight cycles after the unlink's transfer (MC-13). A header that meets
  // the receive is decided before it shows in the tracker, so an unlink that misses it would reply
  // UNLINKED ahead of its write. The model takes the unlink at its transfer and the lookup two
  // cycles after the header. The interface does not give the unlink's latency, so offsets -2 to 0,
  // where either outcome is correct, are left out.
  task automatic case_unlink_race();
    for (int place = 0; place < 2; place++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        rxm_receive receive;
        rxm_message message;
        rxm_tb_command command;
        bit [63:0] bits;
        int errors_before;
        string kind;
        if (offset >= -2 && offset <= 0) begin
          continue;
        end
        kind = "table";
        if (place == 1) begin
          kind = "wildcard";
        end
        bits = {16'hE1E1, 8'(place), 8'(offset + 8), 32'(random.next())};
        post(receive, 1'b0, 1'b0, 16'h0131, bits, place == 1 ? 64'h0000_0000_0000_000F : 64'd0, 1024,
             random.below(32));
        errors_before = total_errors();
        message = message_for(receive, random.between(1, 28));
        command = unlink_command(receive.handle);
        if (offset >= 0) begin
          issue(command);
          cycles(offset);
          send(message);
        end else begin
          send(message);
          cycles(-offset);
          issue(command);
        end
        wait_quiet();
        if (message.header_cycle - command.accept_cycle != offset) begin
          fail($sformatf("unlink race: header %0d cycles after the unlink, planned %0d",
                         message.header_cycle - command.accept_cycle, offset));
        end
        end_on_failure(errors_before, $sformatf("%s receive, header %0d cycles after the unlink", kind, offset));
        sweep_unexpected();
      end
    end
  endtask

  task automatic test_unlink_race();
    bring_up();
    begin_case("unlink race");
    case_unlink_race();
    check_counters();
  endtask

  // Appends at full rate beside back-to-back two-beat messages that go round several managed-offset
  // receives. Each commit queues a write-back, and every SRAM cycle that a lookup leaves free is
  // wanted by either an append write or a write-back, so the write-backs of all the receives must
  // still land or stay visible until the next message to the same receive.
  task automatic case_write_back_overflow();
    for (int count = 4; count <= 6; count++) begin
      rxm_receive receives[$];
      int errors_before;
      begin_case($sformatf("write-back overflow, %0d managed-offset receives", count));
      for (int k = 0; k < count; k++) begin
        rxm_receive receive;
        post(receive, 1'b0, 1'b0, 16'h0132, {16'hE2E2, 8'(count), 8'(k), 32'(random.next())}, 64'd0, 4096,
             random.below(32));
        receives.push_back(receive);
      end
      errors_before = total_errors();
      host.single_writes = 1'b1;
      host.written.delete();
      for (int k = 0; k < 48; k++) begin
        issue(append_command(1'b1, 1'b0, 16'h0133, {16'hE3E3, 8'(count), 8'(k), 32'(random.next())}, 64'd0,
                             allocate(256, 0), 256));
      end
      for (int k = 0; k < 48; k++) begin
        send(message_for(receives[k % count], random.between(1, 28)));
      end
      wait_quiet();
      host.single_writes = 1'b0;
      end_on_failure(errors_before, $sformatf("%0d managed-offset receives", count));
      unlink_all();
    end
  endtask

  task automatic test_write_back_overflow();
    bring_up();
    case_write_back_overflow();
    check_counters();
  endtask

  // list links and overflow beat links
  task automatic links_zero_rollback_full();
    rxm_message listed[16];
    rxm_message zero;
    rxm_message later;
    foreach (listed[k]) begin
      listed[k] = new_message(16'h0731, {16'h5BC1, 16'(k), 32'(random.next())}, 1024);
      send(listed[k]);
    end
    wait_quiet();
    zero = new_message(16'h0732, {16'h5BC2, 48'(random.next())}, 0, FAULT_CRC);
    send(zero);
    wait_quiet();
    claim_listed(listed[5], "zero rollback");
    later = new_message(16'h0733, {16'h5BC3, 48'(random.next())}, 64);
    send(later);
    wait_quiet();
    sweep_unexpected();
    foreach (listed[k]) begin
      if (!listed[k].completion_seen) begin
        fail($sformatf("zero rollback: listed message %0d not claimed", k));
      end
    end
  endtask

  task automatic links_aborts_then_claim();
    rxm_message first;
    rxm_message second;
    rxm_message third;
    rxm_message fourth;
    first = new_message(16'h0741, {16'h5BC4, 48'(random.next())}, 8, FAULT_CRC);
    second = new_message(16'h0742, {16'h5BC5, 48'(random.next())}, 8, FAULT_CRC);
    send(first);
    send(second);
    wait_quiet();
    third = new_message(16'h0743, {16'h5BC6, 48'(random.next())}, 8, FAULT_CRC);
    fourth = new_message(16'h0744, {16'h5BC7, 48'(random.next())}, 20);
    send(third);
    send(fourth);
    wait_quiet();
    claim_listed(fourth, "unlink and rollback");
    sweep_unexpected();
  endtask

  task automatic links_claim_beside_abort();
    int first_delay;
    int last_delay;
    int delay_step;
    bit bad_behind;
    bit with_anchor;
    bad_behind = $test$plusargs("bad_behind");
    with_anchor = $test$plusargs("anchor");
    first_delay = 0;
    last_delay = 160;
    delay_step = 4;
    void'($value$plusargs("first=%d", first_delay));
    void'($value$plusargs("last=%d", last_delay));
    void'($value$plusargs("step=%d", delay_step));
    for (int delay = first_delay; delay <= last_delay; delay += delay_step) begin
      rxm_message big;
      rxm_message follower;
      rxm_message aborted;
      rxm_message behind;
      rxm_tb_command command;
      bit [63:0] bits;
      int errors_before;
      errors_before = total_errors();
      bits = {16'h5BD0, 16'(delay), 32'(random.next())};
      big = new_message(16'h0751, bits, 2000);
      follower = new_message(16'h0751, bits, 100);
      if (with_anchor) begin
        send(new_message(16'h0753, {16'h5BD3, 16'(delay), 32'(random.next())}, 20));
      end
      send(big);
      send(follower);
      wait_quiet();
      command = append_command(1'b0, 1'b0, 16'h0751, bits, 64'd0, allocate(8000, 0), 8000);
      issue(command);
      cycles(delay);
      aborted = new_message(16'h0752, {16'h5BD1, 16'(delay), 32'(random.next())}, 0, FAULT_CRC);
      behind = new_message(16'h0752, {16'h5BD2, 16'(delay), 32'(random.next())}, 0,
                           bad_behind ? FAULT_CRC : FAULT_NONE);
      send(aborted);
      send(behind);
      wait_quiet();
      if (command.receive != null && command.receive.live) begin
        unlink(command.receive.handle);
        wait_quiet();
      end
      if (bad_behind) begin
        rxm_receive receive;
        post(receive, 1'b1, 1'b0, aborted.source, aborted.match_bits, 64'd0, 64);
        wait_quiet(3000);
        if (receive != null && receive.live) begin
          unlink(receive.handle);
          wait_quiet();
        end
      end else begin
        claim_listed(behind, $sformatf("claim beside unlink, delay %0d", delay));
      end
      if (with_anchor) begin
        rxm_message later[6];
        foreach (later[k]) begin
          later[k] = new_message(16'h0754, {16'h5BD4, 16'(delay), 16'(k), 16'(random.next())}, 40);
          send(later[k]);
        end
        wait_quiet();
        sweep_unexpected();
        foreach (later[k]) begin
          if (!later[k].completion_seen) begin
            fail($sformatf("claim beside unlink, delay %0d: message %0d listed after the round was not claimed", delay, k));
          end
        end
      end
      if (total_errors() > errors_before) begin
        $display("[%0d] claim beside unlink failed at delay %0d", cycle, delay);
        break;
      end
    end
  endtask

  task automatic links_abort_alone();
    rxm_message first;
    rxm_message header;
    rxm_message third;
    rxm_receive receive;
    rxm_tb_command command;
    first = new_message(16'h0761, {16'h5BE1, 48'(random.next())}, 8, FAULT_CRC);
    header = header_only(16'h0762, {16'h5BE2, 48'(random.next())}, 8);
    third = new_message(16'h0763, {16'h5BE3, 48'(random.next())}, 8, FAULT_CRC);
    send(first);
    send(header);
    send(third);
    wait_quiet();
    command = append_command(1'b1, 1'b0, header.source, header.match_bits, 64'd0, allocate(64, 0), 64);
    issue(command);
    wait_replies(3000);
  endtask

  task automatic links_short_frames();
    for (int round = 0; round < 8; round++) begin
      send(new_message(16'h0771, {16'h5BF1, 16'(round), 32'(random.next())}, 100));
      send(header_only(16'h0771, {16'h5BF2, 16'(round), 32'(random.next())}, 300));
      send(header_only(16'h0771, {16'h5BF3, 16'(round), 32'(random.next())}, 64));
      send(new_message(16'h0771, {16'h5BF4, 16'(round), 32'(random.next())}, 20));
      send(new_message(16'h0771, {16'h5BF5, 16'(round), 32'(random.next())}, 8, FAULT_CRC));
      send(new_message(16'h0771, {16'h5BF6, 16'(round), 32'(random.next())}, 40));
      send(header_only(16'h0771, {16'h5BF7, 16'(round), 32'(random.next())}, 0));
      send(new_message(16'h0771, {16'h5BF8, 16'(round), 32'(random.next())}, 0, FAULT_MAC));
      send(new_message(16'h0771, {16'h5BF9, 16'(round), 32'(random.next())}, 500));
      wait_quiet();
    end
    sweep_unexpected();
    fill_space("short frames", 1'b0);
  endtask

  task automatic links_reset_in_drain();
    for (int delay = 0; delay < 60; delay += 3) begin
      rxm_tb_command command;
      for (int k = 0; k < 6; k++) begin
        send(new_message(16'h0781, {16'h5C01, 16'(delay), 16'(k), 16'(random.next())}, 40 + 300 * k));
      end
      wait_quiet();
      command = append_command(1'b0, 1'b1, 16'd0, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF, allocate(8000, 0), 8000);
      issue(command);
      send(new_message(16'h0782, {16'h5C02, 16'(delay), 32'(random.next())}, 200));
      send(new_message(16'h0782, {16'h5C03, 16'(delay), 32'(random.next())}, 8, FAULT_CRC));
      cycles(delay);
      core_reset();
      wait_ready();
      cycles(4);
      fill_space($sformatf("reset in drain, delay %0d", delay), 1'b0);
      wait_quiet();
    end
  endtask


  // full unexpected list under random traffic
  localparam bit [15:0] FULL_LISTED_TAG = 16'hF1A5;
  localparam bit [15:0] FULL_POSTED_TAG = 16'hF1A6;
  localparam int FULL_GROUPS = 40;
  localparam int FULL_PHASES = 10;
  localparam int FULL_BURSTS = 260;
  localparam int APPEND_WAIT_LIMIT = 10000;

  rxm_message full_stretch[$];
  rxm_message matched_sent[$];
  rxm_message last_listed;
  rxm_receive claimers[int];
  rxm_receive unlink_target;
  bit full_running = 1'b0;
  bit traffic_done = 1'b0;
  int full_mode;
  int full_fault_percent;
  int full_overrun_percent;
  longint wready_low_total = 0;
  longint append_wait_most = 0;
  longint cycles_full = 0;
  longint cycles_nearly_full = 0;
  longint cycles_beats_full = 0;
  int resource_checked = 0;
  int full_claims = 0;
  int full_unlinks = 0;
  int full_stalls = 0;

  // no live, queued or unanswered receive takes these bits
  function automatic bit free_key(bit [15:0] source, bit [63:0] bits);
    rxm_receive pending_receives[$];
    if (matches_live(source, bits)) begin
      return 1'b0;
    end
    queued_receives(pending_receives);
    foreach (model.commands[i]) begin
      if (model.commands[i].opcode == OP_APPEND) begin
        pending_receives.push_back(model.commands[i].receive);
      end
    end
    foreach (pending_receives[i]) begin
      if (pending_receives[i].accepts(source, bits)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a frame queued or on its way that a receive would take, other than one already listed
  function automatic bit unlisted_match(rxm_receive probe);
    rxm_message coming[$];
    coming = frames_in_flight();
    foreach (coming[i]) begin
      if (probe.accepts(coming[i].source, coming[i].match_bits) &&
          !(coming[i].looked_up && coming[i].unexpected && coming[i].winner == null)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one wildcard entry stays free for the sweep, and every unanswered append may take a place
  function automatic bit append_room(bit [63:0] bits, bit [63:0] ignore);
    int unanswered;
    unanswered = unanswered_appends();
    if (ignore != 0 || model.set_live(set_hash(bits, model.seed), null) + unanswered >= WAY_COUNT) begin
      if (model.wildcard_live(null) + unanswered + 1 >= model.wildcard_depth) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit stall_near();
    return cycle <= host.wready_low_until + 64;
  endfunction

  function automatic bit matched_in_flight();
    while (matched_sent.size() > 0 && matched_sent[0].ended) begin
      void'(matched_sent.pop_front());
    end
    return matched_sent.size() > 0;
  endfunction

  function automatic int unexpected_length();
    int choice;
    choice = random.below(100);
    case (full_mode)
      0: begin
        if (choice < 50) begin
          return 0;
        end
        return (choice < 90) ? random.between(1, 28) : random.between(29, 96);
      end
      1: begin
        if (choice < 40) begin
          return random.between(700, 2048);
        end
        return (choice < 70) ? random.below(29) : random.between(29, 400);
      end
      default: begin
        if (choice < 10) begin
          return random.between(500, 2048);
        end
        return (choice < 70) ? random.below(29) : random.between(29, 300);
      end
    endcase
  endfunction

  task automatic full_unexpected(int gap);
    rxm_message message;
    bit [15:0] source;
    bit [63:0] bits;
    bit twin;
    twin = last_listed != null && random.chance(30);
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (twin && attempt == 0) begin
        source = last_listed.source;
        bits = last_listed.match_bits;
      end else begin
        source = source_pool[random.below(4)];
        bits = {FULL_LISTED_TAG, 16'(random.below(FULL_GROUPS)), 32'(random.next())};
      end
      if (free_key(source, bits) && model.message_allowed(source, bits) && !shares_receive(source, bits)) begin
        message = new_message(source, bits, unexpected_length());
        send(message, gap);
        full_stretch.push_back(message);
        last_listed = message;
        return;
      end
    end
  endtask

  // Failed frames mostly have three beats or more, so that they are listed and taken back.
  task automatic full_failing(int gap);
    rxm_message message;
    bit [15:0] source;
    bit [63:0] bits;
    int unsigned length;
    source = source_pool[random.below(4)];
    bits = {FULL_LISTED_TAG, 16'(random.below(FULL_GROUPS)), 32'(random.next())};
    if (!free_key(source, bits) || !model.message_allowed(source, bits)) begin
      return;
    end
    length = random.chance(70) ? random.between(33, 120) : random.below(2049);
    if (random.chance(12)) begin
      message = header_only(source, bits, length);
    end else begin
      message = new_message(source, bits, length, random.between(FAULT_MAC, FAULT_KEEP_LESS));
    end
    send(message, gap);
    full_stretch.push_back(message);
  endtask

  // a fault-free message to a posted receive, never near a host_wready stall
  task automatic full_matched(int gap);
    rxm_receive found[$];
    rxm_receive target;
    rxm_message message;
    if (stall_near()) begin
      return;
    end
    foreach (model.receives[i]) begin
      rxm_receive receive;
      receive = model.receives[i];
      if (receive.live && receive.handle >= 0 && receive.match_bits[63:48] == FULL_POSTED_TAG &&
          !receive.unlink_outstanding && receive != unlink_target && receive.pending == 0 &&
          receive.unresolved == 0) begin
        found.push_back(receive);
      end
    end
    if (found.size() == 0) begin
      return;
    end
    target = found[random.below(found.size())];
    message = message_for(target, random.below(601));
    if (!model.message_allowed(message.source, message.match_bits) ||
        shares_receive(message.source, message.match_bits)) begin
      return;
    end
    send(message, gap);
    full_stretch.push_back(message);
    matched_sent.push_back(message);
  endtask

  // A frame of three or four beats that fails at its end is taken back after its lookup, and
  // short messages follow it without an idle cycle.
  task automatic full_take_back();
    rxm_message message;
    bit [15:0] source;
    bit [63:0] bits;
    int fault;
    source = source_pool[random.below(4)];
    bits = {FULL_LISTED_TAG, 16'(random.below(FULL_GROUPS)), 32'(random.next())};
    if (!free_key(source, bits) || !model.message_allowed(source, bits)) begin
      return;
    end
    case (random.below(3))
      0: fault = FAULT_CRC;
      1: fault = FAULT_MAC;
      default: fault = FAULT_SHORT;
    endcase
    message = new_message(source, bits, (fault == FAULT_SHORT) ? random.between(61, 90) : random.between(33, 90), fault);
    if (fault == FAULT_SHORT) begin
      message.short_beats = 3;
      message.short_user = random.chance(30);
      message.build(random.next());
    end
    send(message);
    full_stretch.push_back(message);
    repeat (random.between(2, 4)) begin
      source = source_pool[random.below(4)];
      bits = {FULL_LISTED_TAG, 16'(random.below(FULL_GROUPS)), 32'(random.next())};
      if (free_key(source, bits) && model.message_allowed(source, bits)) begin
        message = new_message(source, bits, random.below(29));
        send(message);
        full_stretch.push_back(message);
        last_listed = message;
      end
    end
  endtask

  // bursts of frames back to back, slower once the list or the buffer is nearly full
  task automatic full_traffic(int bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      bit near;
      int count;
      near = model.unexpected.size() >= UNEXPECTED_ENTRIES - 4 ||
             model.unexpected_beats() >= OVERFLOW_BEATS - 24;
      count = random.between(1, near ? 3 : 8);
      if (model.unexpected.size() >= UNEXPECTED_ENTRIES - 6 && model.unexpected.size() < UNEXPECTED_ENTRIES &&
          random.chance(40)) begin
        full_take_back();
        count = 0;
      end
      for (int k = 0; k < count; k++) begin
        int gap;
        int choice;
        gap = random.chance(80) ? 0 : random.between(1, 4);
        choice = random.below(100);
        if ((k == 0 && random.chance(20)) || choice < full_fault_percent) begin
          full_failing(gap);
        end else if (choice < full_fault_percent + 10) begin
          full_matched(gap);
        end else begin
          full_unexpected(gap);
        end
      end
      while (frames.size() > 2) begin
        cycles(1);
      end
      if (near && !random.chance(full_overrun_percent)) begin
        cycles(random.between(10, 80));
      end else begin
        cycles(random.below(6));
      end
    end
    traffic_done = 1'b1;
  endtask

  // an append that claims listed messages: at the head, at the tail or anywhere, use-once or
  // managed-offset, exact or for a group of match bits
  task automatic full_claim();
    rxm_message target;
    rxm_receive probe;
    rxm_receive pending_receives[$];
    int index;
    int place;
    int kind;
    int unsigned length;
    int count;
    bit twin_claim;
    count = model.unexpected.size();
    if (count == 0) begin
      return;
    end
    twin_claim = 1'b0;
    place = random.below(4);
    if (count >= 2) begin
      if (model.unexpected[count - 2].match_bits == model.unexpected[count - 1].match_bits && random.chance(50)) begin
        place = 1;
      end
    end
    case (place)
      0: index = 0;
      1: index = count - 1;
      default: index = random.below(count);
    endcase
    target = model.unexpected[index];
    if (!target.will_commit() || target.open || target.match_bits[63:48] != FULL_LISTED_TAG) begin
      return;
    end
    queued_receives(pending_receives);
    foreach (model.commands[i]) begin
      if (model.commands[i].opcode == OP_APPEND) begin
        pending_receives.push_back(model.commands[i].receive);
      end
    end
    foreach (pending_receives[i]) begin
      if (pending_receives[i].accepts(target.source, target.match_bits)) begin
        return;
      end
    end

    // a tail listed right behind its twin is claimed with it
    kind = random.below(4);
    if (place == 1 && count >= 2 && random.chance(70)) begin
      if (model.unexpected[count - 2].match_bits == target.match_bits &&
          model.unexpected[count - 2].source == target.source) begin
        kind = 2;
        twin_claim = 1'b1;
      end
    end
    probe = new;
    probe.use_once = kind < 2;
    probe.any_source = random.chance(15);
    probe.source = target.source;
    probe.match_bits = target.match_bits;
    probe.ignore_bits = kind[0] ? 64'h0000_0000_FFFF_FFFF : 64'd0;
    if (probe.ignore_bits != 0) begin
      probe.match_bits[31:0] = 32'(random.next());
    end

    // the buffer takes every byte, since a drain that walks beats it does not read gives them
    // back after its completion
    length = 0;
    foreach (model.unexpected[i]) begin
      rxm_message listed;
      listed = model.unexpected[i];
      if (probe.accepts(listed.source, listed.match_bits) && listed.will_commit()) begin
        if (probe.use_once) begin
          length = (listed.length > length) ? listed.length : length;
        end else begin
          length += listed.length;
        end
      end
    end
    length += random.below(64);
    if (!probe.use_once) begin
      length += 32;
    end
    if (unlisted_match(probe) || !append_room(probe.match_bits, probe.ignore_bits) ||
        !model.append_allowed(probe.any_source, probe.source, probe.match_bits, probe.ignore_bits)) begin
      return;
    end
    issue(append_command(probe.use_once, probe.any_source, probe.source, probe.match_bits, probe.ignore_bits,
                         allocate(length, random.below(64)), length));
    full_claims++;

    // Drain held at the host. The search reaches its message after up to two cycles for each
    // entry ahead of it, so the stall starts at a random point of that walk.
    if (random.chance(twin_claim ? 70 : 40) && !stall_near() && !matched_in_flight()) begin
      host.wready_low_from = cycle + random.below(2 * index + 60);
      host.wready_low_until = host.wready_low_from + random.between(20, 400);
      full_stalls++;
    end
  endtask

  // a receive for matched traffic, in the table or the wildcard list
  task automatic full_post();
    rxm_receive probe;
    int unsigned length;
    probe = new;
    probe.use_once = random.chance(50);
    probe.any_source = random.chance(20);
    probe.source = source_pool[random.below(4)];
    probe.match_bits = {FULL_POSTED_TAG, 16'(random.below(16)), 32'(random.next())};
    probe.ignore_bits = random.chance(25) ? 64'h0000_0000_FFFF_FFFF : 64'd0;
    length = probe.use_once ? random.between(64, 2048) : random.between(256, 8192);
    if (unlisted_match(probe) || !append_room(probe.match_bits, probe.ignore_bits) ||
        !model.append_allowed(probe.any_source, probe.source, probe.match_bits, probe.ignore_bits)) begin
      return;
    end
    issue(append_command(probe.use_once, probe.any_source, probe.source, probe.match_bits, probe.ignore_bits,
                         allocate(length, random.below(4096)), length));
  endtask

  // an unlink of a posted receive that no frame on its way can meet
  task automatic full_unlink();
    rxm_receive found[$];
    rxm_receive target;
    foreach (model.receives[i]) begin
      rxm_receive receive;
      receive = model.receives[i];
      if (receive.live && receive.handle >= 0 && !receive.unlink_outstanding && receive.pending == 0 &&
          receive.unresolved == 0 && !receive.may_be_claimed && !unlisted_match(receive)) begin
        found.push_back(receive);
        if (receive.in_wildcard()) begin
          found.push_back(receive);
          found.push_back(receive);
        end
      end
    end
    if (found.size() == 0) begin
      return;
    end
    target = found[random.below(found.size())];
    unlink_target = target;
    issue(unlink_command(target.handle));
    wait_replies();
    unlink_target = null;
    full_unlinks++;
  endtask

  task automatic full_commands();
    while (!traffic_done) begin
      int choice;
      choice = random.below(100);
      if (choice < 62) begin
        full_claim();
      end else if (choice < 74) begin
        full_post();
      end else begin
        full_unlink();
      end
      while (command_queue.size() > 0) begin
        cycles(1);
      end
      cycles(random.below(40));
    end
  endtask

  // Replies of appends, claims for the end checks, and how long the list stays full. An append
  // is carried out once the commands ahead of it are answered, and a drain held by host_wready
  // may hold its search, so the wait is counted from there and without the stalled cycles.
  task automatic full_monitor();
    rxm_command served;
    longint served_from;
    longint low_from;
    served = null;
    served_from = 0;
    low_from = 0;
    while (full_running) begin
      cycles(1);
      if (!host_wready) begin
        wready_low_total++;
      end
      if (model.unexpected.size() >= UNEXPECTED_ENTRIES) begin
        cycles_full++;
      end
      if (model.unexpected.size() >= UNEXPECTED_ENTRIES - 8) begin
        cycles_nearly_full++;
      end
      if (cycle % 16 == 0 && model.unexpected_beats() >= OVERFLOW_BEATS - 32) begin
        cycles_beats_full += 16;
      end
      foreach (model.jobs[i]) begin
        if (model.jobs[i].drain && !claimers.exists(model.jobs[i].message.serial)) begin
          claimers[model.jobs[i].message.serial] = model.jobs[i].receive;
        end
      end
      if (model.commands.size() == 0) begin
        served = null;
      end else if (model.commands[0] != served) begin
        served = model.commands[0];
        served_from = cycle;
        low_from = wready_low_total;
      end
      if (served != null && served.opcode == OP_APPEND) begin
        longint waited;
        waited = cycle - served_from - (wready_low_total - low_from);
        if (waited > append_wait_most) begin
          append_wait_most = waited;
        end
        // every later command waits behind a search that does not end
        if (waited > APPEND_WAIT_LIMIT) begin
          fail($sformatf("append tag %0d not answered %0d cycles after the command ahead of it, %0d listed",
                         served.tag, APPEND_WAIT_LIMIT, model.unexpected.size()));
          finish_run();
        end
      end
    end
  endtask

  // A message that is not a failed frame holds its entry from its lookup until the reply of the
  // append that claimed it, and its beats until its completion. A failed frame holds nothing for
  // a later header, because its outcome comes before that header's allocation.
  function automatic bit holds_space(rxm_message message);
    if (!message.looked_up || !message.will_commit() || message.capacity_abort) begin
      return 1'b0;
    end
    if (message.aborted && message.abort_reason == REASON_RESOURCE) begin
      return 1'b0;
    end
    return message.racy || (message.unexpected && message.winner == null);
  endfunction

  function automatic longint beats_release(rxm_message message);
    return message.released ? message.release_cycle : longint'(64'h3FFF_FFFF_FFFF_FFFF);
  endfunction

  function automatic longint entry_release(rxm_message message);
    longint freed;
    freed = beats_release(message);
    if (claimers.exists(message.serial)) begin
      if (claimers[message.serial].reply_cycle >= 0 && claimers[message.serial].reply_cycle < freed) begin
        freed = claimers[message.serial].reply_cycle;
      end
    end
    return freed;
  endfunction

  // no resource abort while an entry and the message's beats are free for RELEASE_CYCLES
  function automatic void check_resource_aborts(rxm_message stretch[$]);
    rxm_message holders[$];
    foreach (stretch[i]) begin
      if (holds_space(stretch[i])) begin
        holders.push_back(stretch[i]);
      end
    end
    foreach (stretch[x]) begin
      rxm_message message;
      int entries;
      int beats;
      message = stretch[x];
      if (!message.aborted || message.abort_reason != REASON_RESOURCE || !message.unexpected || message.racy ||
          !message.will_commit() || message.winner != null) begin
        continue;
      end
      resource_checked++;
      entries = 0;
      beats = 0;
      foreach (holders[m]) begin
        if (holders[m].header_cycle >= message.header_cycle) begin
          break;
        end
        if (entry_release(holders[m]) + RELEASE_CYCLES >= message.header_cycle) begin
          entries++;
        end
        if (beats_release(holders[m]) + RELEASE_CYCLES >= message.header_cycle) begin
          beats += payload_beats(holders[m]);
        end
      end
      if (entries < UNEXPECTED_ENTRIES && beats + payload_beats(message) <= OVERFLOW_BEATS) begin
        fail($sformatf("%s with header at %0d aborted for resource, but at most %0d entries and %0d beats were held",
                       message.describe(), message.header_cycle, entries, beats));
      end
    end
  endfunction

  task automatic full_phase(int phase);
    rxm_message stretch[$];
    full_mode = random.below(3);
    full_fault_percent = random.between(5, 20);
    full_overrun_percent = random.between(10, 60);
    $display("[%0d] full list phase %0d: mode %0d, faults %0d%%, overrun %0d%%, %0d listed, %0d beats", cycle,
             phase, full_mode, full_fault_percent, full_overrun_percent, model.unexpected.size(),
             model.unexpected_beats());
    full_stretch.delete();
    foreach (model.unexpected[i]) begin
      full_stretch.push_back(model.unexpected[i]);
    end
    traffic_done = 1'b0;
    fork
      full_traffic(FULL_BURSTS);
      full_commands();
    join
    wait_frames_sent();
    wait_replies();
    wait_quiet();
    stretch = full_stretch;
    check_resource_aborts(stretch);
    host.written.delete();
    if (phase % 3 == 2) begin
      check_counters();
    end
  endtask

  // every listed message claimed by one sweep, then the emptied list and buffer filled again
  task automatic full_finish();
    rxm_message listed[$];
    unlink_all();
    listed = model.unexpected;
    $display("[%0d] full list: sweep of %0d listed messages, %0d beats", cycle, listed.size(),
             model.unexpected_beats());
    sweep_listed(listed, "full list");
    if (model.unexpected.size() != 0) begin
      fail($sformatf("full list: %0d messages still listed after the sweep", model.unexpected.size()));
    end
    fill_space("full list, after the sweep", 1'b1);
    check_counters();
  endtask

  task automatic full_list_traffic();
    for (int i = 0; i < 4; i++) begin
      source_pool[i] = 16'(random.next());
    end
    full_running = 1'b1;
    fork
      full_monitor();
      begin
        for (int phase = 0; phase < FULL_PHASES; phase++) begin
          full_phase(phase);
        end
        full_finish();
        full_running = 1'b0;
      end
    join
    $display("full list: %0d cycles at 256 entries, %0d at 248 or more, about %0d with 480 beats or more",
             cycles_full, cycles_nearly_full, cycles_beats_full);
    $display("full list: %0d claims, %0d unlinks, %0d host_wready stalls, longest append %0d cycles, %0d resource aborts checked against the space held",
             full_claims, full_unlinks, full_stalls, append_wait_most, resource_checked);
  endtask

  task automatic test_full_list();
    cycle_limit = 400000;
    bring_up();
    full_list_traffic();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(longint'(seed) * 64'h1_0000_0001 + 64'd7);
    model = new(DEFAULT_WILDCARD_DEPTH);
    host = new(model, random);
    host.trace = trace;
    host.reset();
    $display("test %s seed %0d, clk_core %0.4f ns, clk_reg %0.4f ns", test_name, seed, core_period_ns, reg_period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "findings": test_findings();
      "review": test_review();
      "limits": test_limits();
      "errors": test_errors();
      "registers": test_registers();
      "unexpected_space": test_unexpected_space();
      "contention": test_contention();
      "register_race": test_register_race();
      "unlink_race": test_unlink_race();
      "write_back_overflow": test_write_back_overflow();
      "full_list": test_full_list();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
