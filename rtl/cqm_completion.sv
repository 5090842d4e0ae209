module cqm_completion #(
  parameter int NUM_QUEUES = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        cpl_valid,
  input  logic [5:0]  cpl_port,
  input  logic        release_ready,
  input  logic        c1_popped,
  input  logic [3:0]  c1_index,
  input  logic [63:0] c2_entry,
  output logic        cpl_ready,
  output logic        c1_valid,
  output logic [5:0]  c1_port,
  output logic        release_valid,
  output logic [63:0] release_data,
  output logic        dec_valid,
  output logic [5:0]  dec_port,
  output logic        dec_queue_en,
  output logic [6:0]  dec_queue,
  output logic        ret_valid,
  output logic [2:0]  ret_pool,
  output logic        ev_single,
  output logic        ev_double,
  output logic        ev_parity,
  output logic [5:0]  ev_port,
  output logic [3:0]  ev_index,
  output logic [31:0] ev_handle
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [39:0] POSITION = {4'd14, 4'd13, 4'd12, 4'd11, 4'd10, 4'd9, 4'd7, 4'd6, 4'd5, 4'd3};

  logic        transfer;
  logic        cpl_ready_q;

  logic        c2_valid;
  logic        c2_popped;
  logic [5:0]  c2_port;
  logic [3:0]  c2_index;

  logic [9:0]  stored_data;
  logic [4:0]  stored_check;
  logic [3:0]  syndrome;
  logic        overall;
  logic [9:0]  corrected_data;
  logic        single_error;
  logic        double_error;
  logic        parity_error;

  logic        d3_valid;
  logic        d3_popped;
  logic [5:0]  d3_port;
  logic [3:0]  d3_index;
  logic [57:0] d3_fields;
  logic        d3_single;
  logic        d3_double;
  logic        d3_parity;
  logic        queue_in_range;

  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        release_valid_q;

  logic [3:0]  pipe_count;
  logic [4:0]  occupied;
  logic        room_for_one;
  logic        room_for_two;

  // port handshake
  assign cpl_ready = cpl_ready_q & run;
  assign transfer = cpl_valid & cpl_ready;

  // stage c1
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_port <= 6'd0;
    end else begin
      c1_valid <= transfer;
      if (transfer) begin
        c1_port <= cpl_port;
      end
    end
  end

  // stage c2
  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_popped <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_popped <= c1_popped;
    end
  end

  always_ff @(posedge clk) begin
    c2_port <= c1_port;
    c2_index <= c1_index;
  end

  // syndrome and overall parity
  assign stored_data = c2_entry[57:48];
  assign stored_check = c2_entry[62:58];

  always_comb begin
    syndrome = stored_check[3:0];
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int check_index = 0; check_index < 4; check_index++) begin
        if (POSITION[4 * bit_index + check_index]) begin
          syndrome[check_index] = syndrome[check_index] ^ stored_data[bit_index];
        end
      end
    end
  end

  assign overall = ^{stored_data, stored_check};

  // correction
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      corrected_data[bit_index] = stored_data[bit_index] ^ (overall & (syndrome == POSITION[4 * bit_index +: 4]));
    end
  end

  assign single_error = overall & (syndrome != 4'd15);
  assign double_error = overall ? (syndrome == 4'd15) : (syndrome != 4'd0);
  assign parity_error = c2_entry[63] ^ (^c2_entry[47:0]);

  // stage d3
  always_ff @(posedge clk) begin
    if (rst) begin
      d3_valid <= 1'b0;
      d3_popped <= 1'b0;
    end else begin
      d3_valid <= c2_valid;
      d3_popped <= c2_popped;
    end
  end

  always_ff @(posedge clk) begin
    d3_port <= c2_port;
    d3_index <= c2_index;
    d3_fields <= {corrected_data, c2_entry[47:0]};
    d3_single <= single_error;
    d3_double <= double_error;
    d3_parity <= parity_error;
  end

  // decrement and credit return
  if (NUM_QUEUES >= 128) begin : full_range
    assign queue_in_range = 1'b1;
  end else begin : partial_range
    assign queue_in_range = d3_fields[57:51] < 7'(NUM_QUEUES);
  end

  assign dec_valid = d3_popped;
  assign dec_port = d3_port;
  assign dec_queue_en = d3_popped & !d3_double & queue_in_range;
  assign dec_queue = d3_fields[57:51];
  assign ret_valid = d3_popped & !d3_double;
  assign ret_pool = d3_fields[50:48];

  // error events
  assign ev_single = d3_popped & d3_single;
  assign ev_double = d3_popped & d3_double;
  assign ev_parity = d3_popped & d3_parity;
  assign ev_port = d3_port;
  assign ev_index = d3_index;
  assign ev_handle = d3_fields[31:0];

  // release fifo
  assign fifo_push = ret_valid;
  assign fifo_pop = release_valid & release_ready;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[write_pointer] <= {d3_port, d3_fields};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      release_valid_q <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({fifo_push, fifo_pop})
        2'b10: begin
          fifo_count <= fifo_count + 4'd1;
          release_valid_q <= 1'b1;
        end
        2'b01: begin
          fifo_count <= fifo_count - 4'd1;
          release_valid_q <= fifo_count != 4'd1;
        end
        default: begin
          fifo_count <= fifo_count;
          release_valid_q <= fifo_count != 4'd0;
        end
      endcase
    end
  end

  // outputs drop in the first cycle of a core reset, one cycle before their registers clear
  assign release_valid = release_valid_q & run;
  assign release_data = release_valid ? fifo_data[read_pointer] : 64'd0;

  // completion ready, with the late pin transfer selecting between two precomputed compares
  assign pipe_count = 4'(c1_valid) + 4'(c2_valid) + 4'(d3_valid);
  assign occupied = 5'(fifo_count) + 5'(pipe_count);
  assign room_for_one = occupied <= 5'd7;
  assign room_for_two = occupied <= 5'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready_q <= 1'b0;
    end else begin
      cpl_ready_q <= run & (transfer ? room_for_two : room_for_one);
    end
  end

endmodule
