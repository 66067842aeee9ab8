module ecte_rail_source #(
  parameter int RAIL = 0
) (
  input  logic         clk,
  input  logic         rail_rst_n,
  input  logic         core_rst_n,
  input  logic         ready,
  output logic         valid,
  output logic [255:0] data,
  output logic         start,
  output logic         last,
  output logic [5:0]   bytes
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_model_pkg::*;
  import ecte_bench_pkg::*;

  ecte_frame frame = null;
  ecte_frame recent = null;
  int index = 0;
  int gap = 0;
  int since_recent = 0;
  bit started = 0;
  bit dead = 0;
  bit after_cut = 0;
  bit maybe_frame = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    start = 1'b0;
    last = 1'b0;
    bytes = '0;
  end

  always @(posedge clk) begin
    automatic bit rail_reset = !rail_rst_n;
    automatic bit core_reset = !core_rst_n;
    automatic bit handshake = valid && ready;
    automatic bit bubble = 0;

    rx_edges[RAIL]++;

    // a reset within a few cycles of a trailer may still drop its arrival record
    if (recent != null) begin
      if (rail_reset) begin
        trace($sformatf("rail %0d reset soon after the trailer of seq %0d", RAIL, recent.message.seq), $realtime);
        scoreboard.downgrade(recent);
        recent = null;
      end else begin
        since_recent++;
        if (since_recent >= 4)
          recent = null;
      end
    end

    // beat taken at this edge
    if (handshake && frame != null) begin
      if (index == 0) begin
        started = 1;
        rx_starts[RAIL]++;
      end
      if (core_reset)
        dead = 1;
      if (index == frame.data.size() - 1) begin
        rx_trailer_ns[RAIL] = $realtime;
        rx_frames[RAIL]++;
        if (dead) begin
          // the rest of a frame cut by a core reset reaches a framer that saw no start
          scoreboard.bad_frame(RAIL, 0, 1);
        end else if (frame.kind == FRAME_GOOD) begin
          trace($sformatf("rail %0d delivers seq %0d%s", RAIL, frame.message.seq, (rail_reset || maybe_frame) ? " (maybe)" : ""),
                $realtime);
          scoreboard.delivered(frame, !(rail_reset || maybe_frame), $realtime);
          if (!rail_reset && !maybe_frame) begin
            recent = frame;
            since_recent = 0;
          end
        end else if (frame.kind == FRAME_CUT) begin
          scoreboard.bad_frame(RAIL, rail_reset ? 0 : 1, 2);
        end else begin
          scoreboard.bad_frame(RAIL, rail_reset ? 0 : 1, 1);
        end
        after_cut = (frame.kind == FRAME_CUT);
        frame = null;
        started = 0;
        dead = 0;
        maybe_frame = 0;
      end else begin
        index++;
      end
    end

    // a started frame dies with either reset, and a MAC in reset drops it
    if ((rail_reset || core_reset) && started)
      dead = 1;
    if (rail_reset && started && frame != null) begin
      trace($sformatf("rail %0d drops seq %0d at beat %0d", RAIL, (frame.message != null) ? frame.message.seq : 0, index),
            $realtime);
      if (frame.kind != FRAME_GOOD)
        scoreboard.bad_frame(RAIL, 0, 1);
      frame = null;
      started = 0;
      dead = 0;
      maybe_frame = 0;
    end

    // next frame, offered during a reset too so that the first cycle after it sees a beat
    if (frame == null && rx_queue[RAIL].size() > 0) begin
      frame = rx_queue[RAIL].pop_front();
      index = 0;
      gap = after_cut ? 0 : frame.gap;
      maybe_frame = after_cut;
      after_cut = 0;
      started = 0;
      dead = 0;
    end
    rx_active[RAIL] = frame;
    rx_index[RAIL] = index;
    rx_busy[RAIL] = (frame != null) || (rx_queue[RAIL].size() > 0);

    if (frame != null && gap > 0 && !(valid && !handshake)) begin
      gap--;
      valid <= 1'b0;
    end else if (frame != null) begin
      if (!(valid && !handshake) && started && rx_bubble_percent > 0 && $urandom_range(99) < rx_bubble_percent)
        bubble = 1;
      valid <= !bubble;
      data <= frame.data[index];
      start <= frame.start[index];
      last <= frame.last[index];
      bytes <= frame.bytes[index];
    end else begin
      valid <= 1'b0;
    end
  end

endmodule
