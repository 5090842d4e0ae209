module cqm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic first_stage_n,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n_in;
    rst_n_out <= first_stage_n;
  end

endmodule
