module scp_lane_intake (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             hit_valid,
  input  logic [143:0]     hit_data,
  input  logic [15:0]      cfg_gap,
  input  logic [15:0]      cfg_insert_min,
  input  logic [15:0]      cfg_insert_max,
  input  logic [3:0]       cfg_orientation,
  output logic             hit_ready,
  output logic [31:0]      hits_dropped,

  output logic [1:0]       intake_enable,
  output logic [1:0]       intake_write,
  output logic [1:0][6:0]  intake_address,
  output logic [1:0][63:0] intake_write_data,
  input  logic [1:0][63:0] intake_read_data,

  input  logic [1:0]       sort_ready,
  output logic             sort_start,
  output logic [59:0]      sort_settings,
  output logic [1:0][7:0]  sort_count,
  output logic [1:0]       sort_overflow,

  output logic [1:0]       element_valid,
  output logic [1:0]       element_last,
  output logic [1:0][57:0] element
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  logic [1:0]   state;
  logic [1:0]   state_next;

  // input registers
  logic         beat_valid;
  logic [140:0] beat;
  logic [15:0]  gap_in;
  logic [15:0]  insert_min_in;
  logic [15:0]  insert_max_in;
  logic [3:0]   orientation_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= hit_valid;
    end
    beat <= hit_data[140:0];
    gap_in <= cfg_gap;
    insert_min_in <= cfg_insert_min;
    insert_max_in <= cfg_insert_max;
    orientation_in <= cfg_orientation;
  end

  // beat decode
  logic        taking;
  logic        beat_mate;
  logic        hit0_valid;
  logic        hit1_valid;
  logic        mate_last;
  logic        pair_last;
  logic [57:0] first_hit;
  logic [57:0] second_hit;

  assign taking = beat_valid && (state == FREE || state == FILL);
  assign beat_mate = beat[136];
  assign hit0_valid = beat[137];
  assign hit1_valid = beat[138];
  assign mate_last = beat[139];
  assign pair_last = beat[140];

  // hits are stored as {strand, diagonal, seed length, read offset}; the
  // diagonal is kept with its sign bit inverted, so that the sort key
  // {strand, diagonal} compares as an unsigned number
  logic [1:0][57:0] stored;

  for (genvar h = 0; h < 2; h++) begin : g_diagonal
    logic [63:0] hit;
    logic [32:0] diagonal;

    assign hit = beat[64*h +: 64];
    assign diagonal = {1'b0, hit[31:0]} - {17'd0, hit[47:32]};
    assign stored[h] = {hit[56], ~diagonal[32], diagonal[31:0], hit[55:48], hit[47:32]};
  end

  assign first_hit = hit0_valid ? stored[0] : stored[1];
  assign second_hit = stored[1];

  // hit numbering within the mate
  logic [7:0] hit_count;
  logic       hits_lost;
  logic       keep_first;
  logic       keep_second;
  logic [1:0] kept;
  logic [1:0] offered;
  logic [1:0] dropped;
  logic [1:0] dropped_last;
  logic [7:0] hit_count_next;
  logic [5:0] half;
  logic [5:0] half_next;

  assign keep_first = taking && (hit0_valid || hit1_valid) && !hit_count[7];
  assign keep_second = taking && hit0_valid && hit1_valid && !hit_count[7] && (hit_count[6:0] != 7'd127);
  assign kept = {1'b0, keep_first} + {1'b0, keep_second};
  assign offered = taking ? {1'b0, hit0_valid} + {1'b0, hit1_valid} : 2'd0;
  assign dropped = offered - kept;
  assign hit_count_next = hit_count + {6'd0, kept};
  assign half = hit_count[6:1];
  assign half_next = hit_count[6:1] + 6'd1;

  // intake writes: hit k goes to memory k mod 2 at {mate, k / 2}, one cycle
  // after the beat
  logic [1:0]       fill_write;
  logic [1:0][6:0]  fill_address;
  logic [1:0][57:0] fill_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_write <= 2'b00;
    end else if (hit_count[0]) begin
      fill_write <= {keep_first, keep_second};
    end else begin
      fill_write <= {keep_second, keep_first};
    end
    if (hit_count[0]) begin
      fill_address[0] <= {beat_mate, half_next};
      fill_data[0] <= second_hit;
      fill_address[1] <= {beat_mate, half};
      fill_data[1] <= first_hit;
    end else begin
      fill_address[0] <= {beat_mate, half};
      fill_data[0] <= first_hit;
      fill_address[1] <= {beat_mate, half};
      fill_data[1] <= second_hit;
    end
  end

  // pair capture
  logic [59:0]     settings;
  logic [1:0][7:0] mate_count;
  logic [1:0]      mate_overflow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_count <= 8'd0;
      hits_lost <= 1'b0;
      dropped_last <= 2'd0;
      hits_dropped <= 32'd0;
    end else begin
      dropped_last <= dropped;
      hits_dropped <= hits_dropped + {30'd0, dropped_last};
      if (taking && mate_last) begin
        hit_count <= 8'd0;
        hits_lost <= 1'b0;
      end else begin
        hit_count <= hit_count_next;
        hits_lost <= hits_lost || (dropped != 2'd0);
      end
    end
    if (beat_valid && state == FREE) begin
      settings <= {beat[135:128], gap_in, insert_min_in, insert_max_in, orientation_in};
    end
    if (taking && mate_last) begin
      mate_count[beat_mate] <= hit_count_next;
      mate_overflow[beat_mate] <= hits_lost || (dropped != 2'd0);
    end
  end

  assign sort_settings = settings;
  assign sort_count = mate_count;
  assign sort_overflow = mate_overflow;

  // sort reads: mate 0 reads hit t at cycle t, mate 1 hit t - 1, so the two
  // mates always use different memories
  logic [7:0]       read_index0;
  logic [7:0]       read_index1;
  logic             read_lag;
  logic             read_valid0;
  logic             read_valid1;
  logic             read_parity;
  logic             read_done;
  logic [1:0]       read_enable;
  logic [1:0][6:0]  read_address;

  assign read_valid0 = (state == READ) && (read_index0 < mate_count[0]);
  assign read_valid1 = (state == READ) && read_lag && (read_index1 < mate_count[1]);
  assign read_parity = read_index0[0];
  assign read_done = read_lag && !read_valid0 && !read_valid1;

  always_comb begin
    if (read_parity) begin
      read_enable[0] = read_valid1;
      read_address[0] = {1'b1, read_index1[6:1]};
      read_enable[1] = read_valid0;
      read_address[1] = {1'b0, read_index0[6:1]};
    end else begin
      read_enable[0] = read_valid0;
      read_address[0] = {1'b0, read_index0[6:1]};
      read_enable[1] = read_valid1;
      read_address[1] = {1'b1, read_index1[6:1]};
    end
  end

  assign intake_enable = fill_write | read_enable;
  assign intake_write = fill_write;
  assign intake_address[0] = (state == READ) ? read_address[0] : fill_address[0];
  assign intake_address[1] = (state == READ) ? read_address[1] : fill_address[1];
  assign intake_write_data[0] = {6'd0, fill_data[0]};
  assign intake_write_data[1] = {6'd0, fill_data[1]};

  // intake state
  always_comb begin
    state_next = state;
    case (state)
      FREE: begin
        if (beat_valid) begin
          state_next = pair_last ? FULL : FILL;
        end
      end
      FILL: begin
        if (beat_valid && pair_last) begin
          state_next = FULL;
        end
      end
      FULL: begin
        if (&sort_ready) begin
          state_next = READ;
        end
      end
      default: begin
        if (read_done) begin
          state_next = FREE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= FREE;
      hit_ready <= 1'b0;
      sort_start <= 1'b0;
    end else begin
      state <= state_next;
      hit_ready <= (state_next == FREE);
      sort_start <= (state == FULL) && (state_next == READ);
    end
    if (state == READ) begin
      read_index0 <= read_index0 + 8'd1;
      read_lag <= 1'b1;
      if (read_lag) begin
        read_index1 <= read_index1 + 8'd1;
      end
    end else begin
      read_index0 <= 8'd0;
      read_index1 <= 8'd0;
      read_lag <= 1'b0;
    end
  end

  // read tags and capture
  logic [1:0] tag_valid;
  logic [1:0] tag_last;
  logic       tag_parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 2'b00;
      element_valid <= 2'b00;
    end else begin
      tag_valid <= {read_valid1, read_valid0};
      element_valid <= tag_valid;
    end
    tag_last[0] <= (read_index0 == mate_count[0] - 8'd1);
    tag_last[1] <= (read_index1 == mate_count[1] - 8'd1);
    tag_parity <= read_parity;
    element_last <= tag_last;
    if (tag_valid[0]) begin
      element[0] <= tag_parity ? intake_read_data[1][57:0] : intake_read_data[0][57:0];
    end
    if (tag_valid[1]) begin
      element[1] <= tag_parity ? intake_read_data[0][57:0] : intake_read_data[1][57:0];
    end
  end

endmodule
