module cqm_credit_pools (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        ret_valid,
  input  logic [2:0]  ret_pool,

  input  logic        credit_ready,
  output logic        credit_valid,
  output logic [2:0]  credit_pool,
  output logic [10:0] credit_count,

  input  logic        size_wr_en,
  input  logic [2:0]  size_wr_index,
  input  logic [10:0] size_wr_data,
  input  logic [1:0]  size_wr_bytes,

  input  logic        rd_sel_credit,
  input  logic [2:0]  rd_index,
  output logic [10:0] rd_data,

  output logic        ev_overflow,
  output logic [2:0]  ev_overflow_pool
);

  localparam int POOLS = 8;

  logic [10:0] credit [POOLS];
  logic [10:0] size [POOLS];
  logic [2:0]  round_robin;
  logic        offer_valid;

  logic        taken;
  logic [10:0] held_credit;
  logic [10:0] count_less_one;
  logic [10:0] left [POOLS];
  logic [POOLS-1:0] left_full;
  logic [10:0] remaining;
  logic [10:0] remaining_up;
  logic        remaining_full;
  logic        overflow_hold;
  logic        overflow_taken;
  logic        accept_taken;
  logic [10:0] taken_next;

  logic [10:0] credit_up [POOLS];
  logic [10:0] hold_next [POOLS];

  logic [POOLS-1:0] from_pointer;
  logic [POOLS-1:0] nonzero_hold;
  logic [POOLS-1:0] nonzero_taken;
  logic             found_hold;
  logic             found_taken;
  logic [2:0]       pick_hold;
  logic [2:0]       pick_taken;
  logic [10:0]      count_hold;
  logic [10:0]      count_taken;

  function automatic logic [2:0] lowest(input logic [POOLS-1:0] vector);
    logic [2:0] index;
    index = '0;
    for (int i = POOLS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // the offer is held stable, so what a take leaves in its pool is known a
  // cycle ahead, and every pool works it out so the pool select comes last
  always_comb begin
    for (int i = 0; i < POOLS; i++) begin
      left[i] = credit[i] - credit_count;
      left_full[i] = (left[i] >= size[i]);
    end
  end

  assign held_credit = credit[credit_pool];
  assign count_less_one = credit_count - 11'd1;
  assign remaining = left[credit_pool];
  assign remaining_up = held_credit - count_less_one;
  assign remaining_full = left_full[credit_pool];

  // return into a pool, for an idle and for a taken offer
  assign overflow_hold = ret_valid & (credit[ret_pool] >= size[ret_pool]);
  assign overflow_taken = (ret_pool == credit_pool) ? (ret_valid & remaining_full) : overflow_hold;
  assign accept_taken = ret_valid & (ret_pool == credit_pool) & !remaining_full;
  assign taken_next = accept_taken ? remaining_up : remaining;

  always_comb begin
    for (int i = 0; i < POOLS; i++) begin
      credit_up[i] = credit[i] + 11'd1;
      if (ret_valid && !overflow_hold && (ret_pool == 3'(i))) begin
        hold_next[i] = credit_up[i];
      end else begin
        hold_next[i] = credit[i];
      end
      nonzero_hold[i] = (credit[i] != '0);
      if (credit_pool == 3'(i)) begin
        nonzero_taken[i] = (credit[i] != credit_count);
      end else begin
        nonzero_taken[i] = nonzero_hold[i];
      end
      from_pointer[i] = (3'(i) >= round_robin);
    end
  end

  // round robin from the pointer, wrapping to the lowest pool
  assign found_hold = |nonzero_hold;
  assign found_taken = |nonzero_taken;
  assign pick_hold = |(nonzero_hold & from_pointer) ? lowest(nonzero_hold & from_pointer) : lowest(nonzero_hold);
  assign pick_taken = |(nonzero_taken & from_pointer) ? lowest(nonzero_taken & from_pointer) : lowest(nonzero_taken);

  assign count_hold = credit[pick_hold];
  assign count_taken = (pick_taken == credit_pool) ? remaining : credit[pick_taken];

  // no offer is shown in the first cycle of a core reset
  assign credit_valid = offer_valid & run;

  // credit_ready arrives late, so it only steers the final selects
  assign taken = credit_valid & credit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < POOLS; i++) begin
        credit[i] <= '0;
      end
    end else begin
      for (int i = 0; i < POOLS; i++) begin
        if (taken && (credit_pool == 3'(i))) begin
          credit[i] <= taken_next;
        end else begin
          credit[i] <= hold_next[i];
        end
      end
    end
  end

  // offer registers
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      credit_pool <= '0;
      credit_count <= '0;
      round_robin <= '0;
    end else if (taken) begin
      offer_valid <= found_taken;
      if (found_taken) begin
        credit_pool <= pick_taken;
        credit_count <= count_taken;
        round_robin <= pick_taken + 3'd1;
      end
    end else if (!offer_valid) begin
      offer_valid <= found_hold;
      if (found_hold) begin
        credit_pool <= pick_hold;
        credit_count <= count_hold;
        round_robin <= pick_hold + 3'd1;
      end
    end
  end

  // pool sizes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < POOLS; i++) begin
        size[i] <= '0;
      end
    end else if (size_wr_en) begin
      if (size_wr_bytes[0]) begin
        size[size_wr_index][7:0] <= size_wr_data[7:0];
      end
      if (size_wr_bytes[1]) begin
        size[size_wr_index][10:8] <= size_wr_data[10:8];
      end
    end
  end

  assign ev_overflow = taken ? overflow_taken : overflow_hold;
  assign ev_overflow_pool = ret_pool;

  // register read, first stage
  assign rd_data = rd_sel_credit ? credit[rd_index] : size[rd_index];

endmodule
