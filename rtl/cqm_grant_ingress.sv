module cqm_grant_ingress #(
  parameter int NUM_QUEUES = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         grant_valid,
  input  logic [63:0]  grant_data,
  input  logic [127:0] elig_queue,
  input  logic [63:0]  elig_port,
  output logic         grant_ready,
  output logic         take,
  output logic [6:0]   take_queue,
  output logic [5:0]   take_port,
  output logic         g1_valid,
  output logic [63:0]  g1_record,
  output logic         err_inelig_queue,
  output logic         err_inelig_port,
  output logic         err_bad_queue
);

  logic [127:0] elig_queue_sampled;
  logic [63:0]  elig_port_sampled;
  logic         queue_eligible;
  logic         port_eligible;
  logic         queue_in_range;

  // pin handshake
  assign grant_ready = run;
  assign take = grant_valid & run;
  assign take_queue = grant_data[57:51];
  assign take_port = grant_data[63:58];

  // the scheduler grants on the bits it sampled at the end of the previous cycle, so a grant
  // is checked against those, not against the bits shown in its own cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      elig_queue_sampled <= '0;
      elig_port_sampled <= '0;
    end else begin
      elig_queue_sampled <= elig_queue;
      elig_port_sampled <= elig_port;
    end
  end

  assign queue_eligible = elig_queue_sampled[take_queue];
  assign port_eligible = elig_port_sampled[take_port];

  if (NUM_QUEUES >= 128) begin : full_range
    assign queue_in_range = 1'b1;
  end else begin : partial_range
    assign queue_in_range = take_queue < 7'(NUM_QUEUES);
  end

  // record register
  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
    end else begin
      g1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      g1_record <= grant_data;
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_inelig_queue <= 1'b0;
      err_inelig_port <= 1'b0;
      err_bad_queue <= 1'b0;
    end else begin
      err_inelig_queue <= take & !queue_eligible;
      err_inelig_port <= take & !port_eligible;
      err_bad_queue <= take & !queue_in_range;
    end
  end

endmodule
