module decode_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            grant_valid,
  output logic            grant_ready,
  input  logic            grant_lost,
  input  logic [15:0]     grant_seq,
  input  logic [7:0]      grant_epoch,
  input  logic [7:0]      grant_arrived,
  input  logic [7:0]      grant_use,
  input  logic [2:0]      grant_u1,
  input  logic [2:0]      grant_u2,
  input  logic [7:0][2:0] grant_slot,
  input  logic            desc_valid,
  input  logic [62:0]     desc,
  output logic            decode_stall,

  input  logic            active_bank,
  output logic            coef_ren,
  output logic [6:0]      coef_raddr,
  input  logic [127:0]    coef_rdata,

  input  logic            row_credit,

  output logic [7:0]      cmd_valid,
  output logic [7:0]      cmd_use,
  output logic [7:0][2:0] cmd_slot,
  output logic [7:0][4:0] cmd_row,
  output logic [7:0]      cmd_free,
  output logic [7:0][7:0] cmd_coef_a,
  output logic [7:0][7:0] cmd_coef_b,

  output logic            meta_valid,
  output logic            meta_first,
  output logic            meta_last,
  output logic            meta_lost,
  output logic [5:0]      meta_sel_a,
  output logic [5:0]      meta_sel_b,
  output logic [31:0]     meta_info,
  output logic [62:0]     meta_desc,
  output logic            idle
);

  localparam int COLUMNS = 4;
  localparam int CREDITS = 8;
  localparam int META_STAGES = 5;

  logic            credit_in;
  logic [3:0]      credit_count;
  logic [3:0]      credit_count_next;
  logic            credit_avail;
  logic            handshake;
  logic            issue;
  logic            issue_last;
  logic            job_active;
  logic            job_active_next;

  logic [4:0]      job_row;
  logic            job_lost;
  logic [7:0]      job_use;
  logic [7:0]      job_arrived;
  logic [7:0][2:0] job_slot;
  logic [5:0]      job_sel_a;
  logic [5:0]      job_sel_b;
  logic [31:0]     job_info;

  logic [5:0]      grant_sel_a;
  logic [5:0]      grant_sel_b;
  logic [31:0]     grant_info;

  logic [4:0]      source_row;
  logic            source_lost;
  logic [7:0]      source_use;
  logic [7:0]      source_arrived;

  logic            coef_read;
  logic [62:0]     desc_hold;

  logic [META_STAGES-1:0]  issue_history;
  logic [COLUMNS-1:0]      column_valid;
  logic [4:0]              column_row [COLUMNS];
  logic [7:0]              issue_use;
  logic [7:0]              issue_free;

  logic                    stage_first [META_STAGES];
  logic                    stage_last [META_STAGES];
  logic                    stage_lost [1:META_STAGES-1];
  logic [5:0]              stage_sel_a [1:META_STAGES-1];
  logic [5:0]              stage_sel_b [1:META_STAGES-1];
  logic [31:0]             stage_info [1:META_STAGES-1];

  // grant decode, a lost message puts its status word into lane 0
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      grant_sel_a[lane] = grant_lost ? (lane == 0) : (grant_u1 == 3'(lane));
      grant_sel_b[lane] = !grant_lost && (grant_u2 == 3'(lane));
    end
  end

  assign grant_info = grant_lost ? {grant_epoch, grant_arrived, grant_seq} : 32'd0;

  // row issue, row 0 goes out in the grant cycle when a credit is at hand
  assign handshake = grant_valid & grant_ready;
  assign credit_avail = (credit_count != 4'd0) | credit_in;
  assign issue = (handshake | job_active) & credit_avail;

  assign source_row = handshake ? 5'd0 : job_row;
  assign source_lost = handshake ? grant_lost : job_lost;
  assign source_use = handshake ? grant_use : job_use;
  assign source_arrived = handshake ? grant_arrived : job_arrived;

  assign issue_last = source_lost || (source_row == 5'd31);
  assign job_active_next = (issue && issue_last) ? 1'b0 : (handshake | job_active);
  assign credit_count_next = credit_count + {3'd0, credit_in} - {3'd0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_row <= 5'd0;
      grant_ready <= 1'b0;
      credit_in <= 1'b0;
      credit_count <= 4'(CREDITS);
      decode_stall <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      job_active <= job_active_next;
      job_row <= source_row + {4'd0, issue};
      grant_ready <= !job_active_next;
      credit_in <= row_credit;
      credit_count <= credit_count_next;
      decode_stall <= (credit_count_next == 4'd0);
      coef_read <= handshake & ~grant_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      job_lost <= grant_lost;
      job_use <= grant_use;
      job_arrived <= grant_arrived;
      job_slot <= grant_slot;
      job_sel_a <= grant_sel_a;
      job_sel_b <= grant_sel_b;
      job_info <= grant_info;
    end
  end

  assign idle = !job_active && (credit_count == 4'(CREDITS));

  // coefficient read, active bank sampled with the grant
  always_ff @(posedge clk)
    coef_raddr <= {active_bank, grant_u1, grant_u2};

  assign coef_ren = coef_read;

  // command stream west, column 3 first
  assign issue_use = (issue && !source_lost) ? source_use : 8'd0;
  assign issue_free = (issue && issue_last) ? source_arrived : 8'd0;

  // valid line of the metadata stages, which stay at the east end
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_history <= '0;
    else
      issue_history <= {issue_history[META_STAGES-2:0], issue};
  end

  // The command stages travel west with the command, one column a cycle, and stage k drives column
  // 3-k. The valid and flag stages have no reset, because a reset from the east end would not reach
  // column 0 in one cycle. Their inputs are low from the first edge of a reset, so they are clear
  // after at most four edges, long before the decode control leaves reset.
  always_ff @(posedge clk) begin
    column_valid[0] <= issue;
    column_row[0] <= source_row;
    for (int stage = 1; stage < COLUMNS; stage++) begin
      column_valid[stage] <= column_valid[stage-1];
      column_row[stage] <= column_row[stage-1];
    end
  end

  for (genvar rail = 0; rail < 8; rail++) begin : gen_rail
    localparam int DEPTH = COLUMNS - rail % COLUMNS;

    logic            use_chain [DEPTH];
    logic            free_chain [DEPTH];
    logic [15:0]     coef_chain [DEPTH];

    always_ff @(posedge clk) begin
      use_chain[0] <= issue_use[rail];
      free_chain[0] <= issue_free[rail];
      for (int stage = 1; stage < DEPTH; stage++) begin
        use_chain[stage] <= use_chain[stage-1];
        free_chain[stage] <= free_chain[stage-1];
      end
    end

    // the job register holds the slots of the row issued last, so it is the column 3 stage for them
    if (DEPTH == 1) begin : gen_slot_here
      assign cmd_slot[rail] = job_slot[rail];
    end else begin : gen_slot_west
      logic [2:0] slot_chain [1:DEPTH-1];

      always_ff @(posedge clk) begin
        slot_chain[1] <= job_slot[rail];
        for (int stage = 2; stage < DEPTH; stage++)
          slot_chain[stage] <= slot_chain[stage-1];
      end

      assign cmd_slot[rail] = slot_chain[DEPTH-1];
    end

    // coefficients trail the command by two cycles at every column
    always_ff @(posedge clk) begin
      coef_chain[0] <= coef_rdata[16*rail +: 16];
      for (int stage = 1; stage < DEPTH; stage++)
        coef_chain[stage] <= coef_chain[stage-1];
    end

    assign cmd_valid[rail] = column_valid[DEPTH-1];
    assign cmd_row[rail] = column_row[DEPTH-1];
    assign cmd_use[rail] = use_chain[DEPTH-1];
    assign cmd_free[rail] = free_chain[DEPTH-1];
    assign cmd_coef_a[rail] = coef_chain[DEPTH-1][7:0];
    assign cmd_coef_b[rail] = coef_chain[DEPTH-1][15:8];
  end

  // job metadata, aligned to the column 3 products at the spine
  always_ff @(posedge clk) begin
    stage_first[0] <= (source_row == 5'd0);
    stage_last[0] <= issue_last;
    for (int stage = 1; stage < META_STAGES; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

  // the job register stands for stage 0 of the fields it holds
  always_ff @(posedge clk) begin
    stage_lost[1] <= job_lost;
    stage_sel_a[1] <= job_sel_a;
    stage_sel_b[1] <= job_sel_b;
    stage_info[1] <= job_info;
    for (int stage = 2; stage < META_STAGES; stage++) begin
      stage_lost[stage] <= stage_lost[stage-1];
      stage_sel_a[stage] <= stage_sel_a[stage-1];
      stage_sel_b[stage] <= stage_sel_b[stage-1];
      stage_info[stage] <= stage_info[stage-1];
    end
  end

  // the descriptor arrives three cycles after the grant and joins row 0 at the last stage
  always_ff @(posedge clk) begin
    if (desc_valid)
      desc_hold <= desc;
    meta_desc <= desc_hold;
  end

  assign meta_valid = issue_history[META_STAGES-1];
  assign meta_first = stage_first[META_STAGES-1];
  assign meta_last = stage_last[META_STAGES-1];
  assign meta_lost = stage_lost[META_STAGES-1];
  assign meta_sel_a = stage_sel_a[META_STAGES-1];
  assign meta_sel_b = stage_sel_b[META_STAGES-1];
  assign meta_info = stage_info[META_STAGES-1];

  descriptor_timing : assert property (@(posedge clk) disable iff (!rst_n) $past(handshake, 3) |-> desc_valid);
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n) credit_count + {3'd0, credit_in} <= 4'(CREDITS));

endmodule
