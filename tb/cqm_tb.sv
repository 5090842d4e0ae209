`timescale 1ns / 1ps

module cqm_tb #(
  parameter int NUM_QUEUES = 128,
  parameter int ELIG_RESERVE = 2
);

  localparam int CASE_LINES = 65536;
  localparam int LINE_BITS = 512;
  localparam int QUEUES = 128;
  localparam int PORTS = 64;
  localparam int ENTRIES = 16;
  localparam int FIELDS = 18;
  localparam int MAX_REPORTS = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [127:0] QUEUE_RANGE = NUM_QUEUES >= QUEUES ? '1 : (128'(1) << NUM_QUEUES) - 128'(1);
  localparam int MIN_ROOM = ELIG_RESERVE > 2 ? ELIG_RESERVE - 1 : 1;

  typedef struct packed {
    logic         core_rst_n;
    logic         cfg_rst_n;
    logic         cfg_phase;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic         grant_valid;
    logic [63:0]  grant_data;
    logic         release_ready;
    logic         cpl_valid;
    logic [5:0]   cpl_port;
    logic         credit_ready;
    logic         awvalid;
    logic [11:0]  awaddr;
    logic [2:0]   awprot;
    logic         wvalid;
    logic [31:0]  wdata;
    logic [3:0]   wstrb;
    logic         bready;
    logic         arvalid;
    logic [11:0]  araddr;
    logic [2:0]   arprot;
    logic         rready;
  } stimulus_t;

  typedef struct packed {
    logic [7:0]   scan_out;
    logic         grant_ready;
    logic [127:0] elig_queue;
    logic [63:0]  elig_port;
    logic         release_valid;
    logic [63:0]  release_data;
    logic         cpl_ready;
    logic         credit_valid;
    logic [2:0]   credit_pool;
    logic [10:0]  credit_count;
    logic         awready;
    logic         wready;
    logic         bvalid;
    logic [1:0]   bresp;
    logic         arready;
    logic         rvalid;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
  } response_t;

  typedef struct packed {
    logic [11:0]        spare;
    logic               present;
    logic               window;
    stimulus_t          stimulus;
    response_t          expected;
    logic [FIELDS-1:0]  care;
  } case_line_t;

  // design under test
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         grant_valid;
  logic         grant_ready;
  logic [63:0]  grant_data;
  logic [127:0] elig_queue;
  logic [63:0]  elig_port;
  logic         release_valid;
  logic         release_ready;
  logic [63:0]  release_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [5:0]   cpl_port;
  logic         credit_valid;
  logic         credit_ready;
  logic [2:0]   credit_pool;
  logic [10:0]  credit_count;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // the sign-off bench builds the block with its defaults; other parameters take a define
`ifdef CQM_PARAMETERS
  cqm #(
    .NUM_QUEUES   (NUM_QUEUES),
    .ELIG_RESERVE (ELIG_RESERVE)
  ) dut (
`else
  cqm dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .elig_queue     (elig_queue),
    .elig_port      (elig_port),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_data   (release_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_port       (cpl_port),
    .credit_valid   (credit_valid),
    .credit_ready   (credit_ready),
    .credit_pool    (credit_pool),
    .credit_count   (credit_count),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // case file
  logic [LINE_BITS-1:0] cases [CASE_LINES];
  int case_length;
  int watchdog_cycles;
  int scheduler_delay;
  case_line_t line;
  string test_name;
  string case_directory;
  string case_path;
  real period_ns;
  real quarter_ns;
  real rest_ns;
  logic period_ready = 1'b0;
  int cycle;
  logic running;
  int mismatches;
  int violations;

  // figures
  int window_cycles;
  int window_grants;
  int window_completions;

  // events in flight per queue and port, seen at the pins
  int queue_count [QUEUES];
  int port_count [PORTS];
  int queue_count_last [QUEUES];
  int port_count_last [PORTS];
  int port_fill [PORTS];
  int port_head [PORTS];
  logic [9:0] entry_data [PORTS][ENTRIES];
  logic [14:0] entry_mask [PORTS][ENTRIES];
  logic entry_marked [PORTS][ENTRIES];
  logic queue_broken [QUEUES];
  logic port_broken [PORTS];
  logic [127:0] last_elig_queue;
  logic [63:0] last_elig_port;
  logic [127:0] older_elig_queue;
  logic [63:0] older_elig_port;

  // a completion taken at the pins retires one cycle later, once the grant that stored its entry is
  // known to have taken the injection mask or not
  logic retire_valid;
  int retire_port;
  int retire_slot;
  logic stored_valid [2];
  int stored_port [2];
  int stored_slot [2];

  // cycles for which a queue or port has held no event and kept its limit
  int queue_quiet [QUEUES];
  int port_quiet [PORTS];

  // injection registers as the bench follows them from the register port
  logic [11:0] inject_address;
  logic [31:0] inject_data;
  logic [3:0] inject_strobe;
  logic inject_aw_held;
  logic inject_w_held;
  logic inject_answered;
  logic bvalid_last;
  logic core_up_last;
  logic [31:0] inject_high;
  logic inject_armed;
  logic arm_in_flight;
  logic inject_unknown;
  int injected_live;
  int injections;
  int idle_off_cycles;
  // AXI readies against the core reset, over the two core cycles of each cfg cycle
  logic core_down;
  logic ready_seen;

  // limits as programmed, with the old value kept while a write is in flight
  int queue_limit [QUEUES];
  int queue_limit_old [QUEUES];
  int queue_grace [QUEUES];
  int port_limit [PORTS];
  int port_limit_old [PORTS];
  int port_grace [PORTS];
  logic aw_seen;
  logic w_seen;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_pending;

  function automatic int merge_limit(int old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = 32'(old_value);
    if (strobe[0]) value[7:0] = data[7:0];
    if (strobe[1]) value[15:8] = data[15:8];
    return int'(value[10:0]);
  endfunction

  function automatic int bound(int limit, int old_limit, int grace);
    if (grace != 0 && old_limit > limit) return old_limit;
    return limit;
  endfunction

  function automatic int min16(int value);
    return value < ENTRIES ? value : ENTRIES;
  endfunction

  function automatic logic [4:0] entry_checks(logic [9:0] d);
    logic [4:0] c;
    c[0] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8];
    c[1] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9];
    c[2] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9];
    c[3] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9];
    c[4] = ^d ^ ^c[3:0];
    return c;
  endfunction

  // queue that a completion decrements, or -1 for a double error, from the stored queue and pool
  // bits and the injection mask on entry bits 62:48
  function automatic int retired_queue(logic [9:0] record_bits, logic [14:0] mask);
    logic [9:0] d;
    logic [4:0] c;
    logic [3:0] s;
    logic o;
    d = record_bits ^ mask[9:0];
    c = entry_checks(record_bits) ^ mask[14:10];
    s = c[3:0] ^ entry_checks(d)[3:0];
    o = ^d ^ ^c;
    if (!o && s != 0) return -1;
    if (o && s == 15) return -1;
    if (o) begin
      case (s)
        3: d[0] = !d[0];
        5: d[1] = !d[1];
        6: d[2] = !d[2];
        7: d[3] = !d[3];
        9: d[4] = !d[4];
        10: d[5] = !d[5];
        11: d[6] = !d[6];
        12: d[7] = !d[7];
        13: d[8] = !d[8];
        14: d[9] = !d[9];
        default: ;
      endcase
    end
    return int'(d[9:3]);
  endfunction

  task automatic clear_scoreboard();
    for (int q = 0; q < QUEUES; q++) begin
      queue_count[q] = 0;
      queue_count_last[q] = 0;
      queue_broken[q] = 1'b0;
      queue_limit[q] = 0;
      queue_limit_old[q] = 0;
      queue_grace[q] = 0;
      queue_quiet[q] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
      port_count_last[p] = 0;
      port_fill[p] = 0;
      port_head[p] = 0;
      port_broken[p] = 1'b0;
      port_limit[p] = 0;
      port_limit_old[p] = 0;
      port_grace[p] = 0;
      port_quiet[p] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_data[p][e] = '0;
        entry_mask[p][e] = '0;
        entry_marked[p][e] = 1'b0;
      end
    end
    last_elig_queue = '0;
    last_elig_port = '0;
    older_elig_queue = '0;
    older_elig_port = '0;
    retire_valid = 1'b0;
    for (int i = 0; i < 2; i++) stored_valid[i] = 1'b0;
    inject_high = '0;
    inject_armed = 1'b0;
    inject_unknown = 1'b0;
    injected_live = 0;
  endtask

  task automatic report_mismatch(string name, logic [127:0] expected, logic [127:0] got);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, name, expected, got);
    end
  endtask

  task automatic report_violation(string what, int index, int count, int limit);
    violations++;
    if (violations <= MAX_REPORTS) begin
      $display("ASSERT cycle %0d %s %0d holds %0d events over its limit %0d", cycle, what, index, count, limit);
    end
  endtask

  task automatic report_idle(string what, int index);
    violations++;
    if (violations <= MAX_REPORTS) begin
      $display("ASSERT cycle %0d %s %0d holds no event and has room, but its eligibility bit %s", cycle, what,
               index, "was low in this cycle and the one before");
    end
  endtask

  task automatic report_step();
    violations++;
    if (violations <= MAX_REPORTS) begin
      $display("ASSERT cycle %0d idle queue and port eligibility bits alternate in opposite cycles", cycle);
    end
  endtask

  task automatic report_range();
    violations++;
    if (violations <= MAX_REPORTS) begin
      $display("ASSERT cycle %0d elig_queue %0h shows a bit at or above NUM_QUEUES = %0d", cycle, elig_queue,
               NUM_QUEUES);
    end
  endtask

  task automatic report_ready();
    violations++;
    if (violations <= MAX_REPORTS) begin
      $display("ASSERT cycle %0d an AXI ready is high in a cfg cycle with grant_ready low", cycle);
    end
  endtask

  task automatic check_field(int field, string name, logic [127:0] expected, logic [127:0] got);
    if (line.care[FIELDS-1-field] && got !== expected) begin
      report_mismatch(name, expected, got);
    end
  endtask

  task automatic apply(stimulus_t s);
    core_rst_n = s.core_rst_n;
    cfg_rst_n = s.cfg_rst_n;
    cfg_phase = s.cfg_phase;
    scan_en = s.scan_en;
    scan_in = s.scan_in;
    grant_valid = s.grant_valid;
    grant_data = s.grant_data;
    release_ready = s.release_ready;
    cpl_valid = s.cpl_valid;
    cpl_port = s.cpl_port;
    credit_ready = s.credit_ready;
    s_axi_awvalid = s.awvalid;
    s_axi_awaddr = s.awaddr;
    s_axi_awprot = s.awprot;
    s_axi_wvalid = s.wvalid;
    s_axi_wdata = s.wdata;
    s_axi_wstrb = s.wstrb;
    s_axi_bready = s.bready;
    s_axi_arvalid = s.arvalid;
    s_axi_araddr = s.araddr;
    s_axi_arprot = s.arprot;
    s_axi_rready = s.rready;
  endtask

  task automatic compare();
    check_field(0, "scan_out", 128'(line.expected.scan_out), 128'(scan_out));
    check_field(1, "grant_ready", 128'(line.expected.grant_ready), 128'(grant_ready));
    check_field(2, "elig_queue", line.expected.elig_queue, elig_queue);
    check_field(3, "elig_port", 128'(line.expected.elig_port), 128'(elig_port));
    check_field(4, "release_valid", 128'(line.expected.release_valid), 128'(release_valid));
    check_field(5, "release_data", 128'(line.expected.release_data), 128'(release_data));
    check_field(6, "cpl_ready", 128'(line.expected.cpl_ready), 128'(cpl_ready));
    check_field(7, "credit_valid", 128'(line.expected.credit_valid), 128'(credit_valid));
    check_field(8, "credit_pool", 128'(line.expected.credit_pool), 128'(credit_pool));
    check_field(9, "credit_count", 128'(line.expected.credit_count), 128'(credit_count));
    check_field(10, "s_axi_awready", 128'(line.expected.awready), 128'(s_axi_awready));
    check_field(11, "s_axi_wready", 128'(line.expected.wready), 128'(s_axi_wready));
    check_field(12, "s_axi_bvalid", 128'(line.expected.bvalid), 128'(s_axi_bvalid));
    check_field(13, "s_axi_bresp", 128'(line.expected.bresp), 128'(s_axi_bresp));
    check_field(14, "s_axi_arready", 128'(line.expected.arready), 128'(s_axi_arready));
    check_field(15, "s_axi_rvalid", 128'(line.expected.rvalid), 128'(s_axi_rvalid));
    check_field(16, "s_axi_rdata", 128'(line.expected.rdata), 128'(s_axi_rdata));
    check_field(17, "s_axi_rresp", 128'(line.expected.rresp), 128'(s_axi_rresp));
  endtask

  // The injection registers change at the middle edge M1 of their write, one core cycle before the
  // cfg edge at which s_axi_bvalid rises, so the bench learns of a change one cycle after the grant
  // stored in M1's next cycle has used it. An OKAY response counts only while the core ran in this
  // cycle and the one before, because a reset in between clears the register again.
  task automatic follow_injection();
    logic bvalid_now;
    logic core_up;
    logic inject_register;

    bvalid_now = s_axi_bvalid === 1'b1;
    core_up = line.care[FIELDS-2] && grant_ready === 1'b1;

    if (bvalid_now && !bvalid_last && inject_aw_held && inject_w_held) begin
      inject_answered = 1'b1;
      if (s_axi_bresp === OKAY && core_up && core_up_last) begin
        case (inject_address[11:2])
          10'h004: for (int b = 0; b < 4; b++) if (inject_strobe[b]) inject_high[8*b +: 8] = inject_data[8*b +: 8];
          10'h005: if (inject_strobe[0]) inject_armed = inject_data[0];
          default: ;
        endcase
      end
    end

    if (cfg_phase) begin
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        inject_aw_held = 1'b0;
        inject_w_held = 1'b0;
        inject_answered = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        inject_aw_held = 1'b1;
        inject_address = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        inject_w_held = 1'b1;
        inject_data = s_axi_wdata;
        inject_strobe = s_axi_wstrb;
      end
    end
    inject_register = inject_address[11:2] >= 10'h003 && inject_address[11:2] <= 10'h005;

    // a write that a cfg reset abandons may still take effect without a response
    if (!cfg_rst_n) begin
      if (inject_aw_held && inject_register) inject_unknown = 1'b1;
      inject_aw_held = 1'b0;
      inject_w_held = 1'b0;
      inject_answered = 1'b0;
    end

    arm_in_flight = inject_aw_held && inject_w_held && !inject_answered && inject_address[11:2] == 10'h005
                    && inject_strobe[0] && inject_data[0];
    bvalid_last = bvalid_now;
    core_up_last = core_up;
  endtask

  // the scoreboard follows the transfers that the design really takes at its pins, so it
  // stays independent of the expected values in the case file.
  task automatic track();
    logic grant_taken;
    logic completion_taken;
    logic cfg_edge;
    logic queue_falls;
    logic queue_rises;
    logic port_falls;
    logic port_rises;
    logic idle_off;
    logic [127:0] decided_queue;
    logic [63:0] decided_port;
    int port;
    int queue;
    int slot;

    // no AXI ready may be high in a cfg cycle in which the core is in reset in either core cycle
    if (line.care[FIELDS-2]) begin
      if (grant_ready === 1'b0) core_down = 1'b1;
      if (line.care[FIELDS-11] && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
        ready_seen = 1'b1;
      end
      if (cfg_phase) begin
        if (core_down && ready_seen) report_ready();
        core_down = 1'b0;
        ready_seen = 1'b0;
      end
    end

    // queues at and above NUM_QUEUES are never eligible
    if (line.care[FIELDS-3] && (elig_queue & ~QUEUE_RANGE) !== '0) report_range();

    follow_injection();

    // nothing is judged before the design has been reset once
    if (!line.care[FIELDS-2] || grant_ready !== 1'b1) begin
      clear_scoreboard();
      write_pending = 1'b0;
      aw_seen = 1'b0;
      w_seen = 1'b0;
      return;
    end

    grant_taken = grant_valid && grant_ready === 1'b1;
    completion_taken = cpl_valid && cpl_ready === 1'b1;
    cfg_edge = cfg_phase;
    decided_queue = scheduler_delay > 1 ? older_elig_queue : last_elig_queue;
    decided_port = scheduler_delay > 1 ? older_elig_port : last_elig_port;

    // the grant taken two cycles back was stored in the previous cycle and took the mask if armed then
    if (stored_valid[1] && inject_armed) begin
      entry_marked[stored_port[1]][stored_slot[1]] = 1'b1;
      entry_mask[stored_port[1]][stored_slot[1]] = inject_high[30:16];
      inject_armed = 1'b0;
      injected_live++;
      injections++;
    end

    // the completion taken in the previous cycle leaves its port, and its queue unless a double error
    if (retire_valid) begin
      queue = retired_queue(entry_data[retire_port][retire_slot], entry_mask[retire_port][retire_slot]);
      port_count[retire_port]--;
      port_quiet[retire_port] = -1;
      if (queue >= 0 && queue < NUM_QUEUES) begin
        queue_count[queue]--;
        queue_quiet[queue] = -1;
      end
      if (entry_marked[retire_port][retire_slot]) injected_live--;
      retire_valid = 1'b0;
    end

    // completion first, then the grant
    if (completion_taken) begin
      port = int'(cpl_port);
      if (port_fill[port] > 0) begin
        retire_valid = 1'b1;
        retire_port = port;
        retire_slot = port_head[port];
        queue_quiet[int'(entry_data[port][port_head[port]][9:3])] = -1;
        port_quiet[port] = -1;
        port_head[port] = (port_head[port] + 1) % ENTRIES;
        port_fill[port]--;
      end
    end
    stored_valid[1] = stored_valid[0];
    stored_port[1] = stored_port[0];
    stored_slot[1] = stored_slot[0];
    stored_valid[0] = 1'b0;
    if (grant_taken) begin
      port = int'(grant_data[63:58]);
      queue = int'(grant_data[57:51]);
      if (!decided_queue[queue]) queue_broken[queue] = 1'b1;
      if (!decided_port[port]) port_broken[port] = 1'b1;
      queue_quiet[queue] = -1;
      port_quiet[port] = -1;
      if (port_fill[port] < ENTRIES) begin
        slot = (port_head[port] + port_fill[port]) % ENTRIES;
        entry_data[port][slot] = grant_data[57:48];
        entry_mask[port][slot] = '0;
        entry_marked[port][slot] = 1'b0;
        port_fill[port]++;
        port_count[port]++;
        if (queue < NUM_QUEUES) queue_count[queue]++;
        stored_valid[0] = 1'b1;
        stored_port[0] = port;
        stored_slot[0] = slot;
      end
    end

    // limit writes seen on the register port
    if (cfg_edge) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_seen = 1'b1;
        write_address = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_seen = 1'b1;
        write_data = s_axi_wdata;
        write_strobe = s_axi_wstrb;
      end
      if (aw_seen && w_seen && !write_pending) begin
        write_pending = 1'b1;
        if (write_address[11:9] == 3'b010) begin
          queue = int'(write_address[8:2]);
          if (queue < NUM_QUEUES) begin
            queue_limit_old[queue] = queue_limit[queue];
            queue_limit[queue] = merge_limit(queue_limit[queue], write_data, write_strobe);
            queue_grace[queue] = -1;
          end
        end else if (write_address[11:8] == 4'h8) begin
          port = int'(write_address[7:2]);
          port_limit_old[port] = port_limit[port];
          port_limit[port] = merge_limit(port_limit[port], write_data, write_strobe);
          port_grace[port] = -1;
        end
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        aw_seen = 1'b0;
        w_seen = 1'b0;
        write_pending = 1'b0;
        for (int q = 0; q < QUEUES; q++) if (queue_grace[q] < 0) queue_grace[q] = 6;
        for (int p = 0; p < PORTS; p++) if (port_grace[p] < 0) port_grace[p] = 6;
      end
    end

    // a cfg reset drops the access, which may or may not have been performed
    if (!cfg_rst_n) begin
      aw_seen = 1'b0;
      w_seen = 1'b0;
      write_pending = 1'b0;
      for (int q = 0; q < QUEUES; q++) if (queue_grace[q] < 0) queue_grace[q] = 16;
      for (int p = 0; p < PORTS; p++) if (port_grace[p] < 0) port_grace[p] = 16;
    end

    // a count may rise only while it stays within its limit
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_count[q] == 0) queue_broken[q] = 1'b0;
      if (!queue_broken[q] && queue_count[q] > queue_count_last[q]
          && queue_count[q] > bound(queue_limit[q], queue_limit_old[q], queue_grace[q])) begin
        report_violation("queue", q, queue_count[q], bound(queue_limit[q], queue_limit_old[q], queue_grace[q]));
      end
      if (queue_grace[q] > 0) queue_grace[q]--;
      queue_count_last[q] = queue_count[q];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_count[p] == 0) port_broken[p] = 1'b0;
      if (!port_broken[p] && port_count[p] > port_count_last[p]
          && port_count[p] > min16(bound(port_limit[p], port_limit_old[p], port_grace[p]))) begin
        report_violation("port", p, port_count[p], min16(bound(port_limit[p], port_limit_old[p], port_grace[p])));
      end
      if (port_count[p] > ENTRIES && !port_broken[p]) report_violation("port", p, port_count[p], ENTRIES);
      if (port_grace[p] > 0) port_grace[p]--;
      port_count_last[p] = port_count[p];
    end

    // A queue or port that has held no event for eight cycles and has room for ELIG_RESERVE - 1 events
    // shows its bit in one of every two cycles, and the bits of such queues and ports that alternate
    // rise in the same cycles, so the scheduler can pair them. An injected entry changes the counts
    // only when it is completed, so the check rests from the INJECT_ARM write until that entry has
    // retired, and after a cfg reset that cut short a write of the injection registers.
    idle_off = inject_unknown || arm_in_flight || inject_armed || injected_live > 0;
    if (idle_off) idle_off_cycles++;
    queue_falls = 1'b0;
    queue_rises = 1'b0;
    port_falls = 1'b0;
    port_rises = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_count[q] != 0 || queue_grace[q] != 0 || queue_limit[q] < MIN_ROOM || queue_broken[q] || idle_off) begin
        queue_quiet[q] = 0;
      end else begin
        queue_quiet[q]++;
      end
      if (queue_quiet[q] >= 8 && line.care[FIELDS-3]) begin
        if (!elig_queue[q] && !last_elig_queue[q]) report_idle("queue", q);
        if (last_elig_queue[q] && !elig_queue[q]) queue_falls = 1'b1;
        if (!last_elig_queue[q] && elig_queue[q]) queue_rises = 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_count[p] != 0 || port_grace[p] != 0 || min16(port_limit[p]) < MIN_ROOM || port_broken[p] || idle_off) begin
        port_quiet[p] = 0;
      end else begin
        port_quiet[p]++;
      end
      if (port_quiet[p] >= 8 && line.care[FIELDS-4]) begin
        if (!elig_port[p] && !last_elig_port[p]) report_idle("port", p);
        if (last_elig_port[p] && !elig_port[p]) port_falls = 1'b1;
        if (!last_elig_port[p] && elig_port[p]) port_rises = 1'b1;
      end
    end
    if ((queue_falls && port_rises) || (queue_rises && port_falls)) report_step();

    older_elig_queue = last_elig_queue;
    older_elig_port = last_elig_port;
    last_elig_queue = line.care[FIELDS-3] ? elig_queue : '0;
    last_elig_port = line.care[FIELDS-4] ? elig_port : '0;
  endtask

  // watchdog
  initial begin : watchdog
    wait (period_ready);
    #(period_ns * watchdog_cycles);
    $display("watchdog: no end after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    scheduler_delay = 1;
    void'($value$plusargs("scheduler_delay=%d", scheduler_delay));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_directory = "tests/cases";
    void'($value$plusargs("cases=%s", case_directory));
    case_path = {case_directory, "/", test_name, ".hex"};

    for (int i = 0; i < CASE_LINES; i++) cases[i] = '0;
    $readmemh(case_path, cases);
    case_length = 0;
    for (int i = 0; i < CASE_LINES; i++) begin
      line = case_line_t'(cases[i]);
      if (line.present !== 1'b1) break;
      case_length++;
    end

    // the watchdog allows the case file's length and a sixteenth more, and at least 256 cycles more
    watchdog_cycles = case_length + case_length / 16 + 256;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    $display("%s: %0d case lines, watchdog after %0d cycles, NUM_QUEUES %0d, ELIG_RESERVE %0d, scheduler delay %0d",
             test_name, case_length, watchdog_cycles, NUM_QUEUES, ELIG_RESERVE, scheduler_delay);

    // the quarter is cut to whole picoseconds and the rest made up, so the period stays exact
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    rest_ns = period_ns / 2.0 - quarter_ns;
    period_ready = 1'b1;

    mismatches = 0;
    violations = 0;
    window_cycles = 0;
    window_grants = 0;
    window_completions = 0;
    write_pending = 1'b0;
    aw_seen = 1'b0;
    w_seen = 1'b0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    core_down = 1'b0;
    ready_seen = 1'b0;
    inject_address = '0;
    inject_data = '0;
    inject_strobe = '0;
    inject_aw_held = 1'b0;
    inject_w_held = 1'b0;
    inject_answered = 1'b0;
    bvalid_last = 1'b0;
    core_up_last = 1'b0;
    arm_in_flight = 1'b0;
    injections = 0;
    idle_off_cycles = 0;
    clear_scoreboard();

    core_clk = 1'b0;
    line = case_line_t'(cases[0]);
    apply(line.stimulus);

    // a break out of this timed loop loses the count in Verilator, so a flag ends it
    cycle = 0;
    line = case_line_t'(cases[0]);
    running = line.present === 1'b1;
    while (running) begin

      #(quarter_ns);
      apply(line.stimulus);
      #(rest_ns);
      core_clk = 1'b0;
      #(quarter_ns);
      compare();
      track();
      if (line.window) begin
        window_cycles++;
        if (grant_valid && grant_ready === 1'b1) window_grants++;
        if (cpl_valid && cpl_ready === 1'b1) window_completions++;
      end
      #(rest_ns);
      core_clk = 1'b1;
      cycle++;
      if (cycle < case_length) line = case_line_t'(cases[cycle]);
      running = cycle < case_length;
    end

    $display("%s: %0d cycles from %s", test_name, cycle, case_path);
    $display("injected entries followed %0d, idle check off in %0d cycles", injections, idle_off_cycles);
    if (window_cycles > 0) begin
      $display("FIGURE grant_rate_pct %0d", (100 * window_grants) / window_cycles);
      $display("FIGURE completion_rate_pct %0d", (100 * window_completions) / window_cycles);
    end
    if (cycle == 0) $display("no case lines read from %s", case_path);
    if (case_length == CASE_LINES) $display("case file fills all %0d lines of the bench, so it may be cut", CASE_LINES);
    if (scheduler_delay < 1 || scheduler_delay > 2) $display("scheduler delay %0d is not 1 or 2", scheduler_delay);
    if (mismatches > 0) $display("%0d mismatches", mismatches);
    if (violations > 0) $display("%0d assertion failures", violations);
    if (cycle > 0 && mismatches == 0 && violations == 0 && case_length < CASE_LINES && scheduler_delay >= 1
        && scheduler_delay <= 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
