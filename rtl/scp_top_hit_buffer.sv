module scp_top_hit_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_enable,
  input  logic         hit_valid,
  input  logic [143:0] hit_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [143:0] head_data,
  output logic [3:0]   occupancy
);

  localparam int DEPTH = 12;

  logic             input_valid;
  logic [143:0]     input_data;
  logic [143:0]     entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hit_valid & hit_enable;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= hit_data;
  end

  // one-hot pointers keep the fanout of each pointer bit to one entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
    end else if (input_valid) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (input_valid && write_select[i]) begin
        entry[i] <= input_data;
      end
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (input_valid && !pop) begin
      occupancy <= occupancy + 4'd1;
    end else if (!input_valid && pop) begin
      occupancy <= occupancy - 4'd1;
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {144{read_select[i]}});
    end
  end

  assign head_valid = occupancy != 4'd0;

endmodule
