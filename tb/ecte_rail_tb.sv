module ecte_rail_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  localparam int RAIL = 5;
  localparam real RAIL_PERIOD_NS = 1.28;
  localparam int OUTPUT_DELAY = 5;

  // clocks
  real core_period_ns = 0.7092;
  longint core_half_ps = 355;
  logic core_clk = 1'b0;
  logic rail_rx_clk = 1'b0;
  logic rail_tx_clk = 1'b0;
  int core_edges = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    core_half_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    #0.2;
    forever begin
      #(core_half_ps / 1000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.25;
    forever begin
      #(RAIL_PERIOD_NS / 2.0);
      rail_rx_clk = ~rail_rx_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(RAIL_PERIOD_NS / 2.0);
      rail_tx_clk = ~rail_tx_clk;
    end
  end

  // resets start high so that their fall clears the synchronizers at once
  logic core_rst_n = 1'b1;
  logic rail_rx_rst_n = 1'b1;
  logic rail_tx_rst_n = 1'b1;
  logic armed = 1'b0;

  // dut ports
  logic [2:0]   scan_in = '0;
  logic [2:0]   scan_out;
  logic         rail_rx_valid;
  logic         rail_rx_ready;
  logic [255:0] rail_rx_data;
  logic         rail_rx_start;
  logic         rail_rx_end;
  logic [5:0]   rail_rx_bytes;
  logic         rail_tx_valid;
  logic [255:0] rail_tx_data;
  logic         rail_tx_start;
  logic         rail_tx_end;
  logic [5:0]   rail_tx_bytes;
  logic         ctl_rx_enable = 1'b0;
  logic         arr_valid;
  logic         arr_ready = 1'b0;
  logic [15:0]  arr_seq;
  logic [7:0]   arr_epoch;
  logic [63:0]  arr_desc;
  logic [2:0]   arr_slot;
  logic [1:0]   arr_status;
  logic         arr_free_valid = 1'b0;
  logic [2:0]   arr_free_slot = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_use = 1'b0;
  logic [2:0]   cmd_slot = '0;
  logic [4:0]   cmd_row = '0;
  logic         cmd_free = 1'b0;
  logic [7:0]   cmd_coef_a = '0;
  logic [7:0]   cmd_coef_b = '0;
  logic [255:0] dec_word;
  logic [255:0] dec_prod_a;
  logic [255:0] dec_prod_b;
  logic         enc_credit;
  logic         ctl_full;

  ecte_rail dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rail_rx_clk    (rail_rx_clk),
    .rail_rx_rst_n  (rail_rx_rst_n),
    .rail_rx_valid  (rail_rx_valid),
    .rail_rx_ready  (rail_rx_ready),
    .rail_rx_data   (rail_rx_data),
    .rail_rx_start  (rail_rx_start),
    .rail_rx_end    (rail_rx_end),
    .rail_rx_bytes  (rail_rx_bytes),
    .rail_tx_clk    (rail_tx_clk),
    .rail_tx_rst_n  (rail_tx_rst_n),
    .rail_tx_valid  (rail_tx_valid),
    .rail_tx_ready  (1'b1),
    .rail_tx_data   (rail_tx_data),
    .rail_tx_start  (rail_tx_start),
    .rail_tx_end    (rail_tx_end),
    .rail_tx_bytes  (rail_tx_bytes),
    .ctl_rail_index (3'(RAIL)),
    .ctl_rx_enable  (ctl_rx_enable),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_seq        (arr_seq),
    .arr_epoch      (arr_epoch),
    .arr_desc       (arr_desc),
    .arr_slot       (arr_slot),
    .arr_status     (arr_status),
    .arr_free_valid (arr_free_valid),
    .arr_free_slot  (arr_free_slot),
    .cmd_valid      (cmd_valid),
    .cmd_use        (cmd_use),
    .cmd_slot       (cmd_slot),
    .cmd_row        (cmd_row),
    .cmd_free       (cmd_free),
    .cmd_coef_a     (cmd_coef_a),
    .cmd_coef_b     (cmd_coef_b),
    .dec_word       (dec_word),
    .dec_prod_a     (dec_prod_a),
    .dec_prod_b     (dec_prod_b),
    .enc_valid      (1'b0),
    .enc_start      (1'b0),
    .enc_data       ('0),
    .enc_seq        ('0),
    .enc_epoch      ('0),
    .enc_desc       ('0),
    .enc_credit     (enc_credit),
    .ctl_full       (ctl_full)
  );

  // mac and port checks
  ecte_rail_source #(.RAIL(RAIL)) u_source (
    .clk        (rail_rx_clk),
    .rail_rst_n (rail_rx_rst_n),
    .core_rst_n (core_rst_n),
    .ready      (rail_rx_ready),
    .valid      (rail_rx_valid),
    .data       (rail_rx_data),
    .start      (rail_rx_start),
    .last       (rail_rx_end),
    .bytes      (rail_rx_bytes)
  );

  ecte_stream_check #(.WIDTH(264), .SOURCE_IS_DUT(0), .NAME("rail_rx")) u_rx_check (
    .clk      (rail_rx_clk),
    .armed    (armed),
    .in_reset (!rail_rx_rst_n || !core_rst_n),
    .valid    (rail_rx_valid),
    .ready    (rail_rx_ready),
    .payload  ({rail_rx_data, rail_rx_start, rail_rx_end, rail_rx_bytes})
  );

  ecte_stream_check #(.WIDTH(93), .SOURCE_IS_DUT(1), .NAME("arr")) u_arr_check (
    .clk      (core_clk),
    .armed    (armed),
    .in_reset (!core_rst_n),
    .valid    (arr_valid),
    .ready    (arr_ready),
    .payload  ({arr_seq, arr_epoch, arr_desc, arr_slot, arr_status})
  );

  always @(posedge rail_tx_clk)
    if (armed && rail_tx_valid !== 1'b0)
      fail("rail_tx_valid high with no transmit row sent", $realtime);

  always @(posedge core_clk)
    if (armed && enc_credit !== 1'b0)
      fail("enc_credit pulse with no transmit row sent", $realtime);

  // arrival records, taken with random ready
  typedef struct {
    bit [15:0] seq;
    bit [7:0] epoch;
    bit [63:0] desc;
    bit [2:0] slot;
    bit [1:0] status;
  } record_t;

  record_t records [$];
  int ready_percent = 50;

  always @(posedge core_clk) begin
    if (arr_valid === 1'b1 && arr_ready === 1'b1)
      records.push_back('{arr_seq, arr_epoch, arr_desc, arr_slot, arr_status});
    arr_ready <= ($urandom_range(99) < ready_percent);
  end

  // decode commands, each checked at the spine ports five edges after its launch
  typedef struct {
    bit use_word;
    bit [2:0] slot;
    bit [4:0] row;
    bit free;
    bit [7:0] coef_a;
    bit [7:0] coef_b;
    word_t word;
  } command_t;

  typedef struct {
    int due;
    command_t command;
  } pending_t;

  command_t commands [$];
  pending_t in_flight [$];
  bit [7:0] coef_a_delay [2];
  bit [7:0] coef_b_delay [2];
  int gap_max = 0;
  int gap = 0;
  int checked = 0;

  always @(posedge core_clk) begin
    command_t command;
    pending_t pending;
    word_t expected_word;
    word_t expected_a;
    word_t expected_b;
    core_edges++;

    // outputs of the command launched five edges ago
    while (in_flight.size() > 0 && in_flight[0].due == core_edges) begin
      pending = in_flight.pop_front();
      expected_word = pending.command.use_word ? pending.command.word : '0;
      expected_a = ecte_gf::scale(pending.command.coef_a, expected_word);
      expected_b = ecte_gf::scale(pending.command.coef_b, expected_word);
      if (dec_word !== expected_word || dec_prod_a !== expected_a || dec_prod_b !== expected_b)
        fail($sformatf("slot %0d row %0d use %0d coefficients %h %h: word %s, product a %s, product b %s",
                       pending.command.slot, pending.command.row, pending.command.use_word, pending.command.coef_a,
                       pending.command.coef_b, (dec_word === expected_word) ? "right" : "wrong",
                       (dec_prod_a === expected_a) ? "right" : "wrong",
                       (dec_prod_b === expected_b) ? "right" : "wrong"), $realtime);
      checked++;
    end

    // coefficients follow their command by two edges
    cmd_coef_a <= coef_a_delay[1];
    cmd_coef_b <= coef_b_delay[1];
    coef_a_delay[1] = coef_a_delay[0];
    coef_b_delay[1] = coef_b_delay[0];
    coef_a_delay[0] = $urandom();
    coef_b_delay[0] = $urandom();

    cmd_valid <= 1'b0;
    cmd_use <= $urandom();
    cmd_slot <= $urandom();
    cmd_row <= $urandom();
    cmd_free <= $urandom();
    if (gap > 0) begin
      gap--;
    end else if (commands.size() > 0) begin
      command = commands.pop_front();
      command.coef_a = coef_a_delay[0];
      command.coef_b = coef_b_delay[0];
      cmd_valid <= 1'b1;
      cmd_use <= command.use_word;
      cmd_slot <= command.slot;
      cmd_row <= command.row;
      cmd_free <= command.free;
      in_flight.push_back('{core_edges + OUTPUT_DELAY, command});
      gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
    end
  end

  // a reset that changes at a clock edge races the flops, so resets move only between edges
  function automatic bit clock_edge_now();
    real now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = $rtoi(now_ns * 1000.0 + 0.5);
    if (now_ps >= 200 && (now_ps - 200) % core_half_ps == 0)
      return 1;
    if (now_ps >= 250 && (now_ps - 250) % 640 == 0)
      return 1;
    if (now_ps >= 310 && (now_ps - 310) % 640 == 0)
      return 1;
    return 0;
  endfunction

  task automatic between_edges();
    while (clock_edge_now())
      #0.001;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // core_rst_n for 32 core cycles and 16 of each rail clock, every reset together
  task automatic reset_all();
    #0.1;
    core_rst_n = 1'b0;
    rail_rx_rst_n = 1'b0;
    rail_tx_rst_n = 1'b0;
    repeat (16) begin
      @(posedge rail_rx_clk);
      @(posedge rail_tx_clk);
    end
    wait_core(32);
    #0.1;
    between_edges();
    rail_rx_rst_n = 1'b1;
    rail_tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    armed = 1'b1;
  endtask

  // traffic
  ecte_message messages [$];
  ecte_message slot_message [BUF_SLOTS];
  int next_seq = 0;

  task automatic send_frames(int count);
    ecte_message message;
    ecte_frame frame;
    repeat (count) begin
      message = new({$urandom(), 32'(next_seq)}, 16'(next_seq), 8'h5a);
      scoreboard.add(message);
      messages.push_back(message);
      frame = new(message, RAIL, FRAME_GOOD, $urandom_range(3));
      rx_queue[RAIL].push_back(frame);
      next_seq++;
    end
  endtask

  // records of the frames sent, in order, each naming a slot that no other record holds
  task automatic take_records(int count, output bit [2:0] slots [$]);
    real deadline;
    record_t record;
    ecte_message message;
    bit [7:0] held;
    deadline = $realtime + 2000.0;
    while (records.size() < count && $realtime < deadline)
      wait_core(1);
    if (records.size() < count) begin
      fail($sformatf("%0d of %0d arrival records taken", records.size(), count), $realtime);
      return;
    end
    held = '0;
    slots.delete();
    repeat (count) begin
      record = records.pop_front();
      message = messages.pop_front();
      if (record.status != 2'd0 || record.seq != message.seq || record.epoch != message.epoch || record.desc != message.desc)
        fail($sformatf("record status %0d seq %0d epoch %h desc %h, expected a good frame seq %0d epoch %h desc %h",
                       record.status, record.seq, record.epoch, record.desc, message.seq, message.epoch, message.desc),
             $realtime);
      if (held[record.slot])
        fail($sformatf("buffer slot %0d named by two records", record.slot), $realtime);
      held[record.slot] = 1'b1;
      slots.push_back(record.slot);
      slot_message[record.slot] = message;
    end
  endtask

  // every row of a slot, in random order, freed by the last command
  function automatic void read_slot(bit [2:0] slot, bit unused_last);
    command_t command;
    int rows [$];
    for (int t = 0; t < ROWS; t++)
      rows.push_back(t);
    rows.shuffle();
    foreach (rows[i]) begin
      command.use_word = 1'b1;
      command.slot = slot;
      command.row = rows[i];
      command.free = (i == ROWS - 1);
      command.word = slot_message[slot].word[RAIL][rows[i]];
      commands.push_back(command);
    end
    if (unused_last) begin
      command.use_word = 1'b0;
      command.free = 1'b0;
      commands.insert(commands.size() - 1, command);
    end
  endfunction

  task automatic wait_commands();
    while (commands.size() > 0 || in_flight.size() > 0)
      wait_core(1);
    wait_core(4);
  endtask

  task automatic expect_full(bit value, string when);
    wait_core(12);
    if (ctl_full !== value)
      fail($sformatf("ctl_full %b %s", ctl_full, when), $realtime);
  endtask

  task automatic test_decode();
    bit [2:0] slots [$];

    $display("%0.1f ns: eight frames fill every buffer slot", $realtime);
    reset_all();
    wait_core(8);
    ctl_rx_enable = 1'b1;
    send_frames(BUF_SLOTS);
    take_records(BUF_SLOTS, slots);
    expect_full(1'b1, "after every slot was handed over");

    $display("%0.1f ns: every row of every slot, with products by random coefficients", $realtime);
    foreach (slots[i])
      read_slot(slots[i], i % 2);
    wait_commands();
    expect_full(1'b0, "after every slot was freed");

    $display("%0.1f ns: slots refilled, read with gaps and freed without a read", $realtime);
    gap_max = 2;
    ready_percent = 90;
    send_frames(BUF_SLOTS);
    take_records(BUF_SLOTS, slots);
    for (int i = 0; i < 4; i++)
      read_slot(slots[i], 0);
    wait_commands();
    for (int i = 4; i < BUF_SLOTS; i++) begin
      @(posedge core_clk);
      arr_free_valid <= 1'b1;
      arr_free_slot <= slots[i];
      @(posedge core_clk);
      arr_free_valid <= 1'b0;
    end
    expect_full(1'b0, "after the frees without a read");

    $display("%0.1f ns: every slot usable after the frees", $realtime);
    send_frames(BUF_SLOTS);
    take_records(BUF_SLOTS, slots);
    foreach (slots[i])
      read_slot(slots[i], 0);
    wait_commands();
    if (checked != 3 * BUF_SLOTS * ROWS + BUF_SLOTS / 2 - 4 * ROWS)
      fail($sformatf("%0d decode outputs checked", checked), $realtime);
  endtask

  // watchdog
  initial begin
    #20000.0;
    fail("watchdog expired", $realtime);
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edges);
    $display("decode: %0d outputs checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "decode";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_values();
    ecte_gf::build();
    ecte_crc::build();
    case (test_name)
      "decode": test_decode();
      default: fail($sformatf("unknown test %s", test_name), $realtime);
    endcase
    finish_run();
  end

endmodule
