module cqm_counter_bank #(
  parameter int NUM_QUEUES = 128,
  parameter int ELIG_RESERVE = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         run_next,
  input  logic         scan_en,

  input  logic         take,
  input  logic [6:0]   take_queue,
  input  logic [5:0]   take_port,

  input  logic         inc_valid,
  input  logic [6:0]   inc_queue,
  input  logic [5:0]   inc_port,

  input  logic         dec_valid,
  input  logic [5:0]   dec_port,
  input  logic         dec_queue_en,
  input  logic [6:0]   dec_queue,

  input  logic         wr_en,
  input  logic         wr_sel_queue,
  input  logic [6:0]   wr_index,
  input  logic [10:0]  wr_data,
  input  logic [1:0]   wr_bytes,

  input  logic [1:0]   rd_sel,
  input  logic [6:0]   rd_index,

  output logic [127:0] elig_queue,
  output logic [63:0]  elig_port,
  output logic [10:0]  rd_data
);

  localparam int QUEUE_SLOTS = 128;
  localparam int NUM_PORTS = 64;
  localparam int ENTRIES = 16;

  logic [NUM_QUEUES-1:0] take_queue_hit;
  logic [NUM_QUEUES-1:0] inc_queue_hit;
  logic [NUM_QUEUES-1:0] dec_queue_hit;
  logic [NUM_QUEUES-1:0] limit_queue_hit;

  logic [NUM_PORTS-1:0] take_port_hit;
  logic [NUM_PORTS-1:0] inc_port_hit;
  logic [NUM_PORTS-1:0] dec_port_hit;
  logic [NUM_PORTS-1:0] limit_port_hit;

  logic last_place_phase;
  logic last_place_open;

  logic [10:0] queue_count [QUEUE_SLOTS];
  logic [10:0] queue_limit [QUEUE_SLOTS];
  logic [10:0] port_count [NUM_PORTS];
  logic [10:0] port_limit [NUM_PORTS];

  // A bit that is low now can't be granted on in the next cycle, so it may rise with one place
  // left. That is allowed only in every second cycle, so that such queue and port bits rise
  // together and the scheduler can pair them.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_place_phase <= 1'b0;
    end else begin
      last_place_phase <= !last_place_phase;
    end
  end

  assign last_place_open = !last_place_phase;

  // queue decode
  always_comb begin
    for (int i = 0; i < NUM_QUEUES; i++) begin
      take_queue_hit[i] = take & (take_queue == 7'(i));
      inc_queue_hit[i] = inc_valid & (inc_queue == 7'(i));
      dec_queue_hit[i] = dec_valid & dec_queue_en & (dec_queue == 7'(i));
      limit_queue_hit[i] = wr_en & wr_sel_queue & (wr_index == 7'(i));
    end
  end

  // port decode
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      take_port_hit[i] = take & (take_port == 6'(i));
      inc_port_hit[i] = inc_valid & (inc_port == 6'(i));
      dec_port_hit[i] = dec_valid & (dec_port == 6'(i));
      limit_port_hit[i] = wr_en & !wr_sel_queue & (wr_index == 7'(i));
    end
  end

  // queue counters
  for (genvar q = 0; q < QUEUE_SLOTS; q++) begin : g_queue
    if (q < NUM_QUEUES) begin : g_used
      cqm_limit_counter #(
        .ELIG_RESERVE (ELIG_RESERVE)
      ) u_counter (
        .clk             (clk),
        .rst             (rst),
        .run             (run),
        .run_next        (run_next),
        .scan_en         (scan_en),
        .last_place_open (last_place_open),
        .take_hit        (take_queue_hit[q]),
        .inc_hit         (inc_queue_hit[q]),
        .dec_hit         (dec_queue_hit[q]),
        .limit_hit       (limit_queue_hit[q]),
        .wr_data         (wr_data),
        .wr_bytes        (wr_bytes),
        .count           (queue_count[q]),
        .limit           (queue_limit[q]),
        .eligible        (elig_queue[q])
      );
    end else begin : g_unused
      assign queue_count[q] = '0;
      assign queue_limit[q] = '0;
      assign elig_queue[q] = 1'b0;
    end
  end

  // port counters
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    cqm_limit_counter #(
      .ELIG_RESERVE (ELIG_RESERVE),
      .CAP          (ENTRIES)
    ) u_counter (
      .clk             (clk),
      .rst             (rst),
      .run             (run),
      .run_next        (run_next),
      .scan_en         (scan_en),
      .last_place_open (last_place_open),
      .take_hit        (take_port_hit[p]),
      .inc_hit         (inc_port_hit[p]),
      .dec_hit         (dec_port_hit[p]),
      .limit_hit       (limit_port_hit[p]),
      .wr_data         (wr_data),
      .wr_bytes        (wr_bytes),
      .count           (port_count[p]),
      .limit           (port_limit[p]),
      .eligible        (elig_port[p])
    );
  end

  // register read, first stage
  always_comb begin
    case (rd_sel)
      2'b00:   rd_data = queue_limit[rd_index];
      2'b01:   rd_data = queue_count[rd_index];
      2'b10:   rd_data = port_limit[rd_index[5:0]];
      default: rd_data = port_count[rd_index[5:0]];
    endcase
  end

endmodule
