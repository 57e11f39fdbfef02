module scp_pairing_tb;

  parameter int COMPARATORS = 8;
  parameter int RANDOM_PAIRS = 150;
  parameter int RATE_PAIRS = 48;

  typedef struct packed {
    logic        strand;
    logic [31:0] start;
    logic [31:0] finish;
    logic [15:0] read_start;
    logic [15:0] read_end;
    logic [14:0] score;
    logic [6:0]  hits_minus_one;
  } chain_t;

  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } transfer_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   chain_valid = '0;
  logic [3:0]   chain_last = '0;
  logic [511:0] chain_data = '0;
  logic [3:0]   chain_ready;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic         pair_ready = 1'b0;
  logic [1:0]   scan_out;

  always #1 clk = ~clk;

  scp_pairing #(
    .PAIR_COMPARATORS(COMPARATORS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .chain_valid(chain_valid),
    .chain_last(chain_last),
    .chain_data(chain_data),
    .chain_ready(chain_ready),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_ready(pair_ready)
  );

  // expected records by pair tag
  logic [127:0] expected [256][$];
  int           errors = 0;
  int           pairs_made = 0;
  int           pairs_checked = 0;
  int           records_checked = 0;
  logic [7:0]   next_tag = '0;

  // test modes
  bit           rate_mode = 1'b0;
  int           ready_percent = 100;
  int           gap_percent [4];

  function automatic chain_t random_chain(input logic [31:0] base);
    chain_t chain;
    chain.strand = 1'($urandom);
    if ($urandom_range(0, 15) == 0) begin
      chain.start = $urandom;
      chain.finish = $urandom;
    end else begin
      chain.start = base + $urandom_range(0, 1500);
      chain.finish = chain.start + $urandom_range(20, 400);
    end
    chain.score = $urandom_range(0, 3) == 0 ? 15'($urandom) : 15'($urandom_range(1, 6));
    chain.read_start = $urandom_range(0, 1) == 0 ? 16'($urandom_range(0, 150)) : 16'($urandom);
    chain.read_end = $urandom_range(0, 3) == 0 ? 16'($urandom) : chain.read_start + 16'($urandom_range(12, 200));
    case ($urandom_range(0, 3))
      0: chain.hits_minus_one = 7'd0;
      1: chain.hits_minus_one = 7'd127;
      default: chain.hits_minus_one = 7'($urandom);
    endcase
    return chain;
  endfunction

  function automatic int random_count();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 20) return $urandom_range(0, 3);
    if (choice < 60) return $urandom_range(4, 12);
    if (choice < 85) return $urandom_range(13, 40);
    if (choice < 93) return $urandom_range(41, 63);
    return 64;
  endfunction

  function automatic logic [127:0] chain_record(input logic [7:0] tag, input logic mate, input chain_t chain);
    logic [127:0] data;
    data = '0;
    data[127:120] = tag;
    data[119] = mate;
    data[118] = chain.strand;
    data[117:86] = chain.start;
    data[85:54] = chain.finish;
    data[53:38] = chain.read_start;
    data[37:22] = chain.read_end;
    data[21:7] = chain.score;
    data[6:0] = chain.hits_minus_one;
    return data;
  endfunction

  function automatic logic [127:0] end_record(input logic [7:0] tag, input logic mate, input int count,
                                              input logic [1:0] flags, input logic [15:0] insert_min,
                                              input logic [15:0] insert_max, input logic [3:0] orientation);
    logic [127:0] data;
    data = '0;
    data[127:120] = tag;
    data[119] = mate;
    data[118:112] = 7'(count);
    data[111:110] = flags;
    data[109:94] = insert_min;
    data[93:78] = insert_max;
    data[77:74] = orientation;
    return data;
  endfunction

  function automatic logic [127:0] rescue_record(input logic [7:0] tag, input logic mate, input int index,
                                                 input chain_t chain, input logic [15:0] insert_min,
                                                 input logic [15:0] insert_max);
    logic [127:0] data;
    data = '0;
    data[127:126] = 2'd1;
    data[125:118] = tag;
    data[117] = mate;
    data[116:111] = 6'(index);
    data[110] = chain.strand;
    data[109:78] = chain.strand ? chain.finish - 32'(insert_max) : chain.start + 32'(insert_min);
    data[77:62] = insert_max - insert_min;
    data[61:47] = chain.score;
    data[46:31] = chain.read_start;
    data[30:15] = chain.read_end;
    data[14:7] = 8'(chain.hits_minus_one) + 8'd1;
    return data;
  endfunction

  function automatic logic [127:0] extension_record(input logic [7:0] tag, input chain_t first, input chain_t second);
    logic [127:0] data;
    data = '0;
    data[127:126] = 2'd3;
    data[125:118] = tag;
    data[117:102] = first.read_start;
    data[101:86] = first.read_end;
    data[85:78] = 8'(first.hits_minus_one) + 8'd1;
    data[77:62] = second.read_start;
    data[61:46] = second.read_end;
    data[45:38] = 8'(second.hits_minus_one) + 8'd1;
    return data;
  endfunction

  // golden pairing of one pair, in record order
  function automatic void expect_pair(input logic [7:0] tag, input chain_t mate0 [$], input chain_t mate1 [$],
                                      input logic [15:0] insert_min, input logic [15:0] insert_max,
                                      input logic [3:0] orientation, input logic [3:0] flags);
    bit          partner_of [64];
    int          pairs;
    logic [127:0] data;
    pairs = 0;
    foreach (partner_of[j]) partner_of[j] = 1'b0;
    foreach (mate0[i]) begin
      int best;
      logic [31:0] best_insert;
      best = -1;
      best_insert = '0;
      foreach (mate1[j]) begin
        logic [31:0] greater_end;
        logic [31:0] lesser_start;
        logic [31:0] insert;
        greater_end = mate0[i].finish > mate1[j].finish ? mate0[i].finish : mate1[j].finish;
        lesser_start = mate0[i].start < mate1[j].start ? mate0[i].start : mate1[j].start;
        insert = greater_end - lesser_start;
        if (orientation[{mate0[i].strand, mate1[j].strand}] && insert >= 32'(insert_min) && insert <= 32'(insert_max)) begin
          if (best < 0 || mate1[j].score > mate1[best].score) begin
            best = j;
            best_insert = insert;
          end
        end
      end
      if (best >= 0) begin
        partner_of[best] = 1'b1;
        pairs++;
        data = '0;
        data[125:118] = tag;
        data[117:112] = 6'(i);
        data[111:106] = 6'(best);
        data[105] = mate0[i].strand;
        data[104] = mate1[best].strand;
        data[103:72] = mate0[i].start;
        data[71:40] = mate1[best].start;
        data[39:24] = best_insert[15:0];
        data[23:8] = 16'(mate0[i].score) + 16'(mate1[best].score);
        expected[tag].push_back(data);
        expected[tag].push_back(extension_record(tag, mate0[i], mate1[best]));
      end else begin
        expected[tag].push_back(rescue_record(tag, 1'b0, i, mate0[i], insert_min, insert_max));
      end
    end
    foreach (mate1[j]) begin
      if (!partner_of[j]) begin
        expected[tag].push_back(rescue_record(tag, 1'b1, j, mate1[j], insert_min, insert_max));
      end
    end
    data = '0;
    data[127:126] = 2'd2;
    data[125:118] = tag;
    data[117:111] = 7'(mate0.size());
    data[110:104] = 7'(mate1.size());
    data[103:97] = 7'(pairs);
    data[96:93] = flags;
    expected[tag].push_back(data);
  endfunction

  // one pair: chains of each mate in order, mates interleaved at random
  function automatic void make_pair(input int lane, inout transfer_t queue [$]);
    chain_t     mate0 [$];
    chain_t     mate1 [$];
    transfer_t  list0 [$];
    transfer_t  list1 [$];
    int         count0;
    int         count1;
    logic [31:0] base;
    logic [15:0] insert_min;
    logic [15:0] insert_max;
    logic [3:0]  orientation;
    logic [3:0]  flags;
    logic [7:0]  tag;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    base = $urandom;
    if (rate_mode) begin
      count0 = 8;
      count1 = 8;
    end else begin
      count0 = random_count();
      count1 = random_count();
    end
    insert_min = 16'($urandom_range(0, 600));
    insert_max = 16'(insert_min + $urandom_range(0, 2000));
    if ($urandom_range(0, 9) == 0) begin
      insert_min = 16'($urandom);
      insert_max = 16'($urandom);
    end
    orientation = $urandom_range(0, 2) == 0 ? 4'($urandom) : 4'h6;
    flags = $urandom_range(0, 3) == 0 ? 4'($urandom) : 4'h0;
    for (int i = 0; i < count0; i++) begin
      mate0.push_back(random_chain(base));
      list0.push_back('{last: 1'b0, data: chain_record(tag, 1'b0, mate0[i])});
    end
    for (int j = 0; j < count1; j++) begin
      mate1.push_back(random_chain(base));
      list1.push_back('{last: 1'b0, data: chain_record(tag, 1'b1, mate1[j])});
    end
    list0.push_back('{last: 1'b1, data: end_record(tag, 1'b0, count0, {flags[3], flags[1]}, insert_min, insert_max, orientation)});
    list1.push_back('{last: 1'b1, data: end_record(tag, 1'b1, count1, {flags[2], flags[0]}, insert_min, insert_max, orientation)});
    while (list0.size() > 0 || list1.size() > 0) begin
      if (list1.size() == 0 || list0.size() > 0 && $urandom_range(0, 1) == 0) begin
        queue.push_back(list0.pop_front());
      end else begin
        queue.push_back(list1.pop_front());
      end
    end
    if (expected[tag].size() != 0) begin
      $display("ERROR tag %0d reused while in flight", tag);
      errors++;
    end
    expect_pair(tag, mate0, mate1, insert_min, insert_max, orientation, flags);
    pairs_made++;
  endfunction

  // lane drivers
  transfer_t queue [4][$];
  int        pairs_left [4];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (chain_valid[k] && chain_ready[k]) begin
          void'(queue[k].pop_front());
          chain_valid[k] <= 1'b0;
        end
        if (queue[k].size() == 0 && pairs_left[k] > 0) begin
          make_pair(k, queue[k]);
          pairs_left[k]--;
        end
        if (!(chain_valid[k] && !chain_ready[k]) && queue[k].size() > 0 && $urandom_range(1, 100) > gap_percent[k]) begin
          chain_valid[k] <= 1'b1;
          chain_last[k] <= queue[k][0].last;
          chain_data[128*k +: 128] <= queue[k][0].data;
        end
      end
      pair_ready <= $urandom_range(1, 100) <= ready_percent;
    end
  end

  // record checker
  bit           in_pair = 1'b0;
  bit           extension_due = 1'b0;
  logic [7:0]   current_tag;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  longint       cycle = 0;
  longint       end_cycles [$];
  longint       mate0_busy = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_dut.u_mem_m0.enable) begin
      mate0_busy <= mate0_busy + 1;
    end
    if (rst_n && held_valid && (!pair_valid || pair_data != held_data)) begin
      $display("ERROR record changed while waiting for pair_ready");
      errors++;
    end
    held_valid <= pair_valid & ~pair_ready;
    held_data <= pair_data;
    if (rst_n && pair_valid && pair_ready) begin
      logic [7:0] tag;
      tag = pair_data[125:118];
      if (in_pair && tag != current_tag) begin
        $display("ERROR record of pair %0d inside pair %0d", tag, current_tag);
        errors++;
      end
      if (extension_due && (pair_data[127:126] != 2'd3 || tag != current_tag)) begin
        $display("ERROR pair record of pair %0d not followed by its pair extension: %h", current_tag, pair_data);
        errors++;
      end
      if (!extension_due && pair_data[127:126] == 2'd3) begin
        $display("ERROR pair extension without a pair record before it: %h", pair_data);
        errors++;
      end
      extension_due = pair_data[127:126] == 2'd0;
      in_pair = pair_data[127:126] != 2'd2;
      current_tag = tag;
      if (expected[tag].size() == 0) begin
        $display("ERROR unexpected record %h", pair_data);
        errors++;
      end else begin
        logic [127:0] want;
        want = expected[tag].pop_front();
        if (pair_data !== want) begin
          $display("ERROR pair %0d record %h, expected %h", tag, pair_data, want);
          errors++;
        end
        records_checked++;
      end
      if (pair_data[127:126] == 2'd2) begin
        pairs_checked++;
        end_cycles.push_back(cycle);
      end
    end
  end

  task automatic run(input int pairs_per_lane, input int timeout);
    int waited;
    for (int k = 0; k < 4; k++) begin
      pairs_left[k] = pairs_per_lane;
    end
    waited = 0;
    while ((pairs_checked < pairs_made || pairs_left[0] + pairs_left[1] + pairs_left[2] + pairs_left[3] > 0
            || queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() > 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      $display("ERROR timeout: %0d of %0d pairs checked", pairs_checked, pairs_made);
      errors++;
    end
  endtask

  initial begin
    int seed;
    longint first_cycle;
    longint busy_start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      gap_percent[k] = 0;
      pairs_left[k] = 0;
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // random chains, windows and back-pressure
    gap_percent = '{0, 30, 60, 85};
    ready_percent = 70;
    run(RANDOM_PAIRS / 4, 2000000);

    // reset with pairs in flight, which are lost without records
    for (int k = 0; k < 4; k++) begin
      pairs_left[k] = 4;
    end
    repeat ($urandom_range(100, 400)) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    chain_valid <= '0;
    for (int k = 0; k < 4; k++) begin
      queue[k].delete();
      pairs_left[k] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      expected[t].delete();
    end
    in_pair = 1'b0;
    extension_due = 1'b0;
    pairs_made = pairs_checked;
    repeat (15) @(posedge clk);
    if (pair_valid || chain_ready != 4'b0000) begin
      $display("ERROR pair_valid or chain_ready high in reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    ready_percent = 20;
    gap_percent = '{0, 0, 0, 0};
    run(RANDOM_PAIRS / 8, 2000000);
    $display("random pairs checked: %0d, records: %0d", pairs_checked, records_checked);

    // pair rate at 8 chains per mate
    rate_mode = 1'b1;
    ready_percent = 100;
    end_cycles.delete();
    busy_start = mate0_busy;
    first_cycle = cycle;
    run(RATE_PAIRS / 4, 200000);
    if (end_cycles.size() > 8) begin
      $display("cycles per pair at 8 chains per mate, %0d comparators: %0.1f (mate-0 memory busy %0.1f cycles per pair)",
               COMPARATORS, real'(end_cycles[end_cycles.size() - 1] - end_cycles[7]) / real'(end_cycles.size() - 8),
               real'(mate0_busy - busy_start) / real'(end_cycles.size()));
    end

    repeat (50) @(posedge clk);
    if (pair_valid) begin
      $display("ERROR record left over");
      errors++;
    end
    for (int t = 0; t < 256; t++) begin
      if (expected[t].size() != 0) begin
        $display("ERROR pair %0d missing %0d records", t, expected[t].size());
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scp_pairing, %0d comparators, seed %0d, %0d pairs, %0d records", COMPARATORS, seed, pairs_checked, records_checked);
    end else begin
      $display("FAIL scp_pairing, %0d comparators, seed %0d, %0d errors", COMPARATORS, seed, errors);
    end
    $finish;
  end

endmodule
