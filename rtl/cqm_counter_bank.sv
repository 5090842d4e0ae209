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
  localparam logic [10:0] ENTRIES = 11'd16;

  localparam logic [12:0] NEED_LESS = 13'(ELIG_RESERVE - 1);
  localparam logic [12:0] NEED_NONE = 13'(ELIG_RESERVE);
  localparam logic [12:0] NEED_ONE = 13'(ELIG_RESERVE + 1);
  localparam logic [12:0] NEED_TWO = 13'(ELIG_RESERVE + 2);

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
      logic [10:0] count;
      logic [10:0] limit;
      logic [10:0] count_up;
      logic [10:0] count_down;
      logic [12:0] headroom;
      logic fits_less;
      logic fits_none;
      logic fits_one;
      logic fits_two;
      logic eligible_next;
      logic last_place_next;
      logic eligible;
      logic count_clk;
      logic limit_clk;

      assign count_up = count + 11'd1;
      assign count_down = count - 11'd1;

      cqm_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | (inc_queue_hit[q] ^ dec_queue_hit[q])),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // the gate opens only for a lone increment or decrement, so the early
      // decrement selects the data and the late increment reaches only the gate
      always_ff @(posedge count_clk) begin
        if (rst) begin
          count <= '0;
        end else if (dec_queue_hit[q]) begin
          count <= count_down;
        end else begin
          count <= count_up;
        end
      end

      cqm_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (rst | limit_queue_hit[q]),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
      );

      always_ff @(posedge limit_clk) begin
        if (rst) begin
          limit <= '0;
        end else begin
          if (wr_bytes[0]) begin
            limit[7:0] <= wr_data[7:0];
          end
          if (wr_bytes[1]) begin
            limit[10:8] <= wr_data[10:8];
          end
        end
      end

      // eligibility for zero, one or two pending grants, and with one place less
      assign headroom = {2'b00, limit} - {2'b00, count};
      assign fits_less = !headroom[12] & (headroom >= NEED_LESS);
      assign fits_none = !headroom[12] & (headroom >= NEED_NONE);
      assign fits_one = !headroom[12] & (headroom >= NEED_ONE);
      assign fits_two = !headroom[12] & (headroom >= NEED_TWO);

      always_comb begin
        case ({inc_queue_hit[q], take_queue_hit[q]})
          2'b00: begin
            eligible_next = fits_none;
            last_place_next = fits_less;
          end
          2'b11: begin
            eligible_next = fits_two;
            last_place_next = fits_one;
          end
          default: begin
            eligible_next = fits_one;
            last_place_next = fits_none;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        eligible <= run & run_next & (eligible_next | (last_place_next & last_place_open & !eligible));
      end

      assign queue_count[q] = count;
      assign queue_limit[q] = limit;
      assign elig_queue[q] = eligible;
    end else begin : g_unused
      assign queue_count[q] = '0;
      assign queue_limit[q] = '0;
      assign elig_queue[q] = 1'b0;
    end
  end

  // port counters
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [10:0] count;
    logic [10:0] limit;
    logic [10:0] count_up;
    logic [10:0] count_down;
    logic [10:0] cap;
    logic [12:0] headroom;
    logic fits_less;
    logic fits_none;
    logic fits_one;
    logic fits_two;
    logic eligible_next;
    logic last_place_next;
    logic eligible;
    logic count_clk;
    logic limit_clk;

    assign count_up = count + 11'd1;
    assign count_down = count - 11'd1;

    cqm_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (rst | (inc_port_hit[p] ^ dec_port_hit[p])),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count <= '0;
      end else if (dec_port_hit[p]) begin
        count <= count_down;
      end else begin
        count <= count_up;
      end
    end

    cqm_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (rst | limit_port_hit[p]),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (rst) begin
        limit <= '0;
      end else begin
        if (wr_bytes[0]) begin
          limit[7:0] <= wr_data[7:0];
        end
        if (wr_bytes[1]) begin
          limit[10:8] <= wr_data[10:8];
        end
      end
    end

    // a port never holds more than its list entries
    assign cap = (limit > ENTRIES) ? ENTRIES : limit;
    assign headroom = {2'b00, cap} - {2'b00, count};
    assign fits_less = !headroom[12] & (headroom >= NEED_LESS);
    assign fits_none = !headroom[12] & (headroom >= NEED_NONE);
    assign fits_one = !headroom[12] & (headroom >= NEED_ONE);
    assign fits_two = !headroom[12] & (headroom >= NEED_TWO);

    always_comb begin
      case ({inc_port_hit[p], take_port_hit[p]})
        2'b00: begin
          eligible_next = fits_none;
          last_place_next = fits_less;
        end
        2'b11: begin
          eligible_next = fits_two;
          last_place_next = fits_one;
        end
        default: begin
          eligible_next = fits_one;
          last_place_next = fits_none;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      eligible <= run & run_next & (eligible_next | (last_place_next & last_place_open & !eligible));
    end

    assign port_count[p] = count;
    assign port_limit[p] = limit;
    assign elig_port[p] = eligible;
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
