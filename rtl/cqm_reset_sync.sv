module cqm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n_in;
    rst_n_out <= first_stage_n;
  end

endmodule
