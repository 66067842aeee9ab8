module spine_reduce (
  input  logic              clk,
  input  logic              scan_en,

  input  logic              meta_valid,
  input  logic              meta_first,
  input  logic              meta_last,
  input  logic              meta_lost,
  input  logic [5:0]        meta_sel_a,
  input  logic [5:0]        meta_sel_b,
  input  logic [31:0]       meta_info,
  input  logic [62:0]       meta_desc,

  input  logic [5:0][255:0] dec_word,
  input  logic [7:0][255:0] dec_prod_a,
  input  logic [7:0][255:0] dec_prod_b,

  output logic              row_valid,
  output logic              row_first,
  output logic              row_last,
  output logic              row_lost,
  output logic [62:0]       row_desc,
  output logic [1535:0]     row_data
);

  typedef struct packed {
    logic        first;
    logic        last;
    logic        lost;
    logic [5:0]  sel_a;
    logic [5:0]  sel_b;
    logic [62:0] desc;
  } job_t;

  logic [3:0]        stage_enable;
  logic [3:0]        stage_valid;
  logic [3:0]        stage_clk;

  job_t              job3;
  logic [255:0]      sum_a3;
  logic [255:0]      sum_b3;
  logic [255:0]      word3_at3;

  job_t              job2;
  logic [255:0]      sum_a2;
  logic [255:0]      sum_b2;
  logic [255:0]      word3_at2;
  logic [255:0]      word2_at2;

  job_t              job1;
  logic [255:0]      sum_a1;
  logic [255:0]      sum_b1;
  logic [255:0]      word3_at1;
  logic [255:0]      word2_at1;
  logic [255:0]      word1_at1;
  logic [255:0]      word5_at1;

  logic [255:0]      sum_a0;
  logic [255:0]      sum_b0;
  logic [5:0][255:0] lane_word;

  // Stage valid, clocks gated per column while no row passes. The valid stages span the spine and have
  // no reset. meta_valid is low from the first edge of a reset, so they are clear after four edges.
  assign stage_enable = {meta_valid, stage_valid[3:1]};

  always_ff @(posedge clk)
    stage_valid <= stage_enable;

  for (genvar column = 0; column < 4; column++) begin : gen_gate
    ecte_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[column]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[column])
    );
  end

  // column 3, the status word of a lost message enters sum a
  always_ff @(posedge stage_clk[3]) begin
    job3 <= {meta_first, meta_last, meta_lost, meta_sel_a, meta_sel_b, meta_desc};
    sum_a3 <= dec_prod_a[3] ^ dec_prod_a[7] ^ {224'd0, meta_info};
    sum_b3 <= dec_prod_b[3] ^ dec_prod_b[7];
    word3_at3 <= dec_word[3];
  end

  // column 2
  always_ff @(posedge stage_clk[2]) begin
    job2 <= job3;
    sum_a2 <= sum_a3 ^ dec_prod_a[2] ^ dec_prod_a[6];
    sum_b2 <= sum_b3 ^ dec_prod_b[2] ^ dec_prod_b[6];
    word3_at2 <= word3_at3;
    word2_at2 <= dec_word[2];
  end

  // column 1
  always_ff @(posedge stage_clk[1]) begin
    job1 <= job2;
    sum_a1 <= sum_a2 ^ dec_prod_a[1] ^ dec_prod_a[5];
    sum_b1 <= sum_b2 ^ dec_prod_b[1] ^ dec_prod_b[5];
    word3_at1 <= word3_at2;
    word2_at1 <= word2_at2;
    word1_at1 <= dec_word[1];
    word5_at1 <= dec_word[5];
  end

  // column 0, sums a and b replace the two missing lanes
  assign sum_a0 = sum_a1 ^ dec_prod_a[0] ^ dec_prod_a[4];
  assign sum_b0 = sum_b1 ^ dec_prod_b[0] ^ dec_prod_b[4];

  assign lane_word[0] = dec_word[0];
  assign lane_word[1] = word1_at1;
  assign lane_word[2] = word2_at1;
  assign lane_word[3] = word3_at1;
  assign lane_word[4] = dec_word[4];
  assign lane_word[5] = word5_at1;

  for (genvar lane = 0; lane < 6; lane++) begin : gen_lane
    always_ff @(posedge stage_clk[0])
      row_data[256*lane +: 256] <= lane_word[lane]
                                 ^ (job1.sel_a[lane] ? sum_a0 : 256'd0)
                                 ^ (job1.sel_b[lane] ? sum_b0 : 256'd0);
  end

  always_ff @(posedge stage_clk[0]) begin
    row_first <= job1.first;
    row_last <= job1.last;
    row_lost <= job1.lost;
    row_desc <= job1.desc;
  end

  assign row_valid = stage_valid[0];

endmodule
