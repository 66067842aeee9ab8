module parity_encoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              message_done,
  output logic              message_free,
  output logic [1:0]        read_slot,
  input  logic [63:0]       head_desc,
  input  logic [15:0]       head_seq,
  input  logic [7:0]        head_epoch,

  output logic              buffer_ren,
  output logic [6:0]        buffer_raddr,
  input  logic [1535:0]     buffer_rdata,

  input  logic [7:0]        tx_disable,
  output logic [7:0]        credit_empty,

  output logic [7:0]        enc_valid,
  output logic [7:0]        enc_start,
  output logic [7:0][255:0] enc_data,
  output logic [7:0][15:0]  enc_seq,
  output logic [7:0][7:0]   enc_epoch,
  output logic [7:0][63:0]  enc_desc,
  input  logic [7:0]        enc_credit
);

  localparam int COLUMNS = 4;

  logic [2:0]               pending;
  logic                     busy;
  logic [4:0]               row;
  logic                     last_row;
  logic                     start;
  logic [7:0]               rail_enable;
  logic [7:0]               credit_ready;
  logic                     read_valid;
  logic                     read_start;
  logic [7:0]               read_rails;
  logic                     data_valid;
  logic [7:0]               data_rail_valid;
  logic [7:0]               data_rail_start;
  logic [5:0][255:0]        data_word;
  logic [1:0][255:0]        parity_word;
  logic [COLUMNS-1:0]       column_enable;
  logic [COLUMNS-2:0]       column_valid;
  logic [COLUMNS-1:0]       column_clk;

  // message start, only with a fragment credit on every enabled rail
  assign last_row = busy && (row == 5'd31);
  assign start = (!busy || last_row) && (pending != 3'd0) && (&(credit_ready | tx_disable));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      busy <= 1'b0;
      row <= 5'd0;
      read_slot <= 2'd0;
      message_free <= 1'b0;
      rail_enable <= 8'd0;
    end else begin
      pending <= pending + {2'b00, message_done} - {2'b00, start};
      busy <= start || (busy && !last_row);
      row <= start ? 5'd0 : row + {4'd0, busy};
      message_free <= last_row;
      if (last_row)
        read_slot <= read_slot + 2'd1;
      if (start)
        rail_enable <= ~tx_disable;
    end
  end

  // Fragment credits, returned west one column a cycle. The return stages and the valid stages east
  // span the spine and have no reset. Their inputs are low from the first edge of a reset, so they
  // are clear after at most four edges, long before the encoder leaves reset.
  for (genvar rail = 0; rail < 8; rail++) begin : gen_credit
    localparam int COLUMN = rail % COLUMNS;

    logic [COLUMN:0] return_chain;
    logic [1:0]      count;

    always_ff @(posedge clk) begin
      return_chain <= return_chain >> 1;
      return_chain[COLUMN] <= enc_credit[rail];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= 2'd2;
      else
        count <= count + {1'b0, return_chain[0]} - {1'b0, start & ~tx_disable[rail]};
    end

    assign credit_ready[rail] = (count != 2'd0);
    assign credit_empty[rail] = (count == 2'd0);
  end

  // row read
  always_ff @(posedge clk)
    buffer_raddr <= {read_slot, row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      data_rail_valid <= 8'd0;
      data_rail_start <= 8'd0;
    end else begin
      read_valid <= busy;
      data_valid <= read_valid;
      data_rail_valid <= {8{read_valid}} & read_rails;
      data_rail_start <= {8{read_valid & read_start}} & read_rails;
    end
  end

  always_ff @(posedge clk) begin
    read_start <= (row == 5'd0);
    read_rails <= rail_enable;
  end

  assign buffer_ren = read_valid;

  // spine stages east, one register per column
  assign column_enable = {column_valid, data_valid};

  // stage 0 of the data rails holds the words as read
  always_ff @(posedge column_clk[0])
    data_word <= buffer_rdata;

  // p6 is the sum of the data words, p7 the sum of 2^i times word i. The parity rails sit in columns 2
  // and 3, so their words are first registered at stage 1, and the parity is taken from stage 0 rather
  // than from the SRAM read, whose data arrive a third of the way into the cycle.
  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      parity_word[0][8*byte_index +: 8] = 8'h00;
      parity_word[1][8*byte_index +: 8] = 8'h00;
      for (int rail = 0; rail < 6; rail++) begin
        parity_word[0][8*byte_index +: 8] = parity_word[0][8*byte_index +: 8] ^ data_word[rail][8*byte_index +: 8];
        parity_word[1][8*byte_index +: 8] = parity_word[1][8*byte_index +: 8]
                                          ^ ecte_pkg::gf_mul(data_word[rail][8*byte_index +: 8], 8'(1 << rail));
      end
    end
  end

  always_ff @(posedge clk)
    column_valid <= column_enable[COLUMNS-2:0];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [87:0] header;

    ecte_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable[column]),
      .test_enable (scan_en),
      .gated_clk   (column_clk[column])
    );

    if (column == 0) begin : gen_head
      always_ff @(posedge column_clk[column])
        header <= {head_desc, head_epoch, head_seq};
    end else begin : gen_next
      always_ff @(posedge column_clk[column])
        header <= gen_column[column-1].header;
    end
  end

  for (genvar rail = 0; rail < 8; rail++) begin : gen_rail
    localparam int COLUMN = rail % COLUMNS;

    logic [COLUMN:0] valid_chain;
    logic [COLUMN:0] start_chain;

    always_ff @(posedge clk) begin
      valid_chain <= valid_chain << 1;
      start_chain <= start_chain << 1;
      valid_chain[0] <= data_rail_valid[rail];
      start_chain[0] <= data_rail_start[rail];
    end

    for (genvar stage = 1; stage <= COLUMN; stage++) begin : gen_stage
      logic [255:0] word;

      if (stage > 1) begin : gen_next
        always_ff @(posedge column_clk[stage])
          word <= gen_stage[stage-1].word;
      end else if (rail < 6) begin : gen_data
        always_ff @(posedge column_clk[stage])
          word <= data_word[rail];
      end else begin : gen_parity
        always_ff @(posedge column_clk[stage])
          word <= parity_word[rail-6];
      end
    end

    assign enc_valid[rail] = valid_chain[COLUMN];
    assign enc_start[rail] = start_chain[COLUMN];
    if (COLUMN == 0) begin : gen_column_zero
      assign enc_data[rail] = data_word[rail];
    end else begin : gen_column_east
      assign enc_data[rail] = gen_stage[COLUMN].word;
    end
    assign {enc_desc[rail], enc_epoch[rail], enc_seq[rail]} = gen_column[COLUMN].header;
  end

endmodule
