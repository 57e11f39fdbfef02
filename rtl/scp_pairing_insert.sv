module scp_pairing_insert (
  input  logic        clk,
  input  logic [31:0] start0,
  input  logic [31:0] end0,
  input  logic [31:0] start1,
  input  logic [31:0] end1,
  output logic [15:0] insert_low,
  output logic        insert_short
);

  logic [31:0] greater_end;
  logic [31:0] lesser_start;
  logic [31:0] difference;

  always_ff @(posedge clk) begin
    greater_end <= end0 >= end1 ? end0 : end1;
    lesser_start <= start0 <= start1 ? start0 : start1;
  end

  assign difference = greater_end - lesser_start;

  always_ff @(posedge clk) begin
    insert_low <= difference[15:0];
    insert_short <= difference[31:16] == 16'd0;
  end

endmodule
