module scp_lane_sort4 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [57:0] in_element,
  output logic        out_valid,
  output logic [57:0] out_element
);

  // four slots in key order; slots of the completed group ("old") lie below
  // those of the group being filled, and the lowest old slot leaves each cycle
  logic [3:0][57:0] slot;
  logic [3:0]       used;
  logic [3:0]       old;
  logic [1:0]       fresh;

  logic             pop;
  logic             complete;
  logic [4:0]       lower;
  logic [4:0]       at;
  logic [4:0][57:0] merged;
  logic [4:0]       merged_used;
  logic [4:0]       merged_old;

  assign pop = used[0] && old[0];
  assign complete = in_valid && (in_last || fresh == 2'd3);

  // insertion point
  for (genvar k = 0; k < 4; k++) begin : g_compare
    assign lower[k] = used[k] && (old[k] || slot[k][57:24] <= in_element[57:24]);
  end
  assign lower[4] = 1'b0;

  assign at[0] = in_valid && !lower[0];
  for (genvar k = 1; k < 5; k++) begin : g_at
    assign at[k] = in_valid && !lower[k] && lower[k-1];
  end

  // slots with the new element inserted, five positions
  assign merged[0] = at[0] ? in_element : slot[0];
  assign merged_used[0] = at[0] || used[0];
  assign merged_old[0] = !at[0] && old[0];

  for (genvar k = 1; k < 4; k++) begin : g_merge
    always_comb begin
      if (at[k]) begin
        merged[k] = in_element;
        merged_used[k] = 1'b1;
        merged_old[k] = 1'b0;
      end else if (!in_valid || lower[k]) begin
        merged[k] = slot[k];
        merged_used[k] = used[k];
        merged_old[k] = old[k];
      end else begin
        merged[k] = slot[k-1];
        merged_used[k] = used[k-1];
        merged_old[k] = old[k-1];
      end
    end
  end

  assign merged[4] = at[4] ? in_element : slot[3];
  assign merged_used[4] = at[4] || (in_valid && used[3]);
  assign merged_old[4] = !at[4] && old[3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      slot[i] <= pop ? merged[i+1] : merged[i];
    end
    if (!reset_n) begin
      used <= 4'd0;
      old <= 4'd0;
      fresh <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        used[i] <= pop ? merged_used[i+1] : merged_used[i];
        if (complete) begin
          old[i] <= pop ? merged_used[i+1] : merged_used[i];
        end else begin
          old[i] <= pop ? merged_old[i+1] : merged_old[i];
        end
      end
      if (complete) begin
        fresh <= 2'd0;
      end else if (in_valid) begin
        fresh <= fresh + 2'd1;
      end
    end
  end

  assign out_valid = pop;
  assign out_element = slot[0];

endmodule
