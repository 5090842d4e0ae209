`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10ns;
  localparam int MARKER_BITS = 16;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b1;

  // cfg_phase stays low, so cfg_clk gets its edges through the gate's test enable alone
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

  cqm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_phase     (cfg_phase),
    .scan_en       (scan_en),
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

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  listed [CHAINS];
  int  longest;
  int  cycles;
  bit  pattern [CHAINS][MAX_LENGTH + MARGIN];
  logic observed [CHAINS][MAX_LENGTH + MARGIN + 1];

  // chain report: "chain input output length output_polarity", one line a chain
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    size;
    int    fields;
    string line;
    string input_port;
    string output_port;
    string polarity;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: can't open the chain report %s", path);
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %s %s %d %s", chain, input_port, output_port, size, polarity);
      if (fields != 5) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || listed[chain]) begin
        $fatal(1, "scan shift: chain %0d is out of range or listed twice in %s", chain, path);
      end
      if (size < 1 || size > MAX_LENGTH || !(polarity inside {"true", "inverted"})) begin
        $fatal(1, "scan shift: chain %0d has length %0d and polarity %s", chain, size, polarity);
      end
      listed[chain] = 1'b1;
      length[chain] = size;
      inverted[chain] = (polarity == "inverted");
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!listed[i]) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", i, path);
      end
    end
  endtask

  // first cycle at which the marker appears, in either polarity
  function automatic int find_marker(int chain, output bit flipped);
    for (int start = 1; start + MARKER_BITS - 1 <= cycles; start++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit found = 1'b1;
        for (int k = 0; k < MARKER_BITS; k++) begin
          if (observed[chain][start + k] !== (pattern[chain][k] ^ polarity[0])) begin
            found = 1'b0;
            break;
          end
        end
        if (found) begin
          flipped = polarity[0];
          return start;
        end
      end
    end
    flipped = 1'b0;
    return -1;
  endfunction

  initial begin
    string path;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain report given (+chains=FILE)");
    end
    read_chains(path);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end
    cycles = longest + MARGIN;

    // A marker of its own for each chain, then alternating bits. The marker holds the chain number
    // and its complement, so two chains of equal length that are swapped can't pass.
    for (int i = 0; i < CHAINS; i++) begin
      logic [MARKER_BITS-1:0] marker;
      marker = {8'b1111_0000, i[3:0], ~i[3:0]};
      for (int k = 0; k < cycles; k++) begin
        pattern[i][k] = (k < MARKER_BITS) ? marker[MARKER_BITS - 1 - k] : k[0];
      end
    end

    // reset with the test enable already high, so both synchronizers see clock edges
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // shift: bit k enters at edge k + 1 and leaves a chain of length n after edge k + n
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = pattern[i][0];
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][edge_count] = scan_out[i];
        scan_in[i] = (edge_count < cycles) ? pattern[i][edge_count] : 1'b0;
      end
    end

    // compare
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int  errors;
      int  unknown;
      int  first_error;
      int  measured;
      bit  flipped;

      errors = 0;
      unknown = 0;
      first_error = -1;
      for (int edge_count = length[i]; edge_count <= cycles; edge_count++) begin
        logic expected;
        expected = pattern[i][edge_count - length[i]] ^ inverted[i];
        if ($isunknown(observed[i][edge_count])) begin
          unknown++;
        end
        if (observed[i][edge_count] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = edge_count;
          end
        end
      end
      measured = find_marker(i, flipped);

      if (errors == 0) begin
        $display("chain %0d length %0d %s PASS", i, length[i], inverted[i] ? "inverted" : "true");
      end else begin
        failures++;
        if (measured < 0) begin
          $display("chain %0d length %0d %s FAIL: %0d of %0d bits wrong, %0d unknown, from cycle %0d, marker not seen",
                   i, length[i], inverted[i] ? "inverted" : "true", errors, cycles - length[i] + 1, unknown, first_error);
        end else begin
          $display("chain %0d length %0d %s FAIL: %0d of %0d bits wrong, %0d unknown, from cycle %0d, marker after %0d cycles %s",
                   i, length[i], inverted[i] ? "inverted" : "true", errors, cycles - length[i] + 1, unknown, first_error,
                   measured, (flipped ^ inverted[i]) ? "with the other polarity" : "with the reported polarity");
        end
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
