module scp_lane_merge (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pair_valid,
  input  logic        pair_source,
  input  logic [7:0]  pair_count,
  output logic        pair_take,

  input  logic        hold,
  input  logic        walker_busy,
  output logic        final_start,
  output logic        memory_free_valid,
  output logic        memory_free,

  output logic        source,
  output logic        reading,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [57:0] read_data,

  output logic        write_enable,
  output logic        write_target,
  output logic [6:0]  write_address,
  output logic [57:0] write_data,

  output logic        stream_valid,
  output logic        stream_end,
  output logic [57:0] stream_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic       final_pass;
  logic [7:0] run_length;
  logic [7:0] count;

  // run lengths of a pair of runs: a full run, then what is left
  function automatic logic [13:0] run_pair(input logic [7:0] rest, input logic [7:0] length);
    logic [6:0] first;
    logic [6:0] second;
    logic [7:0] beyond;
    beyond = rest - length;
    if (rest >= length) begin
      first = length[6:0];
    end else begin
      first = rest[6:0];
    end
    if (rest >= {length[6:0], 1'b0}) begin
      second = length[6:0];
    end else if (rest > length) begin
      second = beyond[6:0];
    end else begin
      second = 7'd0;
    end
    return {first, second};
  endfunction

  // per stream (0 reads the even runs, 1 the odd runs)
  logic [1:0][7:0]  address;
  logic [1:0]       readable;
  logic [1:0][57:0] head;
  logic [1:0][57:0] spare;
  logic [1:0][1:0]  fill;
  logic [1:0][6:0]  remain;
  logic [7:0]       rest;
  logic [7:0]       out_count;
  logic             primed;
  logic             tag_valid;
  logic             tag_stream;

  logic [1:0]       in_flight;
  logic [1:0][1:0]  level;
  logic [1:0]       full;
  logic [1:0]       need;
  logic [1:0]       present;
  logic [1:0]       consume;
  logic [1:0]       read;
  logic [1:0][7:0]  next_address;
  logic [1:0]       next_readable;
  logic [1:0]       run_ends;
  logic [1:0]       settled;
  logic [7:0]       mask;
  logic             first_lower;
  logic             take_first;
  logic             fire;
  logic             pass_done;
  logic             pair_done;
  logic             finish_issue;
  logic [7:0]       rest_after;
  logic [13:0]      next_pair;

  assign mask = run_length - 8'd1;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign in_flight[s] = tag_valid && (tag_stream == s);
    assign level[s] = fill[s] + {1'b0, in_flight[s]};
    assign full[s] = level[s][1];
    assign need[s] = (remain[s] != 7'd0);
    assign present[s] = (fill[s] != 2'd0);
    assign next_address[s] = address[s] + 8'd1 + (((address[s] & mask) == mask) ? run_length : 8'd0);
    assign next_readable[s] = (next_address[s] < count);
    assign run_ends[s] = !need[s] || (remain[s] == 7'd1 && consume[s]);
    assign settled[s] = (level[s] + {1'b0, read[s]} == 2'd2) || !(read[s] ? next_readable[s] : readable[s]);
  end

  // merge loop: compare, select, refill request and memory address in one cycle
  assign first_lower = (head[0][57:24] <= head[1][57:24]);
  assign fire = (state == RUN) && primed && !(final_pass && hold)
                && (!need[0] || present[0]) && (!need[1] || present[1]);
  assign take_first = need[0] && (!need[1] || first_lower);
  assign consume[0] = fire && take_first;
  assign consume[1] = fire && !take_first;

  // read choice for both outcomes of the compare, so that the compare only
  // selects the memory address
  logic [1:0]      choice_enable;
  logic [1:0]      choice_first;
  logic [1:0][6:0] choice_address;
  logic            pick_first;

  for (genvar c = 0; c < 2; c++) begin : g_choice
    logic [1:0] taken;
    logic [1:0] wanted;

    assign taken[0] = fire && (c == 0);
    assign taken[1] = fire && (c == 1);
    assign wanted[0] = (state == RUN) && readable[0] && (!full[0] || taken[0]);
    assign wanted[1] = (state == RUN) && readable[1] && (!full[1] || taken[1]);
    assign choice_first[c] = wanted[0] && (!wanted[1] || taken[0] || (!taken[1] && level[0] <= level[1]));
    assign choice_enable[c] = wanted[0] || wanted[1];
    assign choice_address[c] = choice_first[c] ? address[0][6:0] : address[1][6:0];
  end

  assign pick_first = take_first ? choice_first[0] : choice_first[1];
  assign read_enable = take_first ? choice_enable[0] : choice_enable[1];
  assign read_address = take_first ? choice_address[0] : choice_address[1];
  assign read[0] = pick_first;
  assign read[1] = read_enable && !pick_first;
  assign reading = (state == RUN);

  assign pass_done = fire && (out_count == count - 8'd1);
  assign pair_done = fire && run_ends[0] && run_ends[1];
  assign rest_after = rest - {run_length[6:0], 1'b0};
  assign next_pair = run_pair(rest_after, run_length);
  assign finish_issue = (state == FINISH) && !hold;

  assign pair_take = (state == IDLE) && pair_valid;
  assign final_start = (state == WAIT) && final_pass && !walker_busy;
  assign memory_free_valid = (state == IDLE) || final_pass;
  assign memory_free = !source;

  // pass set-up
  logic       setup;
  logic [7:0] setup_length;
  logic [7:0] setup_count;

  assign setup = pair_take || (pass_done && !final_pass);
  assign setup_length = pair_take ? 8'd4 : {run_length[6:0], 1'b0};
  assign setup_count = pair_take ? pair_count : count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      source <= 1'b0;
      tag_valid <= 1'b0;
      fill <= '0;
      write_enable <= 1'b0;
      stream_valid <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pair_valid) begin
            state <= (pair_count > 8'd8) ? RUN : WAIT;
            source <= pair_source;
          end
        end
        WAIT: begin
          if (!final_pass || !walker_busy) begin
            state <= (count == 8'd0) ? FINISH : RUN;
          end
        end
        RUN: begin
          if (pass_done) begin
            if (final_pass) begin
              state <= FINISH;
            end else begin
              state <= WAIT;
              source <= !source;
            end
          end
        end
        default: begin
          if (!hold) begin
            state <= IDLE;
          end
        end
      endcase
      tag_valid <= read_enable;
      for (int s = 0; s < 2; s++) begin
        fill[s] <= fill[s] - {1'b0, consume[s]} + {1'b0, in_flight[s]};
      end
      write_enable <= fire && !final_pass;
      if (!hold) begin
        stream_valid <= (fire && final_pass) || finish_issue;
        stream_end <= finish_issue;
      end
    end

    tag_stream <= !pick_first;

    // prefetch buffers: the read data goes straight into a buffer register
    for (int s = 0; s < 2; s++) begin
      if (consume[s] || fill[s] == 2'd0) begin
        head[s] <= (fill[s] == 2'd2) ? spare[s] : read_data;
      end
      if (in_flight[s] && fill[s] == 2'd1 && !consume[s]) begin
        spare[s] <= read_data;
      end
    end

    // read pointers
    if (setup) begin
      address[0] <= 8'd0;
      readable[0] <= (setup_count != 8'd0);
      address[1] <= setup_length;
      readable[1] <= (setup_length < setup_count);
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read[s]) begin
          address[s] <= next_address[s];
          readable[s] <= next_readable[s];
        end
      end
    end

    // runs being merged
    if (setup) begin
      {remain[0], remain[1]} <= run_pair(setup_count, setup_length);
      rest <= setup_count;
      out_count <= 8'd0;
      primed <= 1'b0;
      run_length <= setup_length;
      count <= setup_count;
      final_pass <= (setup_count <= {setup_length[6:0], 1'b0});
    end else begin
      primed <= primed || (settled[0] && settled[1]);
      if (fire) begin
        out_count <= out_count + 8'd1;
      end
      if (pair_done) begin
        {remain[0], remain[1]} <= next_pair;
        rest <= rest_after;
      end else begin
        for (int s = 0; s < 2; s++) begin
          remain[s] <= remain[s] - {6'd0, consume[s]};
        end
      end
    end

    // output register
    if (fire) begin
      write_data <= take_first ? head[0] : head[1];
      write_address <= out_count[6:0];
      write_target <= !source;
    end
  end

  assign stream_data = write_data;

endmodule
