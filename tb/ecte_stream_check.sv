module ecte_stream_check #(
  parameter int WIDTH = 1,
  parameter bit SOURCE_IS_DUT = 1,
  parameter string NAME = "stream",
  parameter int INDEX = -1
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             in_reset,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  timeunit 1ns;
  timeprecision 1ps;

  import ecte_bench_pkg::*;

  bit reset_before = 1;
  bit valid_before = 0;
  bit ready_before = 0;
  logic [WIDTH-1:0] payload_before = '0;
  int transfers = 0;
  string label = (INDEX < 0) ? NAME : $sformatf("%s[%0d]", NAME, INDEX);

  always @(posedge clk) begin
    if (armed) begin
      if ($isunknown(valid) || $isunknown(ready))
        fail($sformatf("%s valid or ready unknown", label), $realtime);

      // the edge at which a reset asserts may still show the handshake flops set
      if (valid === 1'b1 && ready === 1'b1 && in_reset && reset_before)
        fail($sformatf("%s transfer taken while in reset", label), $realtime);

      if (SOURCE_IS_DUT && valid_before && !ready_before && !in_reset && !reset_before) begin
        if (valid !== 1'b1)
          fail($sformatf("%s valid dropped without ready", label), $realtime);
        else if (payload !== payload_before)
          fail($sformatf("%s payload changed while waiting for ready", label), $realtime);
      end

      if (valid === 1'b1 && ready === 1'b1)
        transfers++;
    end
    reset_before = in_reset;
    valid_before = (valid === 1'b1);
    ready_before = (ready === 1'b1);
    payload_before = payload;
  end

endmodule
