module cqm_csr #(
  parameter int NUM_QUEUES = 128,
  parameter int ELIG_RESERVE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_phase,

  input  logic        wr_req,
  input  logic [11:2] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  input  logic        rd_req,
  input  logic [11:2] rd_addr,
  output logic [31:0] read_data,
  output logic        write_ack,
  output logic        read_ok,

  output logic        counter_wr_en,
  output logic        counter_wr_sel_queue,
  output logic [6:0]  counter_wr_index,
  output logic [1:0]  counter_rd_sel,
  output logic [6:0]  counter_rd_index,
  input  logic [10:0] counter_rd_data,

  output logic        pool_wr_en,
  output logic [2:0]  pool_wr_index,
  output logic        pool_rd_sel_credit,
  output logic [2:0]  pool_rd_index,
  input  logic [10:0] pool_rd_data,

  input  logic        err_inelig_queue,
  input  logic        err_inelig_port,
  input  logic        err_bad_queue,

  input  logic        g1_dropped,
  input  logic [5:0]  drop_port,
  input  logic [6:0]  drop_queue,
  input  logic [2:0]  drop_pool,

  input  logic        c1_valid,
  input  logic        c1_empty,
  input  logic [5:0]  c1_port,

  input  logic        ev_single,
  input  logic        ev_double,
  input  logic        ev_parity,
  input  logic [5:0]  ev_port,
  input  logic [3:0]  ev_index,
  input  logic [31:0] ev_handle,

  input  logic        ev_overflow,
  input  logic [2:0]  ev_overflow_pool,

  input  logic        inject_taken,
  output logic        inject_armed,
  output logic [63:0] inject_mask
);

  localparam logic [31:0] ID_VALUE = 32'h43514D01;
  localparam logic [31:0] CONFIG_VALUE = {8'h00, 8'(ELIG_RESERVE), 8'd64, 8'(NUM_QUEUES)};

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CONFIG = 4'd1;
  localparam logic [3:0] WORD_ERR_STATUS = 4'd2;
  localparam logic [3:0] WORD_INJECT_LO = 4'd3;
  localparam logic [3:0] WORD_INJECT_HI = 4'd4;
  localparam logic [3:0] WORD_INJECT_ARM = 4'd5;
  localparam logic [3:0] WORD_DROP_LOG = 4'd6;
  localparam logic [3:0] WORD_EMPTY_LOG = 4'd7;
  localparam logic [3:0] WORD_ECC_LOG = 4'd8;
  localparam logic [3:0] WORD_PARITY_LOG = 4'd9;
  localparam logic [3:0] WORD_OVERFLOW_LOG = 4'd10;
  localparam logic [3:0] WORD_ECC_HANDLE = 4'd11;

  logic phase_q;
  logic write_strobe;
  logic read_strobe;

  logic [31:0] write_mask;
  logic        write_status;
  logic        write_inject_low;
  logic        write_inject_high;
  logic        write_inject_arm;

  logic [8:0]  status;
  logic [8:0]  status_view;
  logic [8:0]  status_clear;
  logic [8:0]  status_events;
  logic        empty_event;

  logic [31:0] inject_low;
  logic [31:0] inject_high;

  logic [7:0]  drop_count;
  logic [6:0]  drop_last_queue;
  logic [2:0]  drop_last_pool;
  logic [5:0]  drop_last_port;
  logic [7:0]  empty_count;
  logic [5:0]  empty_last_port;
  logic [7:0]  corrected_count;
  logic [7:0]  double_count;
  logic [5:0]  double_last_port;
  logic [3:0]  double_last_entry;
  logic [31:0] double_last_handle;
  logic [7:0]  parity_count;
  logic [5:0]  parity_last_port;
  logic [3:0]  parity_last_entry;
  logic [7:0]  overflow_count;
  logic [2:0]  overflow_last_pool;

  logic        local_hit;
  logic        pool_hit;
  logic        counter_hit;
  logic [31:0] local_value;
  logic [31:0] near_value;
  logic        read_far;
  logic [31:0] near_data;
  logic [10:0] far_data;
  logic        near_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= cfg_phase;
    end
  end

  assign write_strobe = wr_req & phase_q;
  assign read_strobe = rd_req & phase_q;

  // the slave answers SLVERR unless the core took the write, and this flag shows it at the
  // cfg edge that sets the response
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= write_strobe;
    end
  end

  // write decode
  assign write_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
  assign write_status = write_strobe & (wr_addr == 10'(WORD_ERR_STATUS));
  assign write_inject_low = write_strobe & (wr_addr == 10'(WORD_INJECT_LO));
  assign write_inject_high = write_strobe & (wr_addr == 10'(WORD_INJECT_HI));
  assign write_inject_arm = write_strobe & (wr_addr == 10'(WORD_INJECT_ARM)) & wr_strb[0];

  assign counter_wr_en = write_strobe & ((wr_addr[11:9] == 3'b010) | (wr_addr[11:8] == 4'h8));
  assign counter_wr_sel_queue = !wr_addr[11];
  assign counter_wr_index = wr_addr[11] ? {1'b0, wr_addr[7:2]} : wr_addr[8:2];

  assign pool_wr_en = write_strobe & (wr_addr[11:5] == 7'h08);
  assign pool_wr_index = wr_addr[4:2];

  // the ingress flags arrive one cycle after their grant, so they are read as
  // already set in that cycle, and a clear at its closing edge removes them
  assign status_view = status | {5'b00000, err_bad_queue, 1'b0, err_inelig_port, err_inelig_queue};
  assign status_clear = write_status ? (wr_data[8:0] & write_mask[8:0]) : '0;
  assign empty_event = c1_valid & c1_empty;
  assign status_events = {ev_overflow, ev_parity, ev_double, ev_single, empty_event, 1'b0, g1_dropped, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status_view & ~status_clear) | status_events;
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_low <= '0;
      inject_high <= '0;
      inject_armed <= 1'b0;
    end else begin
      if (write_inject_low) begin
        inject_low <= (inject_low & ~write_mask) | (wr_data & write_mask);
      end
      if (write_inject_high) begin
        inject_high <= (inject_high & ~write_mask) | (wr_data & write_mask);
      end
      if (write_inject_arm) begin
        inject_armed <= wr_data[0];
      end else if (inject_taken) begin
        inject_armed <= 1'b0;
      end
    end
  end

  assign inject_mask = {inject_high, inject_low};

  // event logs
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      drop_last_queue <= '0;
      drop_last_pool <= '0;
      drop_last_port <= '0;
    end else if (g1_dropped) begin
      if (drop_count != 8'hff) begin
        drop_count <= drop_count + 8'd1;
      end
      drop_last_queue <= drop_queue;
      drop_last_pool <= drop_pool;
      drop_last_port <= drop_port;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_count <= '0;
      empty_last_port <= '0;
    end else if (empty_event) begin
      if (empty_count != 8'hff) begin
        empty_count <= empty_count + 8'd1;
      end
      empty_last_port <= c1_port;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= '0;
    end else if (ev_single && (corrected_count != 8'hff)) begin
      corrected_count <= corrected_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      double_count <= '0;
      double_last_port <= '0;
      double_last_entry <= '0;
      double_last_handle <= '0;
    end else if (ev_double) begin
      if (double_count != 8'hff) begin
        double_count <= double_count + 8'd1;
      end
      double_last_port <= ev_port;
      double_last_entry <= ev_index;
      double_last_handle <= ev_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_count <= '0;
      parity_last_port <= '0;
      parity_last_entry <= '0;
    end else if (ev_parity) begin
      if (parity_count != 8'hff) begin
        parity_count <= parity_count + 8'd1;
      end
      parity_last_port <= ev_port;
      parity_last_entry <= ev_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
      overflow_last_pool <= '0;
    end else if (ev_overflow) begin
      if (overflow_count != 8'hff) begin
        overflow_count <= overflow_count + 8'd1;
      end
      overflow_last_pool <= ev_overflow_pool;
    end
  end

  // read decode
  assign local_hit = (rd_addr[11:6] == 6'h00);
  assign pool_hit = (rd_addr[11:5] == 7'h08) | (rd_addr[11:5] == 7'h0a);
  assign counter_hit = (rd_addr[11:10] == 2'b01) | (rd_addr[11:8] == 4'h8) | (rd_addr[11:8] == 4'h9);

  assign counter_rd_sel = {rd_addr[11], rd_addr[11] ? rd_addr[8] : rd_addr[9]};
  assign counter_rd_index = rd_addr[11] ? {1'b0, rd_addr[7:2]} : rd_addr[8:2];
  assign pool_rd_sel_credit = rd_addr[6];
  assign pool_rd_index = rd_addr[4:2];

  always_comb begin
    case (rd_addr[5:2])
      WORD_ID:           local_value = ID_VALUE;
      WORD_CONFIG:       local_value = CONFIG_VALUE;
      WORD_ERR_STATUS:   local_value = {23'd0, status_view};
      WORD_INJECT_LO:    local_value = inject_low;
      WORD_INJECT_HI:    local_value = inject_high;
      WORD_INJECT_ARM:   local_value = {31'd0, inject_armed};
      WORD_DROP_LOG:     local_value = {2'd0, drop_last_port, 5'd0, drop_last_pool, 1'b0, drop_last_queue, drop_count};
      WORD_EMPTY_LOG:    local_value = {18'd0, empty_last_port, empty_count};
      WORD_ECC_LOG:      local_value = {4'd0, double_last_entry, 2'd0, double_last_port, double_count, corrected_count};
      WORD_PARITY_LOG:   local_value = {12'd0, parity_last_entry, 2'd0, parity_last_port, parity_count};
      WORD_OVERFLOW_LOG: local_value = {21'd0, overflow_last_pool, overflow_count};
      WORD_ECC_HANDLE:   local_value = double_last_handle;
      default:           local_value = '0;
    endcase
  end

  always_comb begin
    if (local_hit) begin
      near_value = local_value;
    end else if (pool_hit) begin
      near_value = {21'd0, pool_rd_data};
    end else begin
      near_value = '0;
    end
  end

  // the first read stage samples at the middle edge of the cfg cycle, and the
  // result register loads one core cycle later and holds until the next read.
  // read_ok travels with the data, so a core reset that clears the data also
  // turns the answer into SLVERR.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_far <= 1'b0;
      near_data <= '0;
      far_data <= '0;
      near_ok <= 1'b0;
    end else if (read_strobe) begin
      read_far <= counter_hit;
      near_data <= near_value;
      far_data <= counter_rd_data;
      near_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
      read_ok <= 1'b0;
    end else begin
      read_ok <= near_ok;
      if (read_far) begin
        read_data <= {21'd0, far_data};
      end else begin
        read_data <= near_data;
      end
    end
  end

endmodule
