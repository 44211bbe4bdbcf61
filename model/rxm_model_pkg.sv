package rxm_model_pkg;

  // sizes
  localparam int SET_COUNT = 256;
  localparam int WAY_COUNT = 4;
  localparam int DEFAULT_WILDCARD_DEPTH = 4;
  localparam int UNEXPECTED_ENTRIES = 256;
  localparam int OVERFLOW_BEATS = 512;
  localparam int RELEASE_CYCLES = 8;
  localparam int EVENT_FIFO_DEPTH = 16;
  localparam int RACE_MARGIN = 6;
  localparam longint unsigned SEQ_MASK = 64'h0000_1FFF_FFFF_FFFF;

  // event types
  localparam int EVT_APPEND = 1;
  localparam int EVT_UNLINK = 2;
  localparam int EVT_COMPLETION = 3;
  localparam int EVT_UNEXPECTED = 4;
  localparam int EVT_ABORT = 5;
  localparam int EVT_COMMAND_ERROR = 6;

  // reply and completion status
  localparam int APPEND_POSTED = 0;
  localparam int APPEND_CLAIMED = 1;
  localparam int APPEND_REFUSED_FULL = 2;
  localparam int APPEND_REFUSED_SPAN = 3;
  localparam int UNLINK_UNLINKED = 0;
  localparam int UNLINK_NOT_FOUND = 1;
  localparam int DONE_OK = 0;
  localparam int DONE_HOST_ERROR = 1;
  localparam int DONE_TRUNCATED = 2;

  // abort reasons
  localparam int REASON_MAC = 1;
  localparam int REASON_CRC = 2;
  localparam int REASON_LENGTH = 3;
  localparam int REASON_RESOURCE = 4;

  // opcodes
  localparam int OP_APPEND = 1;
  localparam int OP_UNLINK = 2;

  // frame faults injected by the testbench
  localparam int FAULT_NONE = 0;
  localparam int FAULT_MAC = 1;
  localparam int FAULT_CRC = 2;
  localparam int FAULT_SHORT = 3;
  localparam int FAULT_LONG = 4;
  localparam int FAULT_KEEP_MORE = 5;
  localparam int FAULT_KEEP_LESS = 6;

  // registers
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_CONTROL = 10'h001;
  localparam bit [9:0] REG_HASH_SEED = 10'h002;
  localparam bit [9:0] REG_STATUS = 10'h003;
  localparam bit [9:0] REG_SEQ_LOAD_LO = 10'h004;
  localparam bit [9:0] REG_SEQ_LOAD_HI = 10'h005;
  localparam bit [9:0] REG_SEQ_LO = 10'h006;
  localparam bit [9:0] REG_SEQ_HI = 10'h007;
  localparam bit [9:0] REG_CNT_FRAMES = 10'h010;
  localparam bit [9:0] REG_CNT_MATCHED = 10'h011;
  localparam bit [9:0] REG_CNT_UNEXPECTED = 10'h012;
  localparam bit [9:0] REG_CNT_ABORT_MAC = 10'h013;
  localparam bit [9:0] REG_CNT_ABORT_CRC = 10'h014;
  localparam bit [9:0] REG_CNT_ABORT_LENGTH = 10'h015;
  localparam bit [9:0] REG_CNT_ABORT_RESOURCE = 10'h016;
  localparam bit [9:0] REG_CNT_NOTICE_DROPPED = 10'h017;
  localparam bit [9:0] REG_CNT_APPEND_REFUSED = 10'h018;
  localparam bit [9:0] REG_CNT_DROPPED_FRAMES = 10'h019;
  localparam bit [31:0] ID_VALUE = 32'h52584D01;

  typedef struct packed {
    bit user;
    bit last;
    bit [31:0] keep;
    bit [255:0] data;
  } rxm_beat_t;

  typedef class rxm_receive;
  typedef class rxm_message;
  typedef class rxm_job;
  typedef class rxm_command;

  function automatic bit [7:0] set_hash(bit [63:0] bits, bit [7:0] seed);
    bit [7:0] value;
    value = seed;
    for (int i = 0; i < 8; i++) begin
      value ^= bits[8*i +: 8];
    end
    return value;
  endfunction

  function automatic int table_handle(int set_index, int way);
    return (set_index << 2) | way;
  endfunction

  function automatic int wildcard_handle(int index);
    return 'h400 | index;
  endfunction

  function automatic int claim_handle(bit [7:0] tag);
    return 'h800 | int'(tag);
  endfunction

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, byte unsigned value);
    bit [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  class rxm_receive;
    int serial;
    bit [7:0] tag;
    bit use_once;
    bit any_source;
    bit [15:0] source;
    bit [63:0] match_bits;
    bit [63:0] ignore_bits;
    bit [39:0] base;
    int unsigned size;
    bit [39:0] address;
    int unsigned remaining;
    bit [7:0] set_index;
    int handle = -1;
    int bound_handle = -1;
    bit live;
    bit may_be_claimed;
    bit closed;
    int pending;
    int unresolved;
    int matched_messages;
    rxm_command unlink_waiting;
    rxm_command unlink_race;
    rxm_message race_message;
    bit unlink_outstanding;
    longint accept_cycle = -1;
    longint reply_cycle = -1;

    function bit accepts(bit [15:0] message_source, bit [63:0] message_bits);
      return (any_source || source == message_source) &&
             (((message_bits ^ match_bits) & ~ignore_bits) == 64'd0);
    endfunction

    function bit in_table();
      return handle >= 0 && handle < 'h400;
    endfunction

    function bit in_wildcard();
      return handle >= 'h400 && handle < 'h800;
    endfunction

    function string describe();
      return $sformatf("receive #%0d (tag %0d, bits %h/%h, src %0d%s%s)", serial, tag,
                       match_bits, ignore_bits, source, any_source ? " any" : "",
                       use_once ? " once" : " managed");
    endfunction
  endclass

  class rxm_message;
    int serial;
    bit [15:0] source;
    bit [15:0] id;
    bit [63:0] match_bits;
    int unsigned length;
    byte unsigned payload[];
    int fault;
    int extra_beats;
    int short_beats;
    bit short_user;
    bit [31:0] crc;
    rxm_beat_t beats[$];
    int end_beat;

    longint header_cycle = -1;
    longint last_cycle = -1;
    bit taken;
    bit looked_up;
    bit ended;

    rxm_receive winner;
    rxm_job job;
    bit unexpected;
    bit open;
    bit committed;
    bit aborted;
    int abort_reason;
    bit racy;
    bit unlink_race;
    bit capacity_abort;
    bit capacity_open;
    bit released;
    longint release_cycle = -1;
    bit claimed;
    bit completion_seen;
    bit notice_seen;

    function int unsigned frame_beats();
      return 1 + (length + 4 + 31) / 32;
    endfunction

    function int unsigned last_bytes();
      return length + 4 - (frame_beats() - 2) * 32;
    endfunction

    function int abort_reasons();
      case (fault)
        FAULT_MAC: return 1 << REASON_MAC;
        FAULT_CRC: return 1 << REASON_CRC;
        FAULT_SHORT: return short_user ? (1 << REASON_MAC) : (1 << REASON_LENGTH);
        FAULT_KEEP_LESS: return (1 << REASON_CRC) | (1 << REASON_LENGTH);
        FAULT_LONG: return 1 << REASON_LENGTH;
        FAULT_KEEP_MORE: return 1 << REASON_LENGTH;
        default: return 0;
      endcase
    endfunction

    function bit will_commit();
      return abort_reasons() == 0;
    endfunction

    function void release_space(longint at);
      released = 1'b1;
      release_cycle = at;
    endfunction

    function rxm_beat_t beat_at(int index);
      return beats[index];
    endfunction

    function int beat_count();
      return beats.size();
    endfunction

    function string describe();
      return $sformatf("message #%0d (id %0d, src %0d, bits %h, %0d bytes, fault %0d)", serial,
                       id, source, match_bits, length, fault);
    endfunction

    function void build(bit [63:0] filler);
      byte unsigned stream[];
      int unsigned total;
      int unsigned beat_count;
      int unsigned tail;
      bit [31:0] value;
      bit [63:0] noise;
      rxm_beat_t beat;

      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length; i++) begin
        crc = crc32_byte(crc, payload[i]);
      end
      crc = ~crc;
      value = (fault == FAULT_CRC) ? (crc ^ (32'h1 << (serial % 32))) : crc;

      total = length + 4;
      beat_count = frame_beats();
      stream = new[(beat_count - 1) * 32];
      noise = filler;
      for (int i = 0; i < stream.size(); i++) begin
        if (i < length) begin
          stream[i] = payload[i];
        end else if (i < total) begin
          stream[i] = value[8*(i-length) +: 8];
        end else begin
          noise = noise ^ (noise << 13);
          noise = noise ^ (noise >> 7);
          noise = noise ^ (noise << 17);
          stream[i] = noise[7:0];
        end
      end

      // header, reserved bytes carry noise since the block ignores them
      beats.delete();
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 7);
      noise = noise ^ (noise << 17);
      beat = '0;
      beat.data = {noise, noise ^ 64'h5555_AAAA_0F0F_F0F0, noise, noise};
      beat.data[15:0] = source;
      beat.data[31:16] = id;
      beat.data[127:64] = match_bits;
      beat.data[151:128] = length[23:0];
      beat.keep = '1;
      beats.push_back(beat);

      for (int k = 1; k < beat_count; k++) begin
        beat = '0;
        for (int j = 0; j < 32; j++) begin
          beat.data[8*j +: 8] = stream[(k-1)*32 + j];
        end
        beat.keep = '1;
        beats.push_back(beat);
      end

      tail = last_bytes();
      beat = beats[beat_count - 1];
      beat.keep = (tail == 32) ? 32'hFFFF_FFFF : ((32'h1 << tail) - 1);
      beat.last = 1'b1;
      end_beat = beat_count - 1;

      case (fault)
        FAULT_MAC: begin
          beat.user = 1'b1;
        end
        FAULT_KEEP_MORE: begin
          beat.keep = (beat.keep << 1) | 32'h1;
        end
        FAULT_KEEP_LESS: begin
          beat.keep = beat.keep >> 1;
        end
        default: begin
        end
      endcase
      beats[beat_count - 1] = beat;

      if (fault == FAULT_SHORT) begin
        while (beats.size() > short_beats) begin
          void'(beats.pop_back());
        end
        beat = beats[short_beats - 1];
        beat.keep = '1;
        beat.last = 1'b1;
        beat.user = short_user;
        beats[short_beats - 1] = beat;
        end_beat = short_beats - 1;
      end

      if (fault == FAULT_LONG) begin
        beat = beats[beat_count - 1];
        beat.last = 1'b0;
        beat.keep = '1;
        beats[beat_count - 1] = beat;
        for (int k = 0; k < extra_beats; k++) begin
          noise = noise ^ (noise << 13);
          noise = noise ^ (noise >> 7);
          noise = noise ^ (noise << 17);
          beat = '0;
          beat.data = {noise, ~noise, noise ^ 64'h1234_5678_9ABC_DEF0, ~noise};
          beat.keep = '1;
          beat.last = (k == extra_beats - 1);
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

  // one expected stream of host writes: a matched message or a drain
  class rxm_job;
    int serial;
    rxm_message message;
    rxm_receive receive;
    bit [39:0] base;
    int unsigned count;
    bit truncated;
    bit drain;
    bit either_form;
    bit aborted;
    bit open;
    bit expect_completion;
    bit completed;
    bit written[];
    int unsigned written_count;
    int bursts[$];
    longint first_write_cycle = -1;
    longint completion_cycle = -1;

    function bit covers(longint unsigned address);
      return address >= base && address < longint'(base) + count;
    endfunction
  endclass

  class rxm_burst;
    int id;
    bit [63:0] address;
    int beats;
    bit responded;
    bit [1:0] response;
    longint issue_cycle;
  endclass

  class rxm_command;
    int serial;
    int opcode;
    bit [7:0] tag;
    int handle;
    longint accept_cycle;
    rxm_receive receive;
    rxm_receive target;
    bit [7:0] seed;
    bit predicted_claimed;
    bit decided;
    int allowed;
    int set_frees;
    int wildcard_frees;
    int unknown_frees;
    bit searching;
    rxm_message blocked_by;
    longint race_until = -1;
    bit [7:0] seed_alternative;
    bit seed_raced;
    bit seq_raced;
    int placed_set = -1;
    int status = -1;
  endclass

  class rxm_notice;
    int kind;
    rxm_message message;
    int reasons;
    bit optional;
  endclass

  class rxm_model;
    int wildcard_depth = DEFAULT_WILDCARD_DEPTH;
    bit [7:0] seed;
    bit rx_enable = 1'b1;
    longint unsigned seq_base;
    int seq_taken;
    int seq_claimed;
    bit seed_rejected;
    bit seq_rejected;
    bit [31:0] seq_load_low;
    bit [31:0] seq_load_high;

    // a seed write or sequence load between its request and its acknowledge
    bit seed_window;
    bit [7:0] seed_window_value;
    bit seed_open;
    rxm_command seed_raced[$];
    bit seq_window;
    bit seq_open;
    longint unsigned seq_window_value;
    rxm_command seq_raced[$];
    int serial_counter;
    longint cycle;

    // timing freedom: resource aborts and dropped notices are allowed only here
    bit stress;
    bit event_stress;
    bit stress_seen;
    bit event_stress_seen;

    rxm_receive receives[$];
    rxm_receive located[int];
    rxm_message unexpected[$];
    rxm_message inflight[$];
    rxm_command commands[$];
    rxm_job jobs[$];
    rxm_notice notices[$];
    rxm_burst bursts[int];
    rxm_receive closed[$];
    rxm_message aborted_messages[$];
    rxm_message held[$];
    longint removal_cycle[$];
    int removal_handle[$];

    // counters since the last core reset
    longint unsigned count_frames;
    longint unsigned count_matched;
    longint unsigned count_unexpected;
    longint unsigned count_refused;
    longint unsigned count_dropped_frames;
    longint unsigned count_dropped_frames_maybe;
    longint unsigned notices_missing;
    longint unsigned notices_missing_optional;

    // statistics for the run report
    int errors;
    int completions_seen;
    int claims_seen;
    int replies_seen;
    int notices_seen;
    int table_form_races;
    int claim_form_races;
    int resource_aborts;

    function new(int depth = DEFAULT_WILDCARD_DEPTH);
      wildcard_depth = depth;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("[%0d] ERROR %s", cycle, text);
      end
    endfunction

    function void bench_fault(string text);
      fail({"testbench rule broken: ", text});
    endfunction

    // core reset: everything in the core and its peers is cleared
    function void core_reset();
      receives.delete();
      located.delete();
      unexpected.delete();
      inflight.delete();
      held.delete();
      commands.delete();
      jobs.delete();
      notices.delete();
      bursts.delete();
      closed.delete();
      aborted_messages.delete();
      removal_cycle.delete();
      removal_handle.delete();
      seed = 8'd0;
      rx_enable = 1'b1;
      seq_base = 0;
      seq_taken = 0;
      seq_claimed = 0;
      seed_rejected = 1'b0;
      seq_rejected = 1'b0;
      seq_load_low = 0;
      seq_load_high = 0;
      seed_window = 1'b0;
      seed_open = 1'b0;
      seed_raced.delete();
      seq_window = 1'b0;
      seq_open = 1'b0;
      seq_raced.delete();
      count_frames = 0;
      count_matched = 0;
      count_unexpected = 0;
      count_refused = 0;
      count_dropped_frames = 0;
      count_dropped_frames_maybe = 0;
      notices_missing = 0;
      notices_missing_optional = 0;
    endfunction

    // occupancy
    function int set_live(int set_index, rxm_receive except);
      int count;
      count = 0;
      for (int way = 0; way < WAY_COUNT; way++) begin
        if (located.exists(table_handle(set_index, way))) begin
          if (located[table_handle(set_index, way)] != except) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int wildcard_live(rxm_receive except);
      int count;
      count = 0;
      for (int index = 0; index < wildcard_depth; index++) begin
        if (located.exists(wildcard_handle(index))) begin
          if (located[wildcard_handle(index)] != except) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int unplaced_live();
      int count;
      count = 0;
      foreach (receives[i]) begin
        if (receives[i].live && receives[i].handle < 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit empty();
      return receives.size() == 0;
    endfunction

    // an append that could be refused: its set may be full and so may the wildcard list
    function bit may_refuse(bit [63:0] match_bits, bit [63:0] ignore_bits);
      int unplaced;
      unplaced = unplaced_live();
      if (ignore_bits == 0 && set_live(set_hash(match_bits, seed), null) + unplaced < WAY_COUNT) begin
        return 1'b0;
      end
      return wildcard_live(null) + unplaced >= wildcard_depth;
    endfunction

    // testbench rules, so that no outcome depends on one that is still open
    function bit message_allowed(bit [15:0] source, bit [63:0] match_bits);
      foreach (receives[i]) begin
        if (receives[i].accepts(source, match_bits)) begin
          if (receives[i].unresolved > 0 || receives[i].unlink_outstanding) begin
            return 1'b0;
          end
        end
      end
      foreach (commands[i]) begin
        if (commands[i].opcode == OP_APPEND && commands[i].receive.accepts(source, match_bits) &&
            may_refuse(commands[i].receive.match_bits, commands[i].receive.ignore_bits)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit append_allowed(bit any_source, bit [15:0] source, bit [63:0] match_bits,
                                bit [63:0] ignore_bits);
      rxm_receive probe;
      probe = new;
      probe.any_source = any_source;
      probe.source = source;
      probe.match_bits = match_bits;
      probe.ignore_bits = ignore_bits;
      foreach (unexpected[i]) begin
        if (unexpected[i].open && probe.accepts(unexpected[i].source, unexpected[i].match_bits)) begin
          return 1'b0;
        end
      end
      foreach (inflight[i]) begin
        if ((stress || stress_seen || inflight[i].open) && probe.accepts(inflight[i].source, inflight[i].match_bits)) begin
          return 1'b0;
        end
      end
      return !may_refuse(match_bits, ignore_bits);
    endfunction

    function bit listing_open(rxm_message message);
      return message.open || (!message.ended && (message.capacity_open || stress || stress_seen));
    endfunction

    function int unexpected_beats();
      int count;
      count = 0;
      foreach (unexpected[i]) begin
        count += (unexpected[i].length + 31) / 32;
      end
      return count;
    endfunction

    // jobs
    function rxm_job new_job(rxm_message message, rxm_receive receive, bit drain);
      rxm_job job;
      job = new;
      job.serial = ++serial_counter;
      job.message = message;
      job.receive = receive;
      job.base = receive.address;
      job.count = (message.length < receive.remaining) ? message.length : receive.remaining;
      job.truncated = message.length > receive.remaining;
      job.drain = drain;
      job.written = new[job.count];
      jobs.push_back(job);
      if (!drain) begin
        message.job = job;
      end
      return job;
    endfunction

    function void advance(rxm_receive receive, rxm_job job);
      receive.address = receive.address + job.count;
      receive.remaining = receive.remaining - job.count;
    endfunction

    function void add_notice(int kind, rxm_message message, int reasons, bit optional);
      rxm_notice notice;
      notice = new;
      notice.kind = kind;
      notice.message = message;
      notice.reasons = reasons;
      notice.optional = optional;
      notices.push_back(notice);
    endfunction

    function void remove_receive(rxm_receive receive);
      receive.live = 1'b0;
      foreach (receives[i]) begin
        if (receives[i] == receive) begin
          receives.delete(i);
          break;
        end
      end
      if (receive.handle >= 0 && located.exists(receive.handle) && located[receive.handle] == receive) begin
        located.delete(receive.handle);
      end
      foreach (commands[i]) begin
        if (commands[i].opcode == OP_APPEND && commands[i].receive != receive) begin
          count_free(commands[i], receive.handle);
        end
      end
      removal_cycle.push_back(cycle);
      removal_handle.push_back(receive.handle);
      while (removal_cycle.size() > 0 && removal_cycle[0] < cycle - 8) begin
        void'(removal_cycle.pop_front());
        void'(removal_handle.pop_front());
      end
    endfunction

    // a way or entry freed close to an append may be seen as taken by it
    function void count_free(rxm_command command, int handle);
      if (handle < 0) begin
        command.unknown_frees++;
      end else if (handle >= 'h400) begin
        command.wildcard_frees++;
      end else if (handle[9:2] == command.receive.set_index) begin
        command.set_frees++;
      end
    endfunction

    // commands
    function rxm_receive append_accept(bit [127:0] first, bit [127:0] second, longint at);
      rxm_command command;
      rxm_receive receive;
      bit consumed;
      cycle = at;
      command = new;
      command.serial = ++serial_counter;
      command.opcode = OP_APPEND;
      command.tag = first[15:8];
      command.accept_cycle = at;
      command.seed = seed;

      receive = new;
      receive.serial = command.serial;
      receive.tag = first[15:8];
      receive.use_once = first[4];
      receive.any_source = first[5];
      receive.source = first[31:16];
      receive.match_bits = first[95:32];
      receive.ignore_bits = second[63:0];
      receive.base = second[103:64];
      receive.size = second[127:104];
      receive.address = second[103:64];
      receive.remaining = second[127:104];
      receive.set_index = set_hash(receive.match_bits, seed);
      receive.accept_cycle = at;
      command.receive = receive;
      seq_taken++;
      if (seed_window) begin
        command.seed_raced = 1'b1;
        command.seed_alternative = seed_window_value;
        seed_raced.push_back(command);
      end
      if (seq_window) begin
        command.seq_raced = 1'b1;
        seq_raced.push_back(command);
      end
      foreach (removal_cycle[i]) begin
        if (removal_cycle[i] >= at - 4) begin
          count_free(command, removal_handle[i]);
        end
      end

      // commands are carried out in order, so a search waits behind one that holds
      command.searching = 1'b1;
      commands.push_back(command);
      resume_searches();
      return receive;
    endfunction

    // search of the unexpected list, oldest first; it holds at a message whose outcome is still open
    function void search_unexpected(rxm_command command);
      rxm_receive receive;
      bit consumed;
      bit held_here;
      int i;
      receive = command.receive;
      consumed = 1'b0;
      command.blocked_by = null;
      i = 0;
      held_here = 1'b0;
      while (i < unexpected.size() && !consumed && !held_here) begin
        rxm_message message;
        message = unexpected[i];
        if (!receive.accepts(message.source, message.match_bits) || !message.will_commit()) begin
          i++;
        end else if (listing_open(message)) begin
          command.blocked_by = message;
          held_here = 1'b1;
        end else begin
          claim(receive, message);
          unexpected.delete(i);
          consumed = receive.use_once;
        end
      end
      if (!held_here) begin
        command.searching = 1'b0;
        command.predicted_claimed = consumed;
        if (!consumed) begin
          receive.live = 1'b1;
          receives.push_back(receive);
        end
      end
    endfunction

    function void claim(rxm_receive receive, rxm_message message);
      rxm_job job;
      job = new_job(message, receive, 1'b1);
      job.expect_completion = 1'b1;
      advance(receive, job);
      message.claimed = 1'b1;
    endfunction

    // searches go on in command order once the message they hold at has its outcome
    function void resume_searches();
      bit holding;
      holding = 1'b0;
      foreach (commands[i]) begin
        if (commands[i].searching && !holding) begin
          search_unexpected(commands[i]);
          holding = commands[i].searching;
        end
      end
    endfunction


    function void unlink_accept(bit [127:0] first, longint at);
      rxm_command command;
      rxm_receive target;
      cycle = at;
      command = new;
      command.serial = ++serial_counter;
      command.opcode = OP_UNLINK;
      command.tag = first[15:8];
      command.handle = first[27:16];
      command.accept_cycle = at;
      target = located.exists(command.handle) ? located[command.handle] : null;
      if (target == null) begin
        if (unplaced_live() > 0) begin
          bench_fault("unlink of a free handle issued while an append reply is outstanding");
        end
        command.decided = 1'b1;
        command.allowed = 1 << UNLINK_NOT_FOUND;
      end else begin
        command.target = target;
        target.unlink_outstanding = 1'b1;
        if (target.pending > 0 || target.unresolved > 0) begin
          target.unlink_waiting = command;
        end else begin
          target.unlink_race = command;
          command.race_until = (commands.size() > 0) ? -1 : at;
        end
      end
      commands.push_back(command);
    endfunction

    // a header taken by a given cycle and not yet looked up may meet the receive before the unlink
    function bit header_before_lookup(rxm_receive receive, longint last_header);
      foreach (inflight[i]) begin
        if (!inflight[i].looked_up && inflight[i].header_cycle <= last_header &&
            receive.accepts(inflight[i].source, inflight[i].match_bits)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // An unlink races the headers taken up to its own transfer, and while commands ahead of it are
    // unanswered, all headers until RACE_MARGIN cycles after their last reply. A header in that
    // window may take the receive or miss it; the first event that tells the two apart decides.
    // Without such a header the unlink removes the receive at the next edge, before its commands.
    function void settle_unlinks(longint at);
      rxm_receive settled[$];
      cycle = at;
      foreach (receives[i]) begin
        rxm_command command;
        command = receives[i].unlink_race;
        if (command != null && receives[i].race_message == null && command.race_until >= 0 &&
            command.race_until < at && !header_before_lookup(receives[i], command.race_until)) begin
          settled.push_back(receives[i]);
        end
      end
      foreach (settled[i]) begin
        settle_unlink(settled[i]);
      end
    endfunction

    function bit unlink_raced(rxm_receive receive, rxm_message message);
      rxm_command command;
      command = receive.unlink_race;
      if (command == null) begin
        return 1'b0;
      end
      return command.race_until < 0 || message.header_cycle <= command.race_until;
    endfunction

    function void settle_unlink(rxm_receive receive);
      rxm_command command;
      command = receive.unlink_race;
      receive.unlink_race = null;
      receive.race_message = null;
      command.decided = 1'b1;
      if (receive.live) begin
        remove_receive(receive);
        command.allowed = 1 << UNLINK_UNLINKED;
      end else begin
        command.allowed = 1 << UNLINK_NOT_FOUND;
      end
    endfunction

    // the unlink acted first: the message goes where its lookup would have sent it without the receive
    function void unlink_went_first(rxm_message message);
      rxm_receive receive;
      receive = message.winner;
      message.unlink_race = 1'b0;
      if (message.ended) begin
        receive.unresolved--;
      end else begin
        receive.pending--;
      end
      receive.matched_messages--;
      foreach (jobs[i]) begin
        if (jobs[i] == message.job) begin
          jobs.delete(i);
          break;
        end
      end
      message.job = null;
      message.winner = null;
      settle_unlink(receive);
      message.unexpected = 1'b1;
      if (unexpected.size() >= UNEXPECTED_ENTRIES ||
          unexpected_beats() + (message.length + 31) / 32 > OVERFLOW_BEATS) begin
        bench_fault($sformatf("%s raced an unlink with the unexpected list full", message.describe()));
      end
      unexpected.push_back(message);
      if (message.ended && message.open) begin
        message.open = 1'b0;
        commit_message(message);
      end
      resume_searches();
    endfunction

    function void other_accept(bit [127:0] first, longint at);
      rxm_command command;
      cycle = at;
      command = new;
      command.serial = ++serial_counter;
      command.opcode = first[3:0];
      command.tag = first[15:8];
      command.accept_cycle = at;
      command.decided = 1'b1;
      commands.push_back(command);
    endfunction

    function void finish_unlink(rxm_receive receive);
      rxm_command command;
      if (receive.unlink_race != null) begin
        if (receive.pending == 0 && receive.unresolved == 0 && receive.race_message == null) begin
          settle_unlink(receive);
        end
        return;
      end
      command = receive.unlink_waiting;
      if (command == null) begin
        return;
      end
      if (receive.pending > 0) begin
        return;
      end
      receive.unlink_waiting = null;
      command.decided = 1'b1;
      if (receive.unresolved > 0) begin
        command.allowed = receive.use_once ? ((1 << UNLINK_UNLINKED) | (1 << UNLINK_NOT_FOUND))
                                           : (1 << UNLINK_UNLINKED);
        if (receive.live) begin
          remove_receive(receive);
        end
      end else if (!receive.live) begin
        command.allowed = 1 << UNLINK_NOT_FOUND;
      end else begin
        remove_receive(receive);
        command.allowed = 1 << UNLINK_UNLINKED;
      end
    endfunction

    // stress phases open the outcome of every message that ends in them
    function void watch_stress();
      if (stress) begin
        stress_seen = 1'b1;
      end
      if (event_stress) begin
        event_stress_seen = 1'b1;
      end
    endfunction

    // A seed write or a sequence load whose request meets an unanswered append may be carried out
    // ahead of the append or rejected. The block decides somewhere between the request and the
    // acknowledge, and the outcome is learned from STATUS (learn_register_race).
    function void register_requested(bit write, bit [9:0] address, bit [31:0] wdata);
      if (!write || (address != REG_HASH_SEED && address != REG_SEQ_LOAD_HI)) begin
        return;
      end
      if (address == REG_HASH_SEED) begin
        seed_window = 1'b1;
        seed_window_value = wdata[7:0];
        seed_raced.delete();
      end else begin
        seq_window = 1'b1;
        seq_window_value = {wdata[12:0], seq_load_low};
        seq_raced.delete();
      end
      foreach (commands[i]) begin
        if (commands[i].opcode == OP_APPEND) begin
          if (address == REG_HASH_SEED) begin
            commands[i].seed_raced = 1'b1;
            commands[i].seed_alternative = wdata[7:0];
            seed_raced.push_back(commands[i]);
          end else begin
            commands[i].seq_raced = 1'b1;
            seq_raced.push_back(commands[i]);
          end
        end
      end
    endfunction

    // only receives of raced appends keep the table from being empty
    function bit raced_alone(rxm_command raced[$]);
      foreach (receives[i]) begin
        bit found;
        found = 1'b0;
        foreach (raced[k]) begin
          if (raced[k].receive == receives[i]) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          return 1'b0;
        end
      end
      return raced.size() > 0;
    endfunction

    function void learn_register_race(bit [31:0] status);
      if (seed_open) begin
        seed_open = 1'b0;
        if (status[1]) begin
          seed_rejected = 1'b1;
        end else begin
          seed = seed_window_value;
        end
        foreach (seed_raced[i]) begin
          if (seed_raced[i].placed_set >= 0 &&
              seed_raced[i].placed_set != set_hash(seed_raced[i].receive.match_bits, seed)) begin
            fail($sformatf("%s placed in set %0d, the seed in force after the write (seed_rejected %0d) gives set %0d",
                           seed_raced[i].receive.describe(), seed_raced[i].placed_set, status[1],
                           set_hash(seed_raced[i].receive.match_bits, seed)));
          end
        end
        seed_raced.delete();
      end
      if (seq_open) begin
        seq_open = 1'b0;
        if (status[2]) begin
          seq_rejected = 1'b1;
        end else begin
          seq_base = seq_window_value;
          seq_taken = 0;
          seq_claimed = 0;
          foreach (seq_raced[i]) begin
            if (seq_raced[i].status == APPEND_POSTED) begin
              seq_taken++;
            end
          end
        end
        seq_raced.delete();
      end
    endfunction

    // register writes as the block carries them out
    function void register_done(bit write, bit [9:0] address, bit [31:0] wdata);
      bit table_empty;
      table_empty = empty() && commands.size() == 0;
      if (write) begin
        case (address)
          REG_CONTROL: rx_enable = wdata[0];
          REG_HASH_SEED: begin
            seed_window = 1'b0;
            if (raced_alone(seed_raced)) begin
              seed_open = 1'b1;
            end else if (table_empty) begin
              seed = wdata[7:0];
            end else begin
              seed_rejected = 1'b1;
            end
            foreach (seed_raced[i]) begin
              if (!seed_open) begin
                seed_raced[i].seed_raced = 1'b0;
              end
            end
          end
          REG_STATUS: begin
            if (wdata[1]) begin
              seed_rejected = 1'b0;
            end
            if (wdata[2]) begin
              seq_rejected = 1'b0;
            end
          end
          REG_SEQ_LOAD_LO: seq_load_low = wdata;
          REG_SEQ_LOAD_HI: begin
            seq_load_high = wdata;
            seq_window = 1'b0;
            if (raced_alone(seq_raced)) begin
              seq_open = 1'b1;
            end else if (table_empty) begin
              seq_base = {seq_load_high[12:0], seq_load_low};
              seq_taken = 0;
              seq_claimed = 0;
            end else begin
              seq_rejected = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    endfunction

    // messages
    function bit header_arrived(rxm_message message, longint at);
      if (rx_enable) begin
        header_taken(message, at);
      end else begin
        count_dropped_frames++;
      end
      return rx_enable;
    endfunction

    function void header_while_initialising();
      count_dropped_frames_maybe++;
    endfunction

    function void beat_arrived(rxm_message message, int beat, longint at);
      if (message.taken && beat == message.end_beat) begin
        message.last_cycle = at;
      end
    endfunction

    // the model takes a lookup two cycles after the header beat and the end one cycle after the last beat
    function void due(rxm_message message, longint at);
      if (!message.looked_up && message.header_cycle + 2 <= at) begin
        lookup(message, at);
      end
      if (message.looked_up && !message.ended && message.last_cycle >= 0 && message.last_cycle + 1 <= at) begin
        message_end(message, at);
      end
    endfunction

    function bit first_ended(rxm_message queue[$]);
      bit ended;
      ended = 1'b0;
      if (queue.size() > 0) begin
        ended = queue[0].ended;
      end
      return ended;
    endfunction

    function void header_taken(rxm_message message, longint at);
      cycle = at;
      message.taken = 1'b1;
      message.header_cycle = at;
      count_frames++;
      inflight.push_back(message);
    endfunction

    function void lookup(rxm_message message, longint at);
      rxm_receive winner;
      rxm_receive settled[$];
      cycle = at;
      message.looked_up = 1'b1;
      winner = null;
      foreach (receives[i]) begin
        if (receives[i].unlink_race != null && receives[i].race_message == null &&
            !unlink_raced(receives[i], message) && receives[i].accepts(message.source, message.match_bits)) begin
          settled.push_back(receives[i]);
        end
      end
      foreach (settled[i]) begin
        settle_unlink(settled[i]);
      end
      foreach (receives[i]) begin
        rxm_receive candidate;
        candidate = receives[i];
        if (!candidate.live || candidate.pending > 0 || !candidate.accepts(message.source, message.match_bits)) begin
          continue;
        end
        if (winner == null) begin
          winner = candidate;
        end else if (candidate.serial < winner.serial) begin
          winner = candidate;
        end
      end
      if (winner != null && winner.unresolved > 0) begin
        bench_fault($sformatf("%s depends on the open outcome at %s", message.describe(), winner.describe()));
      end

      if (winner != null && winner.unlink_race != null) begin
        if (winner.race_message != null) begin
          bench_fault($sformatf("%s is the second header to race the unlink of %s", message.describe(),
                                winner.describe()));
        end
        foreach (receives[i]) begin
          if (receives[i] != winner && receives[i].live && receives[i].pending == 0 &&
              receives[i].accepts(message.source, message.match_bits)) begin
            bench_fault($sformatf("%s races an unlink and also matches %s", message.describe(),
                                  receives[i].describe()));
          end
        end
        message.unlink_race = 1'b1;
        winner.race_message = message;
      end

      if (winner != null) begin
        rxm_job job;
        message.winner = winner;
        winner.pending++;
        winner.matched_messages++;
        job = new_job(message, winner, 1'b0);
        if (winner.reply_cycle < 0 || message.header_cycle < winner.reply_cycle) begin
          job.either_form = 1'b1;
          message.racy = 1'b1;
          if (winner.use_once && message.will_commit()) begin
            winner.may_be_claimed = 1'b1;
          end
        end
      end else begin
        message.unexpected = 1'b1;
        if (surely_full(message)) begin
          message.capacity_abort = 1'b1;
        end else begin
          unexpected.push_back(message);
        end
      end

      // a message that the block may have put in the unexpected list, and the room it may have found
      if (!message.capacity_abort && (message.unexpected || message.racy || message.unlink_race)) begin
        message.capacity_open = may_be_full(message);
        held.push_back(message);
      end
    endfunction

    // The list is surely full for a message when the listed messages whose outcome is known leave
    // it too few beats or no entry. One that may still be aborted for resource is not counted.
    function bit surely_full(rxm_message message);
      int entries;
      int beats;
      entries = 0;
      beats = 0;
      foreach (unexpected[i]) begin
        if (!listing_open(unexpected[i])) begin
          entries++;
          beats += (unexpected[i].length + 31) / 32;
        end
      end
      return entries >= UNEXPECTED_ENTRIES || beats + (message.length + 31) / 32 > OVERFLOW_BEATS;
    endfunction

    // The unexpected list and the overflow buffer may be full for a message when the entries that
    // can still hold space leave it too few beats or no entry. An entry holds from its lookup until
    // RELEASE_CYCLES after its completion or abort notice, because the block may give the space
    // back a few cycles after it has decided the outcome.
    function bit may_be_full(rxm_message message);
      int beats;
      for (int i = 0; i < held.size(); ) begin
        if (held[i].released && held[i].release_cycle + RELEASE_CYCLES < cycle) begin
          held.delete(i);
        end else begin
          i++;
        end
      end
      beats = 0;
      foreach (held[i]) begin
        beats += (held[i].length + 31) / 32;
      end
      return held.size() + 1 > UNEXPECTED_ENTRIES || beats + (message.length + 31) / 32 > OVERFLOW_BEATS;
    endfunction

    function void message_end(rxm_message message, longint at);
      int reasons;
      cycle = at;
      message.ended = 1'b1;
      foreach (inflight[i]) begin
        if (inflight[i] == message) begin
          inflight.delete(i);
          break;
        end
      end
      if (message.winner != null) begin
        message.winner.pending--;
      end
      reasons = message.abort_reasons();
      if (reasons == 0 && message.capacity_abort) begin
        reasons = 1 << REASON_RESOURCE;
      end
      if (reasons != 0) begin
        abort_message(message, reasons);
        if (message.unlink_race) begin
          message.unlink_race = 1'b0;
          message.winner.race_message = null;
        end
      end else if (stress || stress_seen || message.capacity_open || message.unlink_race) begin
        message.open = 1'b1;
        if (message.winner != null) begin
          message.winner.unresolved++;
          message.job.open = 1'b1;
        end
      end else begin
        commit_message(message);
      end
      if (message.winner != null) begin
        finish_unlink(message.winner);
      end
    endfunction

    function void abort_message(rxm_message message, int reasons);
      message.aborted = 1'b1;
      message.open = 1'b0;
      aborted_messages.push_back(message);
      if (message.winner != null) begin
        message.job.aborted = 1'b1;
        message.job.open = 1'b0;
      end
      if (message.unexpected) begin
        foreach (unexpected[i]) begin
          if (unexpected[i] == message) begin
            unexpected.delete(i);
            break;
          end
        end
      end
      add_notice(EVT_ABORT, message, reasons, 1'b0);
    endfunction

    function void commit_message(rxm_message message);
      message.committed = 1'b1;
      message.open = 1'b0;
      if (message.winner != null) begin
        rxm_receive winner;
        winner = message.winner;
        message.job.expect_completion = 1'b1;
        message.job.open = 1'b0;
        count_matched++;
        if (message.racy) begin
          add_notice(EVT_UNEXPECTED, message, 0, 1'b1);
        end
        if (winner.use_once) begin
          if (winner.live) begin
            remove_receive(winner);
          end
        end else begin
          advance(winner, message.job);
        end
      end else begin
        count_unexpected++;
        add_notice(EVT_UNEXPECTED, message, 0, 1'b0);
      end
    endfunction

    // called at each edge after the commands of that edge
    function void message_resolved_commit(rxm_message message);
      rxm_receive winner;
      winner = message.winner;
      if (winner != null) begin
        winner.unresolved--;
      end
      if (message.unlink_race) begin
        message.unlink_race = 1'b0;
        winner.race_message = null;
      end
      commit_message(message);
      if (winner != null) begin
        finish_unlink(winner);
      end
    endfunction

    function void message_resolved_abort(rxm_message message, int reason);
      rxm_receive winner;
      winner = message.winner;
      if (winner != null) begin
        winner.unresolved--;
      end
      message.aborted = 1'b1;
      message.open = 1'b0;
      message.release_space(cycle);
      message.abort_reason = reason;
      aborted_messages.push_back(message);
      resource_aborts++;
      if (message.unlink_race) begin
        message.unlink_race = 1'b0;
        winner.race_message = null;
      end
      if (winner != null) begin
        message.job.aborted = 1'b1;
        message.job.open = 1'b0;
        finish_unlink(winner);
      end
      if (message.unexpected) begin
        foreach (unexpected[i]) begin
          if (unexpected[i] == message) begin
            unexpected.delete(i);
            break;
          end
        end
      end
      resume_searches();
    endfunction

    // events
    function void observe_event(bit [127:0] data, longint at);
      int kind;
      cycle = at;
      kind = data[3:0];
      case (kind)
        EVT_APPEND, EVT_UNLINK, EVT_COMMAND_ERROR: observe_reply(data);
        EVT_COMPLETION: observe_completion(data);
        EVT_UNEXPECTED, EVT_ABORT: observe_notice(data);
        default: fail($sformatf("event of unknown type %0d: %h", kind, data));
      endcase
    endfunction

    function void observe_reply(bit [127:0] data);
      rxm_command command;
      int kind;
      int status;
      int handle;
      kind = data[3:0];
      status = data[7:4];
      handle = data[27:16];
      replies_seen++;
      if (commands.size() == 0) begin
        fail($sformatf("reply without a command: %h", data));
        return;
      end
      command = commands.pop_front();
      if (commands.size() > 0) begin
        if (commands[0].opcode == OP_UNLINK && commands[0].race_until < 0 && commands[0].target != null) begin
          if (commands[0].target.unlink_race == commands[0]) begin
            commands[0].race_until = cycle + RACE_MARGIN;
          end
        end
      end
      if (data[15:8] != command.tag) begin
        fail($sformatf("reply tag %0d, command tag %0d (%h)", data[15:8], command.tag, data));
      end
      if (data[127:28] != 0) begin
        fail($sformatf("reply has nonzero fields above bit 27: %h", data));
      end
      case (command.opcode)
        OP_APPEND: begin
          if (kind != EVT_APPEND) begin
            fail($sformatf("append tag %0d answered with event type %0d", command.tag, kind));
            return;
          end
          check_append_reply(command, status, handle);
        end
        OP_UNLINK: begin
          if (kind != EVT_UNLINK) begin
            fail($sformatf("unlink tag %0d answered with event type %0d", command.tag, kind));
            return;
          end
          check_unlink_reply(command, status, handle);
        end
        default: begin
          if (kind != EVT_COMMAND_ERROR) begin
            fail($sformatf("opcode %0d answered with event type %0d", command.opcode, kind));
          end
        end
      endcase
    endfunction

    function void check_append_reply(rxm_command command, int status, int handle);
      rxm_receive receive;
      int set_now;
      int set_most;
      int wildcard_now;
      int wildcard_most;
      bit set_full_possible;
      receive = command.receive;
      receive.reply_cycle = cycle;
      if (command.searching) begin
        bench_fault($sformatf("reply of %s before the outcome of the message its search holds at",
                              receive.describe()));
      end
      set_now = set_live(receive.set_index, receive);
      set_most = set_now + command.set_frees + command.unknown_frees;
      wildcard_now = wildcard_live(receive);
      wildcard_most = wildcard_now + command.wildcard_frees + command.unknown_frees;
      set_full_possible = receive.ignore_bits != 0 || set_most >= WAY_COUNT;
      command.status = status;

      case (status)
        APPEND_POSTED: begin
          if (command.predicted_claimed) begin
            fail($sformatf("%s answered POSTED but claims an unexpected message", receive.describe()));
            return;
          end
          if (handle < 'h400) begin
            if (receive.ignore_bits != 0) begin
              fail($sformatf("%s has ignore bits but was placed in the table (handle %h)", receive.describe(), handle));
            end
            if (command.seed_raced && (seed_open || seed_window)) begin
              command.placed_set = handle[9:2];
              if (handle[9:2] != set_hash(receive.match_bits, command.seed) &&
                  handle[9:2] != set_hash(receive.match_bits, command.seed_alternative)) begin
                fail($sformatf("%s placed in set %0d, the seeds give %0d or %0d", receive.describe(), handle[9:2],
                               set_hash(receive.match_bits, command.seed),
                               set_hash(receive.match_bits, command.seed_alternative)));
              end
            end else if (handle[9:2] != set_hash(receive.match_bits, command.seed)) begin
              fail($sformatf("%s placed in set %0d, hash gives %0d", receive.describe(), handle[9:2],
                             set_hash(receive.match_bits, command.seed)));
            end
          end else if (handle < 'h800) begin
            if (handle[9:4] != 0 || handle[3:0] >= wildcard_depth) begin
              fail($sformatf("%s has wildcard handle %h beyond the list", receive.describe(), handle));
            end
            if (!set_full_possible) begin
              fail($sformatf("%s spilled to the wildcard list while its set had room (%0d live)",
                             receive.describe(), set_now));
            end
          end else begin
            fail($sformatf("%s answered POSTED with handle %h", receive.describe(), handle));
          end
          // a use-once receive whose message is still open was consumed if its place is taken again
          if (located.exists(handle) && located[handle] != receive && located[handle].use_once &&
              located[handle].unresolved > 0) begin
            rxm_message consumer;
            consumer = null;
            foreach (jobs[i]) begin
              if (jobs[i].open && !jobs[i].drain && jobs[i].receive == located[handle]) begin
                consumer = jobs[i].message;
              end
            end
            if (consumer != null) begin
              message_resolved_commit(consumer);
            end
          end
          if (located.exists(handle) && located[handle] != receive) begin
            fail($sformatf("%s given handle %h, which holds %s", receive.describe(), handle,
                           located[handle].describe()));
          end
          if (receive.bound_handle >= 0 && receive.bound_handle != handle) begin
            fail($sformatf("%s answered with handle %h, its completion named %h", receive.describe(),
                           handle, receive.bound_handle));
          end
          receive.handle = handle;
          if (receive.live) begin
            located[handle] = receive;
          end
        end
        APPEND_CLAIMED: begin
          if (!command.predicted_claimed && !receive.may_be_claimed) begin
            fail($sformatf("%s answered CLAIMED, no unexpected message matches it", receive.describe()));
          end
          if (handle != 0) begin
            fail($sformatf("CLAIMED reply carries handle %h", handle));
          end
          seq_claimed++;
          if (!command.predicted_claimed) begin
            claim_form_races++;
          end
        end
        APPEND_REFUSED_FULL: begin
          if (command.predicted_claimed) begin
            fail($sformatf("%s refused but claims an unexpected message", receive.describe()));
          end
          if (!set_full_possible || wildcard_most < wildcard_depth) begin
            fail($sformatf("%s refused as full with %0d in its set and %0d wildcard entries",
                           receive.describe(), set_now, wildcard_now));
          end
          if (receive.matched_messages > 0) begin
            bench_fault($sformatf("%s was refused after traffic was sent to it", receive.describe()));
          end
          if (receive.live) begin
            remove_receive(receive);
          end
          seq_taken--;
          count_refused++;
        end
        APPEND_REFUSED_SPAN: begin
          fail($sformatf("%s refused for span, the live span is far below 2^44", receive.describe()));
        end
        default: begin
          fail($sformatf("%s answered with status %0d", receive.describe(), status));
        end
      endcase
    endfunction

    function void check_unlink_reply(rxm_command command, int status, int handle);
      if (!command.decided && command.target != null) begin
        if (command.target.unlink_race == command) begin
          unlink_race_reply(command, status);
        end
      end
      if (!command.decided) begin
        fail($sformatf("unlink of handle %h answered while its receive is still pending", command.handle));
        return;
      end
      if (status > 1 || !command.allowed[status]) begin
        fail($sformatf("unlink of handle %h answered %0d, allowed mask %b", command.handle, status, command.allowed));
      end
      if (status == UNLINK_UNLINKED) begin
        if (handle != command.handle) begin
          fail($sformatf("UNLINKED reply names handle %h, command named %h", handle, command.handle));
        end
        if (command.target != null) begin
          rxm_receive target;
          target = command.target;
          foreach (bursts[id]) begin
            if (!bursts[id].responded && overlaps(bursts[id], target.base, target.size)) begin
              fail($sformatf("UNLINKED reply for %s before the response of the burst at %h",
                             target.describe(), bursts[id].address));
            end
          end
          target.closed = 1'b1;
          target.unlink_outstanding = 1'b0;
          closed.push_back(target);
        end
      end else begin
        if (handle != command.handle && handle != 0) begin
          fail($sformatf("NOT_FOUND reply names handle %h, command named %h", handle, command.handle));
        end
        if (command.target != null) begin
          command.target.unlink_outstanding = 1'b0;
        end
      end
    endfunction

    // the reply of a raced unlink tells whether the racing header took the receive
    function void unlink_race_reply(rxm_command command, int status);
      rxm_receive target;
      rxm_message message;
      target = command.target;
      message = target.race_message;
      if (message == null) begin
        if (target.pending == 0 && target.unresolved == 0) begin
          settle_unlink(target);
        end
      end else if (status == UNLINK_UNLINKED) begin
        unlink_went_first(message);
      end else if (!message.ended) begin
        fail($sformatf("unlink of %s answered %0d before %s, which raced it, ended", target.describe(), status,
                       message.describe()));
      end else if (message.open) begin
        message_resolved_commit(message);
      end
    endfunction

    function void observe_completion(bit [127:0] data);
      int status;
      int handle;
      int unsigned length;
      bit [15:0] source;
      bit [63:0] match_bits;
      bit from_overflow;
      rxm_job found;
      bit table_form;
      bit host_error;
      status = data[7:4];
      handle = data[19:8];
      length = data[43:20];
      source = data[59:44];
      match_bits = data[123:60];
      from_overflow = data[124];
      completions_seen++;
      if (data[127:125] != 0) begin
        fail($sformatf("completion has nonzero bits 127:125: %h", data));
      end

      found = null;
      foreach (jobs[i]) begin
        rxm_job job;
        bit form_ok;
        job = jobs[i];
        if (job.completed || !(job.expect_completion || job.open) || job.aborted) begin
          continue;
        end
        if (job.message.source != source || job.message.match_bits != match_bits || job.count != length) begin
          continue;
        end
        if (job.drain) begin
          form_ok = from_overflow && handle == claim_handle(job.receive.tag);
        end else begin
          form_ok = !from_overflow && handle < 'h800 &&
                    (job.receive.handle < 0 ? (job.receive.bound_handle < 0 || job.receive.bound_handle == handle)
                                            : job.receive.handle == handle);
          if (!form_ok && job.either_form) begin
            form_ok = from_overflow && handle == claim_handle(job.receive.tag);
          end
        end
        if (form_ok) begin
          found = job;
          break;
        end
      end
      if (found == null) begin
        fail($sformatf("completion matches no expected one: status %0d handle %h length %0d src %0d bits %h overflow %0d",
                       status, handle, length, source, match_bits, from_overflow));
        return;
      end

      found.completed = 1'b1;
      found.completion_cycle = cycle;
      found.message.release_space(cycle);
      found.message.completion_seen = 1'b1;
      if (found.drain) begin
        claims_seen++;
      end
      table_form = !from_overflow;
      if (!found.drain && found.either_form) begin
        if (table_form) begin
          table_form_races++;
          if (found.receive.handle < 0) begin
            found.receive.bound_handle = handle;
          end
        end else begin
          claim_form_races++;
          if (found.message.committed) begin
            count_matched--;
            count_unexpected++;
          end
        end
      end
      if (found.open) begin
        message_resolved_commit(found.message);
      end

      // every byte written and every response back
      if (found.written_count != found.count) begin
        fail($sformatf("completion of %s with %0d of %0d bytes written", found.message.describe(),
                       found.written_count, found.count));
      end
      host_error = 1'b0;
      foreach (found.bursts[i]) begin
        if (!bursts.exists(found.bursts[i]) || !bursts[found.bursts[i]].responded) begin
          fail($sformatf("completion of %s before all its write responses", found.message.describe()));
        end else if (bursts[found.bursts[i]].response != 2'b00) begin
          host_error = 1'b1;
        end
      end
      if (host_error) begin
        if (status != DONE_HOST_ERROR) begin
          fail($sformatf("completion of %s has status %0d, a response was not OKAY", found.message.describe(), status));
        end
      end else if (found.truncated) begin
        if (status != DONE_TRUNCATED) begin
          fail($sformatf("completion of %s has status %0d, expected TRUNCATED", found.message.describe(), status));
        end
      end else if (status != DONE_OK) begin
        fail($sformatf("completion of %s has status %0d, expected OK", found.message.describe(), status));
      end

      foreach (jobs[i]) begin
        if (jobs[i] == found) begin
          jobs.delete(i);
          break;
        end
      end
    endfunction

    function void observe_notice(bit [127:0] data);
      bit found_open;
      int kind;
      int reason;
      bit [15:0] id;
      bit [15:0] source;
      int unsigned length;
      bit [63:0] match_bits;
      int index;
      rxm_message message;
      kind = data[3:0];
      reason = data[7:4];
      id = data[23:8];
      source = data[39:24];
      length = data[63:40];
      match_bits = data[127:64];
      notices_seen++;

      index = -1;
      foreach (notices[i]) begin
        if (notices[i].kind == kind && notices[i].message.id == id && notices[i].message.source == source &&
            notices[i].message.length[23:0] == length && notices[i].message.match_bits == match_bits) begin
          index = i;
          break;
        end
      end
      if (index < 0 && kind == EVT_ABORT) begin
        // resource abort of a message whose outcome is open
        foreach (jobs[i]) begin
          if (jobs[i].open && jobs[i].message.id == id && jobs[i].message.source == source &&
              jobs[i].message.match_bits == match_bits) begin
            message = jobs[i].message;
            break;
          end
        end
        if (message == null) begin
          foreach (unexpected[i]) begin
            if (unexpected[i].open && unexpected[i].id == id && unexpected[i].source == source) begin
              message = unexpected[i];
              break;
            end
          end
        end
        if (message == null) begin
          fail($sformatf("abort notice matches no message: reason %0d id %0d src %0d bits %h length %0d",
                         reason, id, source, match_bits, length));
          return;
        end
        if (reason != REASON_RESOURCE) begin
          fail($sformatf("%s aborted with reason %0d, only a resource abort is possible", message.describe(), reason));
        end
        if (message.length[23:0] != length) begin
          fail($sformatf("abort notice of %s gives length %0d", message.describe(), length));
        end
        message.notice_seen = 1'b1;
        message_resolved_abort(message, reason);
        return;
      end
      if (index < 0 && kind == EVT_UNEXPECTED) begin
        foreach (unexpected[i]) begin
          if (unexpected[i].open && unexpected[i].id == id && unexpected[i].source == source &&
              unexpected[i].match_bits == match_bits) begin
            message = unexpected[i];
            break;
          end
        end
        found_open = 1'b0;
        if (message != null) begin
          found_open = reason == 0;
        end
        if (found_open) begin
          message.notice_seen = 1'b1;
          message.open = 1'b0;
          commit_message(message);
          forget_notice(message, EVT_UNEXPECTED);
          resume_searches();
          return;
        end

        // a header that raced an unlink missed the receive
        foreach (jobs[i]) begin
          if (jobs[i].open && jobs[i].message.unlink_race && jobs[i].message.id == id &&
              jobs[i].message.source == source && jobs[i].message.match_bits == match_bits) begin
            message = jobs[i].message;
            break;
          end
        end
        if (message != null && reason == 0) begin
          message.notice_seen = 1'b1;
          unlink_went_first(message);
          forget_notice(message, EVT_UNEXPECTED);
          return;
        end
        message = null;

        // a message that met its receive's append went to the list and committed
        foreach (jobs[i]) begin
          if (jobs[i].open && jobs[i].either_form && jobs[i].message.id == id && jobs[i].message.source == source &&
              jobs[i].message.match_bits == match_bits) begin
            message = jobs[i].message;
            break;
          end
        end
        found_open = 1'b0;
        if (message != null) begin
          found_open = reason == 0;
        end
        if (found_open) begin
          message.notice_seen = 1'b1;
          message_resolved_commit(message);
          forget_notice(message, EVT_UNEXPECTED);
          resume_searches();
          return;
        end
        fail($sformatf("unexpected notice matches no message: id %0d src %0d bits %h length %0d",
                       id, source, match_bits, length));
        return;
      end
      if (index < 0) begin
        fail($sformatf("notice matches no message: %h", data));
        return;
      end

      message = notices[index].message;
      if (kind == EVT_UNEXPECTED) begin
        if (reason != 0) begin
          fail($sformatf("unexpected notice of %s has reason %0d", message.describe(), reason));
        end
        if (message.completion_seen) begin
          fail($sformatf("unexpected notice of %s after its completion", message.describe()));
        end
      end else begin
        if (reason > 15 || !notices[index].reasons[reason]) begin
          fail($sformatf("%s aborted with reason %0d, allowed mask %b", message.describe(), reason,
                         notices[index].reasons));
        end
        message.abort_reason = reason;
        message.release_space(cycle);
      end
      message.notice_seen = 1'b1;
      notices.delete(index);
    endfunction

    function void forget_notice(rxm_message message, int kind);
      foreach (notices[i]) begin
        if (notices[i].message == message && notices[i].kind == kind) begin
          notices.delete(i);
          break;
        end
      end
    endfunction

    // host port
    function bit overlaps(rxm_burst burst, longint unsigned base, longint unsigned size);
      longint unsigned first;
      longint unsigned last;
      first = burst.address;
      last = burst.address + burst.beats * 32;
      return size > 0 && first < base + size && base < last;
    endfunction

    function void host_address(int id, bit [63:0] address, int beats, longint at);
      rxm_burst burst;
      cycle = at;
      burst = new;
      burst.id = id;
      burst.address = address;
      burst.beats = beats;
      burst.issue_cycle = at;
      bursts[id] = burst;
      foreach (closed[i]) begin
        if (overlaps(burst, closed[i].base, closed[i].size)) begin
          fail($sformatf("burst at %h after the UNLINKED reply of %s", address, closed[i].describe()));
        end
      end
    endfunction

    function void host_write(int id, int beat, bit [255:0] data, bit [31:0] strobe, longint w_cycle, longint at);
      longint unsigned address;
      rxm_job candidates[$];
      rxm_job whole[$];
      cycle = at;
      if (!bursts.exists(id)) begin
        fail($sformatf("write beat of unknown burst %0d", id));
        return;
      end
      address = bursts[id].address + beat * 32;
      foreach (jobs[i]) begin
        if (jobs[i].count > 0 && jobs[i].base < address + 32 && address < longint'(jobs[i].base) + jobs[i].count) begin
          candidates.push_front(jobs[i]);
        end
      end

      // A beat goes to a job that it matches in every strobed byte, when one does, so that a byte
      // that merely equals another job's payload does not give that job the burst and its response.
      foreach (candidates[k]) begin
        bit every;
        every = 1'b1;
        for (int j = 0; j < 32; j++) begin
          if (strobe[j] && (!candidates[k].covers(address + j) ||
                            candidates[k].message.payload[address + j - candidates[k].base] != data[8*j +: 8])) begin
            every = 1'b0;
          end
        end
        if (every) begin
          whole.push_back(candidates[k]);
        end
      end
      if (whole.size() > 0) begin
        candidates = whole;
      end
      for (int j = 0; j < 32; j++) begin
        longint unsigned byte_address;
        byte unsigned value;
        rxm_job chosen;
        if (!strobe[j]) begin
          continue;
        end
        byte_address = address + j;
        value = data[8*j +: 8];
        chosen = null;
        foreach (candidates[k]) begin
          if (candidates[k].covers(byte_address) &&
              candidates[k].message.payload[byte_address - candidates[k].base] == value &&
              !candidates[k].written[byte_address - candidates[k].base]) begin
            chosen = candidates[k];
            break;
          end
        end
        if (chosen == null) begin
          foreach (candidates[k]) begin
            if (candidates[k].covers(byte_address) &&
                candidates[k].message.payload[byte_address - candidates[k].base] == value) begin
              chosen = candidates[k];
              break;
            end
          end
        end
        if (chosen == null) begin
          rxm_job nearest;
          nearest = null;
          foreach (candidates[k]) begin
            if (candidates[k].covers(byte_address)) begin
              nearest = candidates[k];
              break;
            end
          end
          if (nearest != null) begin
            fail($sformatf("host byte %h written %h, %s gives %h at offset %0d", byte_address, value,
                           nearest.message.describe(),
                           nearest.message.payload[byte_address - nearest.base], byte_address - nearest.base));
          end else begin
            fail($sformatf("host byte %h written %h (strobe %h at burst %h), no message writes there",
                           byte_address, value, strobe, bursts[id].address));
          end
          continue;
        end
        if (!chosen.written[byte_address - chosen.base]) begin
          chosen.written[byte_address - chosen.base] = 1'b1;
          chosen.written_count++;
        end
        if (chosen.first_write_cycle < 0) begin
          chosen.first_write_cycle = w_cycle;
        end
        if (chosen.bursts.size() == 0 || chosen.bursts[$] != id) begin
          chosen.bursts.push_back(id);
        end
        foreach (closed[i]) begin
          if (byte_address >= closed[i].base && byte_address < longint'(closed[i].base) + closed[i].size) begin
            fail($sformatf("host byte %h written after the UNLINKED reply of %s", byte_address, closed[i].describe()));
          end
        end
      end
    endfunction

    function void host_response(int id, bit [1:0] response, longint at);
      cycle = at;
      if (!bursts.exists(id)) begin
        fail($sformatf("response for unknown burst %0d", id));
        return;
      end
      bursts[id].responded = 1'b1;
      bursts[id].response = response;
    endfunction

    // quiet point: every port idle, every event delivered
    function void quiet(longint at);
      cycle = at;
      if (commands.size() != 0) begin
        fail($sformatf("%0d commands without a reply, first tag %0d", commands.size(), commands[0].tag));
        commands.delete();
      end
      if (inflight.size() != 0) begin
        bench_fault($sformatf("%0d messages still in flight at a quiet point", inflight.size()));
      end
      for (int i = 0; i < jobs.size(); ) begin
        rxm_job job;
        job = jobs[i];
        if (job.open) begin
          // no completion came, so it was aborted and its notice dropped
          if (!event_stress_seen) begin
            fail($sformatf("%s has neither a completion nor an abort notice", job.message.describe()));
          end
          message_resolved_abort(job.message, REASON_RESOURCE);
          notices_missing++;
        end else if (job.expect_completion && !job.completed) begin
          fail($sformatf("no completion for %s (%s)", job.message.describe(), job.receive.describe()));
        end
        jobs.delete(i);
      end
      foreach (unexpected[i]) begin
        if (unexpected[i].open) begin
          bench_fault($sformatf("%s left open at a quiet point", unexpected[i].describe()));
        end
      end
      foreach (notices[i]) begin
        if (notices[i].optional) begin
          notices_missing_optional++;
        end else begin
          if (!event_stress_seen) begin
            fail($sformatf("notice type %0d of %s missing, the event port was never stalled",
                           notices[i].kind, notices[i].message.describe()));
          end
          notices_missing++;
        end
      end
      notices.delete();

      // at a quiet point only the unclaimed list entries hold space
      for (int i = 0; i < held.size(); ) begin
        bit listed;
        listed = 1'b0;
        foreach (unexpected[k]) begin
          if (unexpected[k] == held[i]) begin
            listed = 1'b1;
          end
        end
        if (listed) begin
          i++;
        end else begin
          held[i].release_space(cycle);
          held.delete(i);
        end
      end
      foreach (bursts[id]) begin
        if (!bursts[id].responded) begin
          fail($sformatf("burst at %h has no response at a quiet point", bursts[id].address));
        end
      end
      bursts.delete();
      stress_seen = stress;
      event_stress_seen = event_stress;
    endfunction

    // counters after a quiet point
    function void counter_range(bit [9:0] address, output longint unsigned low, output longint unsigned high);
      longint unsigned exact[5];
      longint unsigned loose[5];
      foreach (exact[r]) begin
        exact[r] = 0;
        loose[r] = 0;
      end
      foreach (aborted_messages[i]) begin
        int reasons;
        reasons = aborted_messages[i].abort_reasons();
        if (aborted_messages[i].abort_reason != 0) begin
          exact[aborted_messages[i].abort_reason]++;
        end else if (reasons == 0) begin
          exact[REASON_RESOURCE]++;
        end else if ($countones(reasons) == 1) begin
          for (int r = 1; r < 5; r++) begin
            if (reasons[r]) begin
              exact[r]++;
            end
          end
        end else begin
          for (int r = 1; r < 5; r++) begin
            if (reasons[r]) begin
              loose[r]++;
            end
          end
        end
      end
      low = 0;
      high = 0;
      case (address)
        REG_CNT_FRAMES: begin
          low = count_frames;
          high = count_frames;
        end
        REG_CNT_MATCHED: begin
          low = count_matched;
          high = count_matched;
        end
        REG_CNT_UNEXPECTED: begin
          low = count_unexpected;
          high = count_unexpected;
        end
        REG_CNT_ABORT_MAC: begin
          low = exact[REASON_MAC];
          high = low + loose[REASON_MAC];
        end
        REG_CNT_ABORT_CRC: begin
          low = exact[REASON_CRC];
          high = low + loose[REASON_CRC];
        end
        REG_CNT_ABORT_LENGTH: begin
          low = exact[REASON_LENGTH];
          high = low + loose[REASON_LENGTH];
        end
        REG_CNT_ABORT_RESOURCE: begin
          low = exact[REASON_RESOURCE];
          high = low + loose[REASON_RESOURCE];
        end
        REG_CNT_NOTICE_DROPPED: begin
          low = notices_missing;
          high = notices_missing + notices_missing_optional;
        end
        REG_CNT_APPEND_REFUSED: begin
          low = count_refused;
          high = count_refused;
        end
        REG_CNT_DROPPED_FRAMES: begin
          low = count_dropped_frames;
          high = count_dropped_frames + count_dropped_frames_maybe;
        end
        default: begin
        end
      endcase
    endfunction

    // next posting sequence; a CLAIMED append takes no number
    function void sequence_range(output longint unsigned low, output longint unsigned high);
      low = (seq_base + seq_taken - seq_claimed) & SEQ_MASK;
      high = low;
    endfunction
  endclass

endpackage
