module bcd_result (
  input  logic        clk,
  input  logic        rst_n,
  // frame from the engine
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [31:0] frame_word [bcd_pkg::FRAME_WORDS],
  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [31:0] res_data
);

  import bcd_pkg::*;

  logic        take;
  logic        advance;
  logic [4:0]  left_q;
  logic        frame_ready_q;
  logic        res_valid_q;
  logic        res_last_q;
  logic [31:0] head_q;
  logic [31:0] store_q [1:FRAME_WORDS-1];

  assign take = frame_valid && frame_ready_q;
  assign advance = res_valid_q && res_ready;

  // stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
      frame_ready_q <= 1'b0;
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
    end else if (take) begin
      left_q <= 5'(FRAME_WORDS);
      frame_ready_q <= 1'b0;
      res_valid_q <= 1'b1;
      res_last_q <= 1'b0;
    end else if (advance) begin
      left_q <= left_q - 5'd1;
      frame_ready_q <= (left_q == 5'd1);
      res_valid_q <= (left_q != 5'd1);
      res_last_q <= (left_q == 5'd2);
    end else if (left_q == 5'd0) begin
      frame_ready_q <= 1'b1;
    end
  end

  // frame shift register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (take) begin
      head_q <= frame_word[0];
    end else if (advance) begin
      head_q <= store_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int w = 1; w < FRAME_WORDS; w++) begin
        store_q[w] <= frame_word[w];
      end
    end else if (advance) begin
      for (int w = 1; w < FRAME_WORDS - 1; w++) begin
        store_q[w] <= store_q[w+1];
      end
    end
  end

  assign frame_ready = frame_ready_q;
  assign res_valid = res_valid_q;
  assign res_last = res_last_q;
  assign res_data = head_q;

endmodule
