module ecte_dma_source (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          ready,
  output logic          valid,
  output logic [1023:0] data,
  output logic [63:0]   desc,
  output logic          start,
  output logic          last
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  ecte_message message = null;
  int index = 0;
  int gap = 0;
  int start_error = -1;
  int end_error = -1;
  real start_ns = 0.0;

  initial begin
    valid = 1'b0;
    data = '0;
    desc = '0;
    start = 1'b0;
    last = 1'b0;
  end

  always @(posedge clk) begin
    automatic bit handshake = valid && ready;
    automatic bit holding = valid && !ready;

    // a message cut by a core reset is offered again from its first beat
    if (!core_rst_n) begin
      index = 0;
      gap = 0;
      holding = 0;
    end else if (handshake && message != null) begin
      if (index == 0)
        start_ns = $realtime;
      if (index == MESSAGE_BEATS - 1) begin
        tx_reference.accepted(message, start_ns);
        dma_in_sent++;
        message = null;
        gap = (dma_in_gap_max > 0) ? $urandom_range(dma_in_gap_max) : 0;
      end else begin
        index++;
        if (dma_in_bubble_percent > 0 && $urandom_range(99) < dma_in_bubble_percent)
          gap = 1;
      end
    end

    if (message == null && dma_in_queue.size() > 0) begin
      message = dma_in_queue.pop_front();
      start_error = dma_in_start_error.pop_front();
      end_error = dma_in_end_error.pop_front();
      index = 0;
    end

    if (message != null && (gap == 0 || holding)) begin
      valid <= 1'b1;
      data <= message.dma_beat(index);
      desc <= (index == 0) ? message.desc : {$urandom(), $urandom()};
      // an error position of -2 clears the flag on its own beat instead, and -3 sets it on every beat
      start <= (index == 0 && start_error != -2) || (index == start_error) || (start_error == -3);
      last <= (index == MESSAGE_BEATS - 1 && end_error != -2) || (index == end_error) || (end_error == -3);
    end else begin
      if (gap > 0)
        gap--;
      valid <= 1'b0;
    end
  end

endmodule
