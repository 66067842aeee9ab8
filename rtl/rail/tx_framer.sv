module tx_framer
  import ecte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rail_rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            rail_index,

  input  logic                  fragment_ready,
  input  logic                  fragment_half,
  output logic                  fragment_done,
  output logic                  read_enable,
  output logic [5:0]            read_address,
  input  logic [WORD_BITS-1:0]  read_data,
  input  logic [SEQ_BITS-1:0]   header_seq,
  input  logic [EPOCH_BITS-1:0] header_epoch,
  input  logic [DESC_BITS-1:0]  header_desc,

  output logic                  rail_tx_valid,
  input  logic                  rail_tx_ready,
  output logic [WORD_BITS-1:0]  rail_tx_data,
  output logic                  rail_tx_start,
  output logic                  rail_tx_end,
  output logic [5:0]            rail_tx_bytes
);

  localparam logic [5:0] HEADER_BEAT = 6'd0;
  localparam logic [5:0] LAST_ROW_BEAT = 6'd32;
  localparam logic [5:0] TRAILER_BEAT = 6'd33;

  logic [5:0]           next_beat;
  logic                 staged_valid;
  logic                 staged_header;
  logic                 staged_trailer;
  logic                 out_advance;
  logic                 out_load;
  logic                 stage_free;
  logic                 issue;
  logic                 issue_header;
  logic                 issue_row;
  logic                 release_fragment;
  logic [WORD_BITS-1:0] beat;
  logic [31:0]          crc;
  logic [31:0]          crc_seed;
  logic [31:0]          crc_next;
  logic [31:0]          crc_folded;
  logic                 crc_pending;
  logic                 data_clk;
  logic                 full_beat;

  // beat issue
  // a staged row is held in the ram's own output register, which keeps its data while ren is low,
  // so a row is read only when the stage is empty or empties in the same cycle.
  assign out_advance = !rail_tx_valid || rail_tx_ready;
  assign out_load = out_advance && staged_valid;
  assign stage_free = !staged_valid || out_load;
  assign issue = stage_free && (next_beat != HEADER_BEAT || fragment_ready);
  assign issue_header = issue && next_beat == HEADER_BEAT;
  assign issue_row = issue && next_beat != HEADER_BEAT && next_beat != TRAILER_BEAT;
  assign release_fragment = issue_row && next_beat == LAST_ROW_BEAT;
  assign read_enable = issue_row & rst_n;

  // while the rail is in reset every complete fragment is dropped and its credit returned, the one
  // that was being sent included, so sending resumes at a whole fragment.
  assign fragment_done = release_fragment || (!rail_rst_n && fragment_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= HEADER_BEAT;
      staged_valid <= 1'b0;
      staged_header <= 1'b0;
      staged_trailer <= 1'b0;
    end else begin
      if (issue)
        next_beat <= next_beat == TRAILER_BEAT ? HEADER_BEAT : next_beat + 6'd1;
      if (stage_free) begin
        staged_valid <= issue;
        staged_header <= next_beat == HEADER_BEAT;
        staged_trailer <= next_beat == TRAILER_BEAT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header)
      read_address <= {fragment_half, 5'd0};
    else if (issue_row)
      read_address <= read_address + 6'd1;
  end

  // beat contents
  always_comb begin
    beat = '0;
    if (staged_header) begin
      beat[15:0] = header_seq;
      beat[23:16] = {5'b0, rail_index};
      beat[31:24] = header_epoch;
      beat[95:32] = header_desc;
    end else if (staged_trailer) begin
      beat[31:0] = ~crc_folded;
    end else begin
      beat = read_data;
    end
  end

  // crc
  // a beat is folded into the crc in the cycle after it enters the port register, so the crc
  // logic starts at flops of this clock and not at the header register of core_clk.
  assign crc_seed = rail_tx_start ? 32'hffffffff : crc;

  crc32 u_crc (
    .crc_in  (crc_seed),
    .data    (rail_tx_data),
    .crc_out (crc_next)
  );

  assign crc_folded = crc_pending ? crc_next : crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '0;
      crc_pending <= 1'b0;
    end else begin
      crc <= crc_folded;
      crc_pending <= out_load && !staged_trailer;
    end
  end

  // port register
  ecte_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rail_tx_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_tx_valid <= 1'b0;
      rail_tx_start <= 1'b0;
      rail_tx_end <= 1'b0;
      full_beat <= 1'b0;
    end else if (out_advance) begin
      rail_tx_valid <= staged_valid;
      rail_tx_start <= staged_valid && staged_header;
      rail_tx_end <= staged_valid && staged_trailer;
      full_beat <= staged_valid && !staged_trailer;
    end
  end

  // a beat carries 32 bytes, or 4 in the trailer
  assign rail_tx_bytes = {full_beat, 2'b00, rail_tx_end, 2'b00};

  row_of_current_fragment: assert property (@(posedge clk) disable iff (!rst_n) issue_row |-> read_address == {fragment_half, 5'(next_beat - 6'd1)});

endmodule
