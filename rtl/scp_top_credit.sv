module scp_top_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic pop,
  output logic hit_enable,
  output logic distribute_enable,
  output logic hit_credit
);

  // the count leaves reset three edges after the first edge that samples
  // rst_n high, so count value c is seen just before edge R + 3 + c
  localparam logic [5:0] FIRST_CREDIT = 6'd21;
  localparam logic [5:0] LAST_CREDIT = 6'd32;
  localparam logic [5:0] FIRST_BEAT = 6'd22;
  localparam logic [5:0] FIRST_POP = 6'd32;
  localparam logic [5:0] FINAL_COUNT = 6'd33;

  logic [5:0] startup_count;
  logic       startup_credit;

  // startup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (startup_count != FINAL_COUNT) begin
      startup_count <= startup_count + 6'd1;
    end
  end

  assign startup_credit = (startup_count >= FIRST_CREDIT) && (startup_count <= LAST_CREDIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_enable <= 1'b0;
      distribute_enable <= 1'b0;
    end else begin
      hit_enable <= startup_count >= FIRST_BEAT;
      distribute_enable <= startup_count >= FIRST_POP;
    end
  end

  // credit register
  // no beat leaves the buffer before the last startup credit, so the two
  // sources never fall into the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_credit <= 1'b0;
    end else begin
      hit_credit <= pop | startup_credit;
    end
  end

endmodule
