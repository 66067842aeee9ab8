package ecte_bench_pkg;

  import ecte_model_pkg::*;

  // delivery kinds recorded on a frame
  localparam int DELIVERY_NEW = 1;
  localparam int DELIVERY_EXTRA = 2;
  localparam int DELIVERY_DUPLICATE = 3;
  localparam int DELIVERY_LATE = 4;

  // dma_out_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_HALF = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;
  localparam int READY_R1 = 4;

  int errors = 0;
  bit verbose = 0;
  int error_limit = 20;

  function automatic void fail(string text, real now_ns);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", now_ns, text);
  endfunction

  function automatic void trace(string text, real now_ns);
    if (verbose)
      $display("%0.3f ns: %s", now_ns, text);
  endfunction

  function automatic int popcount(bit [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  // shared agent controls
  ecte_frame rx_queue [RAILS][$];
  int tx_ready_mode [RAILS];
  bit tx_stall [RAILS];
  int tx_stall_after [RAILS];
  bit loopback = 0;
  int dma_out_mode = READY_HIGH;
  int rx_bubble_percent = 0;
  int rx_edges [RAILS];
  int rx_starts [RAILS];
  int rx_frames [RAILS];
  real rx_trailer_ns [RAILS];
  ecte_frame rx_active [RAILS];
  int rx_index [RAILS];
  bit rx_busy [RAILS];
  int tx_edges [RAILS];
  int tx_beats [RAILS];
  int tx_frames [RAILS];
  int tx_open_seq [RAILS];
  int dma_in_gap_max = 0;
  int dma_in_bubble_percent = 0;
  int dma_in_sent = 0;
  bit rx_enable_model = 0;
  real rx_disable_ns = 0.0;
  int dma_out_beats = 0;
  real dma_out_beat_ns = 0.0;
  ecte_message dma_in_queue [$];
  int dma_in_start_error [$];
  int dma_in_end_error [$];

  // receive side expectation of one message
  class ecte_record;
    ecte_message message;
    bit [7:0] certain;
    bit [7:0] maybe;
    real arrival_time [RAILS];
    bit output_started;
    bit discarded;
    int outputs;
    int lost_outputs;
    int order;
    real output_ns;
    function new(ecte_message message);
      this.message = message;
      certain = '0;
      maybe = '0;
      output_started = 0;
      discarded = 0;
      outputs = 0;
      lost_outputs = 0;
      order = 0;
      output_ns = 0.0;
      for (int r = 0; r < RAILS; r++)
        arrival_time[r] = 0.0;
    endfunction
  endclass

  class ecte_scoreboard;
    ecte_record records [bit [62:0]];
    ecte_record current;
    int beat_index;
    int incarnation;
    real lost_slack_ns;
    bit timeout_enabled;

    int rx_good_min [RAILS];
    int rx_good_max [RAILS];
    int rx_bad_min [RAILS];
    int rx_bad_max [RAILS];
    int discard_min;
    int discard_max;
    int rebuilt_count;
    int lost_count;

    int beats_seen;
    int rebuilt_seen;
    int lost_seen;
    real last_beat_ns;
    real second_beat_ns;
    int outputs_total;

    function new();
      current = null;
      beat_index = 0;
      incarnation = 0;
      lost_slack_ns = 100.0;
      timeout_enabled = 1;
      beats_seen = 0;
      rebuilt_seen = 0;
      lost_seen = 0;
      last_beat_ns = 0.0;
      second_beat_ns = 0.0;
      outputs_total = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int r = 0; r < RAILS; r++) begin
        rx_good_min[r] = 0;
        rx_good_max[r] = 0;
        rx_bad_min[r] = 0;
        rx_bad_max[r] = 0;
      end
      discard_min = 0;
      discard_max = 0;
      rebuilt_count = 0;
      lost_count = 0;
    endfunction

    function void add(ecte_message message);
      if (records.exists(message.desc[62:0]))
        return;
      records[message.desc[62:0]] = new(message);
    endfunction

    function ecte_record find(ecte_message message);
      if (!records.exists(message.desc[62:0]))
        add(message);
      return records[message.desc[62:0]];
    endfunction

    // a good frame whose trailer was taken at the port
    function void delivered(ecte_frame frame, bit certain, real now_ns);
      ecte_record record;
      int rail;
      bit [7:0] have;
      record = find(frame.message);
      rail = frame.rail;
      frame.incarnation = incarnation;
      frame.certain = certain;
      frame.counted = 1;
      rx_good_max[rail]++;
      if (certain)
        rx_good_min[rail]++;
      have = record.certain | record.maybe;
      if (record.output_started || record.discarded) begin
        frame.delivery = DELIVERY_LATE;
        discard_max++;
        if (certain)
          discard_min++;
      end else if (have[rail]) begin
        frame.delivery = DELIVERY_DUPLICATE;
        discard_max++;
        if (certain && record.certain[rail])
          discard_min++;
      end else begin
        frame.delivery = (popcount(have) >= DATA_RAILS) ? DELIVERY_EXTRA : DELIVERY_NEW;
        if (frame.delivery == DELIVERY_EXTRA)
          discard_max++;
        if (certain)
          record.certain[rail] = 1'b1;
        else
          record.maybe[rail] = 1'b1;
        record.arrival_time[rail] = now_ns;
      end
    endfunction

    // a reset soon after the trailer may still drop the arrival record
    function void downgrade(ecte_frame frame);
      ecte_record record;
      if (!frame.counted || !frame.certain || frame.incarnation != incarnation)
        return;
      record = find(frame.message);
      frame.certain = 0;
      rx_good_min[frame.rail]--;
      if (frame.delivery == DELIVERY_LATE || frame.delivery == DELIVERY_DUPLICATE)
        discard_min--;
      if ((frame.delivery == DELIVERY_NEW || frame.delivery == DELIVERY_EXTRA) && !record.output_started) begin
        record.certain[frame.rail] = 1'b0;
        record.maybe[frame.rail] = 1'b1;
      end
    endfunction

    function void bad_frame(int rail, int low, int high);
      rx_bad_min[rail] += low;
      rx_bad_max[rail] += high;
    endfunction

    function void core_reset();
      incarnation++;
      foreach (records[key]) begin
        records[key].certain = '0;
        records[key].maybe = '0;
        records[key].output_started = 0;
        records[key].discarded = 0;
      end
      current = null;
      beat_index = 0;
      clear_counters();
    endfunction

    function void dma_beat(beat_t data, bit [63:0] desc, bit start, bit last, real now_ns);
      ecte_record record;
      bit [7:0] arrived;
      bit [7:0] have;
      bit [7:0] old_certain;
      beat_t expected;
      beats_seen++;
      last_beat_ns = now_ns;
      if (current == null) begin
        if (!start) begin
          fail("dma_out beat without start outside a message", now_ns);
          return;
        end
        if (!records.exists(desc[62:0])) begin
          fail($sformatf("dma_out start with unknown descriptor %h", desc), now_ns);
          return;
        end
        record = records[desc[62:0]];
        have = record.certain | record.maybe;
        if (record.output_started)
          fail($sformatf("message seq %0d epoch %0d returned twice", record.message.seq, record.message.epoch), now_ns);
        if (record.discarded)
          fail($sformatf("message seq %0d epoch %0d returned, although each of its fragments came after a newer message",
                         record.message.seq, record.message.epoch), now_ns);
        record.output_started = 1;
        record.outputs++;
        outputs_total++;
        record.order = outputs_total;
        record.output_ns = now_ns;
        if (desc[63]) begin
          arrived = data[23:16];
          old_certain = '0;
          for (int r = 0; r < RAILS; r++)
            if (record.certain[r] && record.arrival_time[r] < now_ns - lost_slack_ns)
              old_certain[r] = 1'b1;
          expected = record.message.lost_beat(arrived);
          if (!last)
            fail("lost beat without end", now_ns);
          if (data != expected)
            fail($sformatf("lost beat of seq %0d epoch %0d: got %h expected %h", record.message.seq,
                           record.message.epoch, data[31:0], expected[31:0]), now_ns);
          if ((arrived & ~have) != 0)
            fail($sformatf("lost beat of seq %0d names rails %b that never arrived (arrived %b)",
                           record.message.seq, arrived, have), now_ns);
          if ((old_certain & ~arrived) != 0)
            fail($sformatf("lost beat of seq %0d leaves out rails %b that arrived before", record.message.seq,
                           old_certain & ~arrived), now_ns);
          if (popcount(arrived) >= DATA_RAILS)
            fail($sformatf("message seq %0d reported lost with %0d rails", record.message.seq, popcount(arrived)), now_ns);
          // rails that arrived but are not named came after the grant
          for (int r = 0; r < RAILS; r++)
            if (have[r] && !arrived[r]) begin
              discard_max++;
              if (record.certain[r])
                discard_min++;
            end
          lost_count++;
          lost_seen++;
          record.lost_outputs++;
        end else begin
          if (popcount(have) < DATA_RAILS)
            fail($sformatf("message seq %0d rebuilt with only rails %b", record.message.seq, have), now_ns);
          if (last)
            fail("rebuilt message ends on its start beat", now_ns);
          if (data != record.message.dma_beat(0))
            fail($sformatf("dma_out beat 0 of seq %0d wrong", record.message.seq), now_ns);
          current = record;
          beat_index = 1;
        end
        return;
      end
      if (start)
        fail($sformatf("start inside message seq %0d at beat %0d", current.message.seq, beat_index), now_ns);
      if (desc != '0)
        fail($sformatf("dma_out_desc not zero on beat %0d", beat_index), now_ns);
      if (data != current.message.dma_beat(beat_index))
        fail($sformatf("dma_out beat %0d of seq %0d epoch %0d wrong", beat_index, current.message.seq,
                       current.message.epoch), now_ns);
      if (beat_index == 1)
        second_beat_ns = now_ns;
      if (last != (beat_index == MESSAGE_BEATS - 1))
        fail($sformatf("dma_out end flag wrong on beat %0d", beat_index), now_ns);
      beat_index++;
      if (last || beat_index == MESSAGE_BEATS) begin
        rebuilt_count++;
        rebuilt_seen++;
        current = null;
        beat_index = 0;
      end
    endfunction

    // outputs that the deliveries so far make certain
    function int pending();
      int count;
      count = 0;
      foreach (records[key]) begin
        if (records[key].output_started || records[key].discarded)
          continue;
        if (popcount(records[key].certain) >= DATA_RAILS)
          count++;
        else if (timeout_enabled && records[key].certain != 0)
          count++;
      end
      if (current != null)
        count++;
      return count;
    endfunction

    function string describe_pending();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (records[key]) begin
        if (records[key].output_started || records[key].discarded || shown >= 4)
          continue;
        if (popcount(records[key].certain) >= DATA_RAILS || (timeout_enabled && records[key].certain != 0)) begin
          text = {text, $sformatf(" seq %0d epoch %0d rails %b;", records[key].message.seq, records[key].message.epoch,
                                  records[key].certain)};
          shown++;
        end
      end
      if (current != null)
        text = {text, $sformatf(" seq %0d at beat %0d", current.message.seq, beat_index)};
      return text;
    endfunction

    function void final_check(real now_ns);
      foreach (records[key]) begin
        if (records[key].output_started || records[key].discarded)
          continue;
        if (popcount(records[key].certain) >= DATA_RAILS)
          fail($sformatf("message seq %0d epoch %0d desc %h with rails %b never returned", records[key].message.seq,
                         records[key].message.epoch, records[key].message.desc, records[key].certain), now_ns);
        else if (timeout_enabled && records[key].certain != 0)
          fail($sformatf("partial message seq %0d epoch %0d with rails %b never reported lost",
                         records[key].message.seq, records[key].message.epoch, records[key].certain), now_ns);
      end
      if (current != null)
        fail($sformatf("dma_out message seq %0d stopped at beat %0d", current.message.seq, beat_index), now_ns);
    endfunction
  endclass

  // reference receiver of the far end
  class ecte_tx_record;
    ecte_message message;
    real accept_ns;
    bit [7:0] sent;
    real start_ns [RAILS];
    real first_frame_ns;
    real last_frame_ns;
    function new(ecte_message message, real accept_ns);
      this.message = message;
      this.accept_ns = accept_ns;
      sent = '0;
      for (int r = 0; r < RAILS; r++)
        start_ns[r] = 0.0;
      first_frame_ns = -1.0;
      last_frame_ns = -1.0;
    endfunction
  endclass

  class ecte_tx_reference;
    ecte_tx_record by_seq [int];
    ecte_tx_record order [$];
    int next_seq;
    bit [7:0] epoch;
    int last_seq [RAILS];
    real affect_start [RAILS][$];
    real affect_end [RAILS][$];
    bit affect_disable [RAILS][$];
    int frames_checked;
    int messages_accepted;

    function new();
      next_seq = 0;
      epoch = 0;
      frames_checked = 0;
      messages_accepted = 0;
      for (int r = 0; r < RAILS; r++)
        last_seq[r] = -1;
    endfunction

    function void accepted(ecte_message message, real start_ns);
      ecte_tx_record record;
      message.set_header(next_seq[15:0], epoch);
      record = new(message, start_ns);
      by_seq[next_seq] = record;
      order.push_back(record);
      next_seq++;
      messages_accepted++;
    endfunction

    function void core_reset();
      by_seq.delete();
      order.delete();
      next_seq = 0;
      messages_accepted = 0;
      for (int r = 0; r < RAILS; r++) begin
        last_seq[r] = -1;
        affect_start[r].delete();
        affect_end[r].delete();
        affect_disable[r].delete();
      end
    endfunction

    function void affect_begin(int rail, bit is_disable, real now_ns);
      affect_start[rail].push_back(now_ns);
      affect_end[rail].push_back(1.0e12);
      affect_disable[rail].push_back(is_disable);
    endfunction

    function void affect_stop(int rail, bit is_disable, real now_ns);
      for (int i = affect_end[rail].size() - 1; i >= 0; i--)
        if (affect_disable[rail][i] == is_disable && affect_end[rail][i] > 1.0e11) begin
          affect_end[rail][i] = now_ns;
          return;
        end
    endfunction

    // a reset or disable near the message's time in the buffer may have skipped it
    function bit affected(int rail, ecte_tx_record record, real now_ns);
      real from_ns;
      real to_ns;
      from_ns = (record.first_frame_ns >= 0.0) ? record.first_frame_ns - 120.0 : record.accept_ns - 120.0;
      to_ns = (record.last_frame_ns >= 0.0) ? record.last_frame_ns + 60.0 : now_ns;
      if (from_ns > record.accept_ns)
        from_ns = record.accept_ns;
      for (int i = 0; i < affect_start[rail].size(); i++)
        if (affect_start[rail][i] <= to_ns && affect_end[rail][i] >= from_ns)
          return 1;
      return 0;
    endfunction

    // the encoder starts a message after dma_in took it and before its first frame leaves, so a
    // disable that covers that whole span was seen at the message boundary
    function bit sent_while_disabled(int rail, ecte_tx_record record);
      real earliest;
      earliest = 1.0e12;
      for (int r = 0; r < RAILS; r++)
        if (record.sent[r] && record.start_ns[r] < earliest)
          earliest = record.start_ns[r];
      for (int i = 0; i < affect_start[rail].size(); i++)
        if (affect_disable[rail][i] && affect_start[rail][i] + 40.0 < record.accept_ns && affect_end[rail][i] > earliest)
          return 1;
      return 0;
    endfunction

    function ecte_message check_frame(int rail, ref word_t data [$], ref bit start [$], ref bit last [$],
                             ref bit [5:0] bytes [$], input real start_ns, input real now_ns);
      ecte_tx_record record;
      word_t header;
      bit [31:0] crc;
      int seq;
      bit ok;
      ok = 1;
      frames_checked++;
      if (data.size() != FRAME_BEATS) begin
        fail($sformatf("rail %0d transmit frame of %0d beats", rail, data.size()), now_ns);
        return null;
      end
      for (int k = 0; k < FRAME_BEATS; k++) begin
        if (start[k] != (k == 0) || last[k] != (k == FRAME_BEATS - 1)) begin
          fail($sformatf("rail %0d transmit start/end flags wrong on beat %0d", rail, k), now_ns);
          ok = 0;
        end
        if (bytes[k] != ((k == FRAME_BEATS - 1) ? 6'd4 : 6'd32)) begin
          fail($sformatf("rail %0d transmit bytes %0d on beat %0d", rail, bytes[k], k), now_ns);
          ok = 0;
        end
      end
      header = data[0];
      seq = header[15:0];
      if (header[23:16] != rail || header[255:96] != '0) begin
        fail($sformatf("rail %0d transmit header index %0d or padding wrong", rail, header[23:16]), now_ns);
        ok = 0;
      end
      crc = ecte_crc::over_words(data, 33);
      if (data[33][31:0] != crc || data[33][255:32] != '0) begin
        fail($sformatf("rail %0d transmit CRC %h, computed %h", rail, data[33][31:0], crc), now_ns);
        ok = 0;
      end
      if (!by_seq.exists(seq)) begin
        fail($sformatf("rail %0d sent seq %0d that was never taken from dma_in", rail, seq), now_ns);
        return null;
      end
      record = by_seq[seq];
      if (header[31:24] != record.message.epoch || header[95:32] != record.message.desc) begin
        fail($sformatf("rail %0d seq %0d header epoch %0d desc %h, expected %0d %h", rail, seq, header[31:24],
                       header[95:32], record.message.epoch, record.message.desc), now_ns);
        ok = 0;
      end
      for (int k = 1; k <= ROWS; k++)
        if (data[k] != record.message.word[rail][k-1]) begin
          fail($sformatf("rail %0d seq %0d row %0d is not the message's fragment", rail, seq, k - 1), now_ns);
          ok = 0;
          break;
        end
      if (record.sent[rail]) begin
        fail($sformatf("rail %0d sent seq %0d twice", rail, seq), now_ns);
        ok = 0;
      end
      if (seq <= last_seq[rail]) begin
        fail($sformatf("rail %0d sent seq %0d after seq %0d", rail, seq, last_seq[rail]), now_ns);
        ok = 0;
      end
      last_seq[rail] = seq;
      record.sent[rail] = 1'b1;
      record.start_ns[rail] = start_ns;
      if (record.first_frame_ns < 0.0 || start_ns < record.first_frame_ns)
        record.first_frame_ns = start_ns;
      record.last_frame_ns = now_ns;
      return ok ? record.message : null;
    endfunction

    // messages that some rail still owes
    function int pending(real now_ns);
      int count;
      count = 0;
      foreach (order[i])
        for (int r = 0; r < RAILS; r++)
          if (!order[i].sent[r] && !affected(r, order[i], now_ns) && !tx_stall[r])
            count++;
      return count;
    endfunction

    function void final_check(real now_ns);
      foreach (order[i])
        for (int r = 0; r < RAILS; r++) begin
          if (!order[i].sent[r] && !affected(r, order[i], now_ns))
            fail($sformatf("rail %0d never sent seq %0d", r, order[i].message.seq), now_ns);
          if (order[i].sent[r] && sent_while_disabled(r, order[i]))
            fail($sformatf("rail %0d sent seq %0d, which was encoded while its transmit was disabled", r,
                           order[i].message.seq), now_ns);
        end
    endfunction
  endclass

  ecte_scoreboard scoreboard;
  ecte_tx_reference tx_reference;

  // every shared variable gets its start value here, since a gate-level run fills the ones left open
  function automatic void start_values();
    errors = 0;
    error_limit = 20;
    loopback = 0;
    dma_out_mode = READY_HIGH;
    rx_bubble_percent = 0;
    dma_in_gap_max = 0;
    dma_in_bubble_percent = 0;
    dma_in_sent = 0;
    rx_enable_model = 0;
    rx_disable_ns = 0.0;
    dma_out_beats = 0;
    dma_out_beat_ns = 0.0;
    dma_in_queue.delete();
    dma_in_start_error.delete();
    dma_in_end_error.delete();
    for (int r = 0; r < RAILS; r++) begin
      rx_queue[r].delete();
      tx_ready_mode[r] = 0;
      tx_stall[r] = 0;
      tx_stall_after[r] = 0;
      rx_edges[r] = 0;
      rx_starts[r] = 0;
      rx_frames[r] = 0;
      rx_trailer_ns[r] = 0.0;
      rx_active[r] = null;
      rx_index[r] = 0;
      rx_busy[r] = 0;
      tx_edges[r] = 0;
      tx_beats[r] = 0;
      tx_frames[r] = 0;
      tx_open_seq[r] = 0;
    end
    scoreboard = new();
    tx_reference = new();
  endfunction

endpackage
