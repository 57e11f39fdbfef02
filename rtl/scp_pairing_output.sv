module scp_pairing_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic [79:0]  extension_data,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         pair_ready,
  output logic         credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][127:0]  storage;
  logic [DEPTH-1:0][79:0]   extension;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic                     extension_next;
  logic                     entry_pair;
  logic                     load;
  logic                     release_entry;
  logic [127:0]             extension_record;

  // an entry holds a record and, for a pair record, its extension, which is sent next from the same entry
  assign entry_pair = storage[read_pointer][127:126] == 2'd0;
  assign extension_record = {2'd3, storage[read_pointer][125:118], extension[read_pointer], 38'd0};

  // The entry count frees an entry one cycle late, with its credit, so that pair_ready moves only the output
  // register and the read side. A kept record always finds a free entry, so the late count only turns away
  // candidates that are not kept.
  assign load = count != COUNT_BITS'(credit) & (~pair_valid | pair_ready);
  assign release_entry = load & (extension_next | ~entry_pair);

  // every candidate record lands in the free entry, and write then keeps it
  always_ff @(posedge clk) begin
    if (capture && count != COUNT_BITS'(DEPTH)) begin
      storage[write_pointer] <= write_data;
      extension[write_pointer] <= extension_data;
    end
    if (load) begin
      pair_data <= extension_next ? extension_record : storage[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      extension_next <= 1'b0;
      pair_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (release_entry) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (load) begin
        extension_next <= entry_pair & ~extension_next;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(credit);
      pair_valid <= load | pair_valid & ~pair_ready;
      credit <= release_entry;
    end
  end

endmodule
