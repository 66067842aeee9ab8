module ecte_dma_sink (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          armed,
  input  logic          valid,
  output logic          ready,
  input  logic [1023:0] data,
  input  logic [63:0]   desc,
  input  logic          start,
  input  logic          last
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  int low_left = 0;
  int high_left = 0;

  initial ready = 1'b0;

  always @(posedge clk) begin
    automatic bit handshake = valid && ready;

    if (armed && handshake && core_rst_n) begin
      scoreboard.dma_beat(data, desc, start, last, $realtime);
      dma_out_beats++;
      dma_out_beat_ns = $realtime;
    end

    case (dma_out_mode)
      READY_HALF: ready <= ($urandom_range(1) == 1);
      READY_BURSTS: begin
        if (low_left == 0 && high_left == 0) begin
          // mostly short stalls, with one in three up to the full 200 cycles
          low_left = ($urandom_range(2) == 0) ? $urandom_range(200, 1) : $urandom_range(20, 1);
          high_left = $urandom_range(30, 1);
        end
        if (low_left > 0) begin
          low_left--;
          ready <= 1'b0;
        end else begin
          high_left--;
          ready <= 1'b1;
        end
      end
      READY_LOW: ready <= 1'b0;
      READY_R1: begin
        // one beat taken, then ten cycles low
        if (handshake)
          low_left = 10;
        if (low_left > 0) begin
          low_left--;
          ready <= 1'b0;
        end else begin
          ready <= 1'b1;
        end
      end
      default: ready <= 1'b1;
    endcase
  end

endmodule
