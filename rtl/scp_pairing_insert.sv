module scp_pairing_insert (
  input  logic        clk,
  input  logic [31:0] start0,
  input  logic [31:0] end0,
  input  logic [31:0] start1,
  input  logic [31:0] end1,
  output logic [31:0] insert
);

  logic [31:0] greater_end;
  logic [31:0] lesser_start;

  always_ff @(posedge clk) begin
    greater_end <= end0 >= end1 ? end0 : end1;
    lesser_start <= start0 <= start1 ? start0 : start1;
  end

  always_ff @(posedge clk) begin
    insert <= greater_end - lesser_start;
  end

endmodule
