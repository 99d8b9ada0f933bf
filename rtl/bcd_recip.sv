module bcd_recip (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              g_valid,
  // entries 0 to 15 are the codes' own correlations, 16 to 31 their truncated ones
  input  logic [4:0]        g_code,
  input  logic [15:0]       g_value,
  output logic [31:0][15:0] recip,
  output logic [31:0]       recip_ready
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    WRITE
  } state_t;

  function automatic logic [4:0] lowest(input logic [31:0] mask);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  state_t             state_q;
  logic [31:0]        pending_q;
  logic [31:0]        ready_q;
  logic [31:0][15:0]  value_q;
  logic [4:0]         code_q;
  logic [3:0]         count_q;
  logic [15:0]        divisor_q;
  logic [15:0]        remainder_q;
  logic [15:0]        quotient_q;
  logic [4:0]         next_code;
  logic [15:0]        next_divisor;
  logic               saturate;
  logic [16:0]        doubled;
  logic [16:0]        difference;
  logic               store;
  logic [15:0]        store_data;
  logic [4:0]         store_code;

  assign next_code = lowest(pending_q);
  assign next_divisor = value_q[next_code];

  // quotients of 2^16 and more, and G <= 0, read as 65535
  assign saturate = next_divisor[15] || (next_divisor <= 16'd512);

  // one quotient bit a cycle. Because G > 512, 2^25 / G starts from the remainder 512 with 16 bits to go.
  assign doubled = {remainder_q, 1'b0};
  assign difference = doubled - {1'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
    end else if (clear) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (pending_q != '0) begin
            state_q <= saturate ? WRITE : DIVIDE;
            count_q <= 4'd15;
          end
        end
        DIVIDE: begin
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (!g_valid) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      code_q <= next_code;
      divisor_q <= next_divisor;
      remainder_q <= 16'd512;
      quotient_q <= saturate ? 16'hffff : 16'd0;
    end else if (state_q == DIVIDE) begin
      remainder_q <= difference[16] ? doubled[15:0] : difference[15:0];
      quotient_q <= {quotient_q[14:0], ~difference[16]};
    end
  end

  // one write port: a new G wins, and the quotient waits a cycle
  assign store = g_valid || (state_q == WRITE && !pending_q[code_q]);
  assign store_data = g_valid ? g_value : quotient_q;
  assign store_code = g_valid ? g_code : code_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (store && store_code == 5'(k)) begin
        value_q[k] <= store_data;
      end
    end
  end

  // a G that arrives again while its division runs sets pending, and the stale quotient is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      ready_q <= '0;
    end else if (clear) begin
      pending_q <= '0;
      ready_q <= '0;
    end else begin
      if (state_q == IDLE && pending_q != '0) begin
        pending_q[next_code] <= 1'b0;
      end
      if (state_q == WRITE && !g_valid && !pending_q[code_q]) begin
        ready_q[code_q] <= 1'b1;
      end
      if (g_valid) begin
        pending_q[g_code] <= 1'b1;
        ready_q[g_code] <= 1'b0;
      end
    end
  end

  assign recip = value_q;
  assign recip_ready = ready_q;

endmodule
