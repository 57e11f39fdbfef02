module scp_top_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         distribute_enable,
  input  logic         head_valid,
  input  logic [143:0] head_data,
  output logic         pop,
  output logic         pair_start,
  input  logic         control_enable,
  input  logic [15:0]  gap_tolerance,
  input  logic [15:0]  insert_min,
  input  logic [15:0]  insert_max,
  input  logic [3:0]   orientation,
  input  logic [3:0]   lane_hit_ready,
  output logic [3:0]   lanes_free,
  output logic [3:0]   lane_hit_valid,
  output logic [143:0] lane_hit_data,
  output logic [15:0]  cfg_gap,
  output logic [15:0]  cfg_insert_min,
  output logic [15:0]  cfg_insert_max,
  output logic [3:0]   cfg_orientation
);

  localparam int LAST_OF_PAIR = 140;

  logic [3:0] hit_ready;
  logic [3:0] claimed;
  logic       streaming;
  logic [3:0] current_lane;
  logic [1:0] last_lane;
  logic [1:0] chosen_index;
  logic [3:0] chosen_lane;
  logic [3:0] target_lane;

  // lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready <= '0;
    end else begin
      hit_ready <= lane_hit_ready;
    end
  end

  // a lane's hit_ready falls a few cycles after the lane is given a pair, so
  // the lane stays claimed until its registered hit_ready has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= (claimed & hit_ready) | (pair_start ? chosen_lane : 4'd0);
    end
  end

  assign lanes_free = hit_ready & ~claimed;

  // round-robin choice
  always_comb begin
    chosen_index = last_lane;
    for (int offset = 3; offset >= 1; offset--) begin
      if (lanes_free[2'(last_lane + 2'(offset))]) begin
        chosen_index = 2'(last_lane + 2'(offset));
      end
    end
  end

  assign chosen_lane = lanes_free & (4'd1 << chosen_index);

  // beat flow
  assign pair_start = head_valid & distribute_enable & ~streaming & control_enable & (|lanes_free);
  assign pop = pair_start | (head_valid & distribute_enable & streaming);
  assign target_lane = streaming ? current_lane : chosen_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (pop) begin
      streaming <= ~head_data[LAST_OF_PAIR];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_lane <= '0;
      last_lane <= 2'd3;
    end else if (pair_start) begin
      current_lane <= chosen_lane;
      last_lane <= chosen_index;
    end
  end

  // lane bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hit_valid <= '0;
    end else begin
      lane_hit_valid <= pop ? target_lane : 4'd0;
    end
  end

  // the data and settings lines are loaded every cycle, because a lane reads
  // them only with a valid beat and the settings only with a first beat
  always_ff @(posedge clk) begin
    lane_hit_data <= head_data;
    cfg_gap <= gap_tolerance;
    cfg_insert_min <= insert_min;
    cfg_insert_max <= insert_max;
    cfg_orientation <= orientation;
  end

endmodule
