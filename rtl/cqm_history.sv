module cqm_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        g1_valid,
  input  logic [63:0] g1_record,
  input  logic        c1_valid,
  input  logic [5:0]  c1_port,
  input  logic        inject_armed,
  input  logic [63:0] inject_mask,
  output logic        g1_stored,
  output logic        g1_dropped,
  output logic        c1_popped,
  output logic        c1_empty,
  output logic [3:0]  c1_index,
  output logic [63:0] c2_entry,
  output logic        inject_taken
);

  localparam int MACROS = 8;
  localparam int PORTS_PER_MACRO = 8;
  localparam int NUM_PORTS = MACROS * PORTS_PER_MACRO;
  localparam logic [39:0] POSITION = {4'd14, 4'd13, 4'd12, 4'd11, 4'd10, 4'd9, 4'd7, 4'd6, 4'd5, 4'd3};

  logic [3:0] head [MACROS][PORTS_PER_MACRO];
  logic [3:0] tail [MACROS][PORTS_PER_MACRO];
  logic       nonempty [MACROS][PORTS_PER_MACRO];
  logic       single [MACROS][PORTS_PER_MACRO];
  logic       full [MACROS][PORTS_PER_MACRO];

  logic [5:0]  grant_port;
  logic        grant_full;
  logic        grant_nonempty;
  logic        grant_single;
  logic [3:0]  grant_tail;
  logic        completion_same_port;

  logic [3:0]  group_head [MACROS];
  logic        group_nonempty [MACROS];
  logic [3:0]  completion_head;
  logic        completion_nonempty;

  logic [MACROS-1:0] read_enable;
  logic [6:0]        read_address [MACROS];
  logic [63:0]       read_data [MACROS];
  logic              bypass_hit;

  logic [9:0]  entry_data;
  logic [3:0]  entry_hamming;
  logic [4:0]  entry_check;
  logic        entry_parity;
  logic [63:0] entry;

  logic [MACROS-1:0] write_macro;
  logic              write_alone;
  logic [MACROS-1:0] write_enable_q;
  logic              write_alone_q;
  logic [6:0]        write_address_q;
  logic [63:0]       write_data_q;

  logic [MACROS-1:0] read_select;
  logic              bypass_select;
  logic [63:0]       bypass_data;

  assign grant_port = g1_record[63:58];

  // port pointers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_state
    localparam int MACRO = port / PORTS_PER_MACRO;
    localparam int SLOT = port % PORTS_PER_MACRO;

    logic       completion_here;
    logic       pop;
    logic       push;
    logic       update;
    logic       gated_clk;
    logic [3:0] head_q;
    logic [3:0] tail_q;
    logic [4:0] occupancy_q;

    assign completion_here = c1_valid & (c1_port == 6'(port));
    assign pop = completion_here & (occupancy_q != 5'd0);
    assign push = g1_valid & (grant_port == 6'(port)) & (!occupancy_q[4] | completion_here);
    assign update = rst | pop | push;

    cqm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        head_q <= 4'd0;
        tail_q <= 4'd0;
        occupancy_q <= 5'd0;
      end else begin
        if (pop) begin
          head_q <= head_q + 4'd1;
        end
        if (push) begin
          tail_q <= tail_q + 4'd1;
        end
        case ({push, pop})
          2'b10: occupancy_q <= occupancy_q + 5'd1;
          2'b01: occupancy_q <= occupancy_q - 5'd1;
          default: occupancy_q <= occupancy_q;
        endcase
      end
    end

    assign head[MACRO][SLOT] = head_q;
    assign tail[MACRO][SLOT] = tail_q;
    assign nonempty[MACRO][SLOT] = occupancy_q != 5'd0;
    assign single[MACRO][SLOT] = occupancy_q == 5'd1;
    assign full[MACRO][SLOT] = occupancy_q[4];
  end

  // grant side: completion pops first, so a full list with a same-port pop still takes the push
  assign grant_full = full[grant_port[5:3]][grant_port[2:0]];
  assign grant_tail = tail[grant_port[5:3]][grant_port[2:0]];
  assign grant_nonempty = nonempty[grant_port[5:3]][grant_port[2:0]];
  assign grant_single = single[grant_port[5:3]][grant_port[2:0]];
  assign completion_same_port = c1_valid & (c1_port == grant_port);
  assign g1_stored = g1_valid & (!grant_full | completion_same_port);
  assign g1_dropped = g1_valid & grant_full & !completion_same_port;

  // completion lookup, first within each macro's eight ports
  for (genvar macro = 0; macro < MACROS; macro++) begin : group_lookup
    assign group_head[macro] = head[macro][c1_port[2:0]];
    assign group_nonempty[macro] = nonempty[macro][c1_port[2:0]];
    assign read_enable[macro] = c1_valid & (c1_port[5:3] == 3'(macro)) & group_nonempty[macro];
    assign read_address[macro] = {c1_port[2:0], group_head[macro]};
  end

  assign completion_head = group_head[c1_port[5:3]];
  assign completion_nonempty = group_nonempty[c1_port[5:3]];
  assign c1_popped = c1_valid & completion_nonempty;
  assign c1_empty = c1_valid & !completion_nonempty;
  assign c1_index = completion_head;

  // A read of the word that W writes at the same edge is undefined, so it takes W instead. W holds
  // its port's newest entry, which is the head exactly when the port holds one entry, so the port and
  // that flag are compared instead of the address, to keep the head lookup off this path.
  assign bypass_hit = c1_valid & write_alone_q & write_enable_q[c1_port[5:3]] & (write_address_q[6:4] == c1_port[2:0]);

  // entry encoding
  assign entry_data = g1_record[57:48];

  always_comb begin
    entry_hamming = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int check_index = 0; check_index < 4; check_index++) begin
        if (POSITION[4 * bit_index + check_index]) begin
          entry_hamming[check_index] = entry_hamming[check_index] ^ entry_data[bit_index];
        end
      end
    end
  end

  assign entry_check = {^{entry_data, entry_hamming}, entry_hamming};

  assign entry_parity = ^g1_record[47:0];
  assign entry = {entry_parity, entry_check, g1_record[57:0]};

  // write request register
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_macro[macro] = g1_stored & (grant_port[5:3] == 3'(macro));
    end
  end

  assign write_alone = g1_valid & (!grant_nonempty | (grant_single & completion_same_port));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
      write_alone_q <= 1'b0;
    end else begin
      write_enable_q <= write_macro;
      write_alone_q <= write_alone;
    end
  end

  always_ff @(posedge clk) begin
    if (g1_stored) begin
      write_address_q <= {grant_port[2:0], grant_tail};
      write_data_q <= inject_armed ? entry ^ inject_mask : entry;
    end
  end

  assign inject_taken = inject_armed & g1_stored;

  // macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : bank
    cqm_hist_ram u_hist_ram (
      .clk           (clk),
      .read_enable   (read_enable[macro]),
      .read_address  (read_address[macro]),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable_q[macro]),
      .write_address (write_address_q),
      .write_data    (write_data_q)
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      bypass_select <= 1'b0;
    end else begin
      read_select <= bypass_hit ? '0 : read_enable;
      bypass_select <= bypass_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_hit) begin
      bypass_data <= write_data_q;
    end
  end

  always_comb begin
    c2_entry = {64{bypass_select}} & bypass_data;
    for (int macro = 0; macro < MACROS; macro++) begin
      c2_entry = c2_entry | ({64{read_select[macro]}} & read_data[macro]);
    end
  end

endmodule
