module cqm_axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_run_ahead,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        wr_req,
  output logic [11:2] wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  output logic        rd_req,
  output logic [11:2] rd_addr,
  input  logic [31:0] rd_data,
  input  logic        wr_ack,
  input  logic        rd_ok
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    WR1   = 3'd1,
    WRESP = 3'd2,
    RD1   = 3'd3,
    RD2   = 3'd4,
    RRESP = 3'd5
  } state_t;

  state_t state;
  state_t state_next;

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic core_ok;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_done;
  logic read_done;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  function automatic logic mapped(input logic [11:2] address);
    logic hit;
    hit = 1'b0;
    // status and log registers
    if ((address[11:6] == 6'h00) && (address[5:2] <= 4'd11)) begin
      hit = 1'b1;
    end
    // pool sizes and pool credits
    if ((address[11:5] == 7'h08) || (address[11:5] == 7'h0a)) begin
      hit = 1'b1;
    end
    // queue limits and counts
    if (address[11:10] == 2'b01) begin
      hit = 1'b1;
    end
    // port limits and counts
    if ((address[11:8] == 4'h8) || (address[11:8] == 4'h9)) begin
      hit = 1'b1;
    end
    return hit;
  endfunction

  // core_ok is set only if the core is out of reset in both core cycles of the coming cfg
  // cycle, so no access is accepted while the core is in reset and no core register drives
  // an AXI output
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ok <= 1'b0;
    end else begin
      core_ok <= core_run_ahead;
    end
  end

  assign s_axi_awready = awready_q & core_ok & !rst;
  assign s_axi_wready = wready_q & core_ok & !rst;
  assign s_axi_arready = arready_q & core_ok & !rst;
  assign s_axi_bvalid = bvalid_q & !rst;
  assign s_axi_rvalid = rvalid_q & !rst;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  assign write_done = (state == WRESP) & s_axi_bvalid & s_axi_bready;
  assign read_done = (state == RRESP) & s_axi_rvalid & s_axi_rready;

  assign aw_full_next = aw_take | (aw_full & !write_done);
  assign w_full_next = w_take | (w_full & !write_done);
  assign ar_full_next = ar_take | (ar_full & !read_done);

  // request engine
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (aw_full && w_full) begin
          state_next = WR1;
        end else if (ar_full) begin
          state_next = RD1;
        end
      end
      WR1: begin
        state_next = WRESP;
      end
      WRESP: begin
        if (write_done) begin
          state_next = IDLE;
        end
      end
      RD1: begin
        state_next = RD2;
      end
      RD2: begin
        state_next = RRESP;
      end
      RRESP: begin
        if (read_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      state <= state_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= !aw_full_next;
      wready_q <= !w_full_next;
      arready_q <= !ar_full_next;
    end
  end

  // request buffers
  always_ff @(posedge clk) begin
    if (aw_take) begin
      wr_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      rd_addr <= s_axi_araddr;
    end
  end

  // responses, SLVERR also for an access that a core reset cut short
  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      rvalid_q <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (state == WR1) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= (mapped(wr_addr) & wr_ack) ? RESP_OKAY : RESP_SLVERR;
      end else if (write_done) begin
        bvalid_q <= 1'b0;
      end
      if (state == RD2) begin
        rvalid_q <= 1'b1;
        s_axi_rresp <= (mapped(rd_addr) & rd_ok) ? RESP_OKAY : RESP_SLVERR;
        s_axi_rdata <= rd_data;
      end else if (read_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign wr_req = (state == WR1);
  assign rd_req = (state == RD1);

endmodule
