module cqm_limit_counter #(
  parameter int ELIG_RESERVE = 2,
  parameter int CAP = 2047
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        run_next,
  input  logic        scan_en,
  input  logic        last_place_open,

  input  logic        take_hit,
  input  logic        inc_hit,
  input  logic        dec_hit,
  input  logic        limit_hit,
  input  logic [10:0] wr_data,
  input  logic [1:0]  wr_bytes,

  output logic [10:0] count,
  output logic [10:0] limit,
  output logic        eligible
);

  localparam logic [10:0] CAP_VALUE = 11'(CAP);
  localparam logic [12:0] NEED_LESS = 13'(ELIG_RESERVE - 1);
  localparam logic [12:0] NEED_NONE = 13'(ELIG_RESERVE);
  localparam logic [12:0] NEED_ONE = 13'(ELIG_RESERVE + 1);
  localparam logic [12:0] NEED_TWO = 13'(ELIG_RESERVE + 2);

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
  logic count_clk;
  logic limit_clk;

  assign count_up = count + 11'd1;
  assign count_down = count - 11'd1;

  cqm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | (inc_hit ^ dec_hit)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // the gate opens only for a lone increment or decrement, so the early
  // decrement selects the data and the late increment reaches only the gate
  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else if (dec_hit) begin
      count <= count_down;
    end else begin
      count <= count_up;
    end
  end

  cqm_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (rst | limit_hit),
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
  if (CAP < 2047) begin : g_capped
    assign cap = (limit > CAP_VALUE) ? CAP_VALUE : limit;
  end else begin : g_full
    assign cap = limit;
  end

  // eligibility for zero, one or two pending grants, and with one place less
  assign headroom = {2'b00, cap} - {2'b00, count};
  assign fits_less = !headroom[12] & (headroom >= NEED_LESS);
  assign fits_none = !headroom[12] & (headroom >= NEED_NONE);
  assign fits_one = !headroom[12] & (headroom >= NEED_ONE);
  assign fits_two = !headroom[12] & (headroom >= NEED_TWO);

  always_comb begin
    case ({inc_hit, take_hit})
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

endmodule
