module scp_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_start,
  input  logic        pair_valid,
  input  logic        pair_ready,
  input  logic [1:0]  pair_type,
  output logic [31:0] pairs_in,
  output logic [31:0] pairs_out
);

  localparam logic [1:0] END_OF_PAIR = 2'd2;

  logic pair_started;
  logic pair_ended;

  // events
  // each event is registered before its increment, so that the carry chain
  // does not follow the pop decision or the pair_ready input in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_started <= 1'b0;
      pair_ended <= 1'b0;
    end else begin
      pair_started <= pair_start;
      pair_ended <= pair_valid & pair_ready & (pair_type == END_OF_PAIR);
    end
  end

  // pairs in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_in <= '0;
    end else if (pair_started) begin
      pairs_in <= pairs_in + 32'd1;
    end
  end

  // pairs out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_out <= '0;
    end else if (pair_ended) begin
      pairs_out <= pairs_out + 32'd1;
    end
  end

endmodule
