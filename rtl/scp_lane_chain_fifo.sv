module scp_lane_chain_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic [127:0] push_record,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head,
  output logic         full
);

  logic [1:0][127:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        level;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      level <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      level <= level + {1'b0, push} - {1'b0, pop};
    end
    if (push) begin
      entry[write_pointer] <= push_record;
    end
  end

  assign head_valid = (level != 2'd0);
  assign head = entry[read_pointer];
  assign full = level[1];

endmodule
