module cqm #(
  parameter int NUM_QUEUES = 128,
  parameter int ELIG_RESERVE = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [63:0]  grant_data,

  output logic [127:0] elig_queue,
  output logic [63:0]  elig_port,

  output logic         release_valid,
  input  logic         release_ready,
  output logic [63:0]  release_data,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [5:0]   cpl_port,

  output logic         credit_valid,
  input  logic         credit_ready,
  output logic [2:0]   credit_pool,
  output logic [10:0]  credit_count,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic        cfg_clk;
  logic        core_rst_n_sync;
  logic        core_run_early;
  logic        core_run_ahead;
  logic        core_reset;
  logic        core_run;
  logic        cfg_rst_n_sync;
  logic        cfg_reset;

  logic        take;
  logic [6:0]  take_queue;
  logic [5:0]  take_port;
  logic        g1_valid;
  logic [63:0] g1_record;
  logic        err_inelig_queue;
  logic        err_inelig_port;
  logic        err_bad_queue;

  logic        g1_stored;
  logic        g1_dropped;
  logic        c1_popped;
  logic        c1_empty;
  logic [3:0]  c1_index;
  logic [63:0] c2_entry;
  logic        inject_taken;
  logic        inject_armed;
  logic [63:0] inject_mask;

  logic        c1_valid;
  logic [5:0]  c1_port;
  logic        dec_valid;
  logic [5:0]  dec_port;
  logic        dec_queue_en;
  logic [6:0]  dec_queue;
  logic        ret_valid;
  logic [2:0]  ret_pool;
  logic        ev_single;
  logic        ev_double;
  logic        ev_parity;
  logic [5:0]  ev_port;
  logic [3:0]  ev_index;
  logic [31:0] ev_handle;
  logic        ev_overflow;
  logic [2:0]  ev_overflow_pool;

  logic        wr_req;
  logic [11:2] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        rd_req;
  logic [11:2] rd_addr;
  logic [31:0] read_data;
  logic        write_ack;
  logic        read_ok;

  logic        counter_wr_en;
  logic        counter_wr_sel_queue;
  logic [6:0]  counter_wr_index;
  logic [1:0]  counter_rd_sel;
  logic [6:0]  counter_rd_index;
  logic [10:0] counter_rd_data;
  logic        pool_wr_en;
  logic [2:0]  pool_wr_index;
  logic        pool_rd_sel_credit;
  logic [2:0]  pool_rd_index;
  logic [10:0] pool_rd_data;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  cqm_cfg_clock u_cfg_clock (
    .core_clk  (core_clk),
    .cfg_phase (cfg_phase),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk)
  );

  cqm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // One stage more than the synchronizer gives the AXI slave its two-cycle lookahead of
  // core_run without reading the synchronizer's first stage. core_reset and core_run stay
  // two separate registers.
  always_ff @(posedge core_clk) begin
    core_run_early <= core_rst_n_sync;
    core_reset <= !core_run_early;
    core_run <= core_run_early;
  end

  // the core runs in both of the next two core cycles
  assign core_run_ahead = core_run_early & core_rst_n_sync;

  cqm_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_n_sync)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= !cfg_rst_n_sync;
  end

  // grant path
  cqm_grant_ingress #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_grant_ingress (
    .clk              (core_clk),
    .rst              (core_reset),
    .run              (core_run),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data),
    .elig_queue       (elig_queue),
    .elig_port        (elig_port),
    .grant_ready      (grant_ready),
    .take             (take),
    .take_queue       (take_queue),
    .take_port        (take_port),
    .g1_valid         (g1_valid),
    .g1_record        (g1_record),
    .err_inelig_queue (err_inelig_queue),
    .err_inelig_port  (err_inelig_port),
    .err_bad_queue    (err_bad_queue)
  );

  cqm_history u_history (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .g1_valid     (g1_valid),
    .g1_record    (g1_record),
    .c1_valid     (c1_valid),
    .c1_port      (c1_port),
    .inject_armed (inject_armed),
    .inject_mask  (inject_mask),
    .g1_stored    (g1_stored),
    .g1_dropped   (g1_dropped),
    .c1_popped    (c1_popped),
    .c1_empty     (c1_empty),
    .c1_index     (c1_index),
    .c2_entry     (c2_entry),
    .inject_taken (inject_taken)
  );

  // completion path
  cqm_completion #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_completion (
    .clk           (core_clk),
    .rst           (core_reset),
    .run           (core_run),
    .cpl_valid     (cpl_valid),
    .cpl_port      (cpl_port),
    .release_ready (release_ready),
    .c1_popped     (c1_popped),
    .c1_index      (c1_index),
    .c2_entry      (c2_entry),
    .cpl_ready     (cpl_ready),
    .c1_valid      (c1_valid),
    .c1_port       (c1_port),
    .release_valid (release_valid),
    .release_data  (release_data),
    .dec_valid     (dec_valid),
    .dec_port      (dec_port),
    .dec_queue_en  (dec_queue_en),
    .dec_queue     (dec_queue),
    .ret_valid     (ret_valid),
    .ret_pool      (ret_pool),
    .ev_single     (ev_single),
    .ev_double     (ev_double),
    .ev_parity     (ev_parity),
    .ev_port       (ev_port),
    .ev_index      (ev_index),
    .ev_handle     (ev_handle)
  );

  // counters and eligibility
  cqm_counter_bank #(
    .NUM_QUEUES   (NUM_QUEUES),
    .ELIG_RESERVE (ELIG_RESERVE)
  ) u_counter_bank (
    .clk          (core_clk),
    .rst          (core_reset),
    .run          (core_run),
    .run_next     (core_run_early),
    .scan_en      (scan_en),
    .take         (take),
    .take_queue   (take_queue),
    .take_port    (take_port),
    .inc_valid    (g1_stored),
    .inc_queue    (g1_record[57:51]),
    .inc_port     (g1_record[63:58]),
    .dec_valid    (dec_valid),
    .dec_port     (dec_port),
    .dec_queue_en (dec_queue_en),
    .dec_queue    (dec_queue),
    .wr_en        (counter_wr_en),
    .wr_sel_queue (counter_wr_sel_queue),
    .wr_index     (counter_wr_index),
    .wr_data      (wr_data[10:0]),
    .wr_bytes     (wr_strb[1:0]),
    .rd_sel       (counter_rd_sel),
    .rd_index     (counter_rd_index),
    .elig_queue   (elig_queue),
    .elig_port    (elig_port),
    .rd_data      (counter_rd_data)
  );

  // credit pools
  cqm_credit_pools u_credit_pools (
    .clk              (core_clk),
    .rst              (core_reset),
    .run              (core_run),
    .ret_valid        (ret_valid),
    .ret_pool         (ret_pool),
    .credit_ready     (credit_ready),
    .credit_valid     (credit_valid),
    .credit_pool      (credit_pool),
    .credit_count     (credit_count),
    .size_wr_en       (pool_wr_en),
    .size_wr_index    (pool_wr_index),
    .size_wr_data     (wr_data[10:0]),
    .size_wr_bytes    (wr_strb[1:0]),
    .rd_sel_credit    (pool_rd_sel_credit),
    .rd_index         (pool_rd_index),
    .rd_data          (pool_rd_data),
    .ev_overflow      (ev_overflow),
    .ev_overflow_pool (ev_overflow_pool)
  );

  // register map
  cqm_csr #(
    .NUM_QUEUES   (NUM_QUEUES),
    .ELIG_RESERVE (ELIG_RESERVE)
  ) u_csr (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .cfg_phase            (cfg_phase),
    .wr_req               (wr_req),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_strb              (wr_strb),
    .rd_req               (rd_req),
    .rd_addr              (rd_addr),
    .read_data            (read_data),
    .write_ack            (write_ack),
    .read_ok              (read_ok),
    .counter_wr_en        (counter_wr_en),
    .counter_wr_sel_queue (counter_wr_sel_queue),
    .counter_wr_index     (counter_wr_index),
    .counter_rd_sel       (counter_rd_sel),
    .counter_rd_index     (counter_rd_index),
    .counter_rd_data      (counter_rd_data),
    .pool_wr_en           (pool_wr_en),
    .pool_wr_index        (pool_wr_index),
    .pool_rd_sel_credit   (pool_rd_sel_credit),
    .pool_rd_index        (pool_rd_index),
    .pool_rd_data         (pool_rd_data),
    .err_inelig_queue     (err_inelig_queue),
    .err_inelig_port      (err_inelig_port),
    .err_bad_queue        (err_bad_queue),
    .g1_dropped           (g1_dropped),
    .drop_port            (g1_record[63:58]),
    .drop_queue           (g1_record[57:51]),
    .drop_pool            (g1_record[50:48]),
    .c1_valid             (c1_valid),
    .c1_empty             (c1_empty),
    .c1_port              (c1_port),
    .ev_single            (ev_single),
    .ev_double            (ev_double),
    .ev_parity            (ev_parity),
    .ev_port              (ev_port),
    .ev_index             (ev_index),
    .ev_handle            (ev_handle),
    .ev_overflow          (ev_overflow),
    .ev_overflow_pool     (ev_overflow_pool),
    .inject_taken         (inject_taken),
    .inject_armed         (inject_armed),
    .inject_mask          (inject_mask)
  );

  // AXI4-Lite slave on cfg_clk
  cqm_axi_slave u_axi_slave (
    .clk           (cfg_clk),
    .rst           (cfg_reset),
    .core_run_ahead (core_run_ahead),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (read_data),
    .wr_ack        (write_ack),
    .rd_ok         (read_ok)
  );

endmodule
