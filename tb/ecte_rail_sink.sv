module ecte_rail_sink #(
  parameter int RAIL = 0
) (
  input  logic         clk,
  input  logic         rail_rst_n,
  input  logic         core_rst_n,
  input  logic         armed,
  input  logic         valid,
  output logic         ready,
  input  logic [255:0] data,
  input  logic         start,
  input  logic         last,
  input  logic [5:0]   bytes
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  word_t beats [$];
  bit starts [$];
  bit lasts [$];
  bit [5:0] counts [$];
  bit open = 0;
  bit hit = 0;
  real start_ns = 0.0;

  initial ready = 1'b0;

  function automatic void loop_back(ecte_message message);
    ecte_frame frame;
    frame = new(null, RAIL);
    frame.message = message;
    frame.gap = $urandom_range(2);
    foreach (beats[k]) begin
      frame.data.push_back(beats[k]);
      frame.start.push_back(starts[k]);
      frame.last.push_back(lasts[k]);
      frame.bytes.push_back(counts[k]);
    end
    scoreboard.add(message);
    rx_queue[RAIL].push_back(frame);
  endfunction

  always @(posedge clk) begin
    automatic bit in_reset = !rail_rst_n || !core_rst_n;
    automatic ecte_message message;

    tx_edges[RAIL]++;
    if (in_reset && open)
      hit = 1;

    if (armed && valid && ready && !(!core_rst_n)) begin
      if (start) begin
        if (open && !hit)
          fail($sformatf("rail %0d transmit frame cut after %0d beats without a reset", RAIL, beats.size()), $realtime);
        beats.delete();
        starts.delete();
        lasts.delete();
        counts.delete();
        open = 1;
        hit = 0;
        start_ns = $realtime;
        tx_open_seq[RAIL] = data[15:0];
      end else if (!open) begin
        fail($sformatf("rail %0d transmit beat outside a frame", RAIL), $realtime);
      end
      if (open) begin
        beats.push_back(data);
        starts.push_back(start);
        lasts.push_back(last);
        counts.push_back(bytes);
        tx_beats[RAIL] = beats.size();
        if (last) begin
          open = 0;
          tx_frames[RAIL]++;
          hit = 0;
          message = tx_reference.check_frame(RAIL, beats, starts, lasts, counts, start_ns, $realtime);
          tx_beats[RAIL] = 0;
          if (message != null && loopback)
            loop_back(message);
        end
        if (tx_stall_after[RAIL] > 0 && beats.size() == tx_stall_after[RAIL]) begin
          tx_stall[RAIL] = 1;
          tx_stall_after[RAIL] = 0;
        end
      end
    end

    case (tx_ready_mode[RAIL])
      1: ready <= !tx_stall[RAIL] && ($urandom_range(1) == 1);
      default: ready <= !tx_stall[RAIL];
    endcase
  end

endmodule
