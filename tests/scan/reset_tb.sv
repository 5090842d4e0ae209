`timescale 1ns/1ps

module reset_tb;

  localparam realtime PERIOD = 1.25ns;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_phase = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          grant_ready;
  wire  [127:0] elig_queue;
  wire  [63:0]  elig_port;
  wire          release_valid;
  wire  [63:0]  release_data;
  wire          cpl_ready;
  wire          credit_valid;
  wire  [2:0]   credit_pool;
  wire  [10:0]  credit_count;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // high in every core_clk cycle that ends on a cfg_clk edge
  always @(posedge core_clk) cfg_phase <= ~cfg_phase;

  // idle functional inputs, every ready high
  cqm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_phase     (cfg_phase),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .grant_valid   (1'b0),
    .grant_ready   (grant_ready),
    .grant_data    (64'd0),
    .elig_queue    (elig_queue),
    .elig_port     (elig_port),
    .release_valid (release_valid),
    .release_ready (1'b1),
    .release_data  (release_data),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_port      (6'd0),
    .credit_valid  (credit_valid),
    .credit_ready  (1'b1),
    .credit_pool   (credit_pool),
    .credit_count  (credit_count),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // control outputs, one name a field
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{
    "grant_ready", "cpl_ready", "release_valid", "credit_valid", "elig_queue", "elig_port",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "scan_out"
  };

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {
      $isunknown(scan_out), $isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid), $isunknown(s_axi_arready),
      $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(elig_port), $isunknown(elig_queue),
      $isunknown(credit_valid), $isunknown(cpl_ready), $isunknown(release_valid), $isunknown(grant_ready)
    };
  endfunction

  initial begin
    int reset_cycles;
    int check_cycles;
    int bad_cycles;
    int first_bad;
    int reports;
    int count [OUTPUTS];
    bit [OUTPUTS-1:0] unknown;

    // The cfg domain takes its reset at the third cfg_clk edge after it first samples cfg_rst_n low,
    // so both resets are held for 16 core_clk cycles, twice what the two synchronizers need.
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 400;
    end

    // both resets together, released away from the clock edge
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // one sample a cycle, before the next rising edge
    bad_cycles = 0;
    first_bad = -1;
    reports = 0;
    count = '{default: 0};
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      unknown = unknown_outputs();
      if (unknown != '0) begin
        bad_cycles++;
        if (first_bad < 0) begin
          first_bad = cycle;
        end
        for (int i = 0; i < OUTPUTS; i++) begin
          if (unknown[i]) begin
            count[i]++;
            if (reports < 20) begin
              $display("cycle %0d after reset: %s is unknown", cycle, NAMES[i]);
              reports++;
            end
          end
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s: %s", NAMES[i], (count[i] == 0) ? "known" : $sformatf("unknown in %0d cycles", count[i]));
    end
    if (bad_cycles == 0) begin
      $display("reset: PASS, %0d outputs known in all %0d cycles after %0d reset cycles", OUTPUTS, check_cycles, reset_cycles);
    end else begin
      $error("reset: FAIL, unknown outputs in %0d of %0d cycles, first in cycle %0d", bad_cycles, check_cycles, first_bad);
    end
    $finish;
  end

endmodule
