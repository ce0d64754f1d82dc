// One copy of a replicated register. A register that drives a wide fan-out is kept as
// several copies, each feeding its own slice of the loads. Each copy is an instance of
// this module, so that synthesis, which keeps the module hierarchy, cannot merge the
// copies back into one register.
module tdi_replica #(
  parameter int WIDTH = 1
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic [WIDTH-1:0] d_i,
  output logic [WIDTH-1:0] q_o
);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      q_o <= '0;
    end else begin
      q_o <= d_i;
    end
  end

endmodule
