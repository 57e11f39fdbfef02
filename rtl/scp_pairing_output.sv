module scp_pairing_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture,
  input  logic         write,
  input  logic [127:0] write_data,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         pair_ready,
  output logic         credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][127:0]  storage;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic                     load;

  // pair_ready only moves the output register and the read pointer; the credit sees its registered copy
  assign load = count != '0 & (~pair_valid | pair_ready);

  // every candidate record lands in the free entry, and write then keeps it
  always_ff @(posedge clk) begin
    if (capture && count != COUNT_BITS'(DEPTH)) begin
      storage[write_pointer] <= write_data;
    end
    if (load) begin
      pair_data <= storage[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pair_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(load);
      pair_valid <= load | pair_valid & ~pair_ready;
      credit <= load;
    end
  end

endmodule
