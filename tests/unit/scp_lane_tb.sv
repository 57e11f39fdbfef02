`timescale 1ns / 1ps

module scp_lane_tb;

  localparam int MAX_PAIRS = 400;
  localparam int MAX_HITS = 140;
  localparam int MAX_RECORDS = 80;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hit_valid = 1'b0;
  logic [143:0] hit_data = '0;
  logic [15:0]  cfg_gap = '0;
  logic [15:0]  cfg_insert_min = '0;
  logic [15:0]  cfg_insert_max = '0;
  logic [3:0]   cfg_orientation = '0;
  logic         hit_ready;
  logic         chain_valid;
  logic         chain_last;
  logic [127:0] chain_data;
  logic         chain_ready = 1'b0;
  logic [31:0]  hits_dropped;
  logic [31:0]  chains_dropped;
  logic [1:0]   scan_out;

  scp_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .cfg_gap        (cfg_gap),
    .cfg_insert_min (cfg_insert_min),
    .cfg_insert_max (cfg_insert_max),
    .cfg_orientation(cfg_orientation),
    .hit_ready      (hit_ready),
    .chain_valid    (chain_valid),
    .chain_last     (chain_last),
    .chain_data     (chain_data),
    .chain_ready    (chain_ready),
    .hits_dropped   (hits_dropped),
    .chains_dropped (chains_dropped)
  );

  always #0.469 clk = !clk;

  // run settings
  string mode;
  int    seed;
  int    pairs;
  int    errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // stimulus and expected results
  logic [63:0]  hits [MAX_PAIRS][2][MAX_HITS];
  int           hit_total [MAX_PAIRS][2];
  logic [15:0]  gap [MAX_PAIRS];
  logic [15:0]  insert_min [MAX_PAIRS];
  logic [15:0]  insert_max [MAX_PAIRS];
  logic [3:0]   orientation [MAX_PAIRS];
  logic [127:0] expected [MAX_PAIRS][2][MAX_RECORDS];
  int           expected_total [MAX_PAIRS][2];
  longint       expected_hits_dropped = 0;
  longint       expected_chains_dropped = 0;
  longint       start_cycle [MAX_PAIRS];
  int           beat_style [MAX_PAIRS];

  function automatic logic [7:0] tag_of(int p);
    return 8'(p * 37 + 5);
  endfunction

  // golden: sort by strand and diagonal, walk into chains
  function automatic void build_expected(int p, int m);
    int          n;
    int          order [MAX_HITS];
    longint      diagonal [MAX_HITS];
    int          strand [MAX_HITS];
    int          chains;
    int          sent;
    logic [63:0] h;
    n = (hit_total[p][m] > 128) ? 128 : hit_total[p][m];
    expected_hits_dropped += hit_total[p][m] - n;
    for (int i = 0; i < n; i++) begin
      h = hits[p][m][i];
      diagonal[i] = longint'(h[31:0]) - longint'(h[47:32]);
      strand[i] = int'(h[56]);
      order[i] = i;
    end
    for (int i = 1; i < n; i++) begin
      for (int j = i; j > 0; j--) begin
        int a = order[j-1];
        int b = order[j];
        if (strand[a] > strand[b] || (strand[a] == strand[b] && diagonal[a] > diagonal[b])) begin
          order[j-1] = b;
          order[j] = a;
        end
      end
    end
    chains = 0;
    sent = 0;
    begin
      int i = 0;
      while (i < n) begin
        longint reference_start = 64'h7fffffffffffffff;
        longint reference_end = 0;
        longint read_start = 64'h7fffffffffffffff;
        longint read_end = 0;
        longint score = 0;
        int     count = 0;
        int     s = strand[order[i]];
        int     j = i;
        while (j < n && (j == i || (strand[order[j]] == s && diagonal[order[j]] - diagonal[order[j-1]] <= longint'(gap[p])))) begin
          longint r;
          longint o;
          longint l;
          h = hits[p][m][order[j]];
          r = longint'(h[31:0]);
          o = longint'(h[47:32]);
          l = longint'(h[55:48]);
          if (r < reference_start) reference_start = r;
          if (r + l > reference_end) reference_end = r + l;
          if (o < read_start) read_start = o;
          if (o + l > read_end) read_end = o + l;
          score += l;
          count++;
          j++;
        end
        if (chains < 64) begin
          expected[p][m][sent] = {tag_of(p), 1'(m), 1'(s), 32'(reference_start), 32'(reference_end),
                                  16'(read_start), 16'(read_end), 15'(score), 7'(count - 1)};
          sent++;
        end
        chains++;
        i = j;
      end
    end
    if (chains > 64) begin
      expected_chains_dropped += chains - 64;
    end
    expected[p][m][sent] = {tag_of(p), 1'(m), 7'(sent), hit_total[p][m] > 128, chains > 64,
                            insert_min[p], insert_max[p], orientation[p], 74'd0};
    expected_total[p][m] = sent + 1;
  endfunction

  // hits of one mate: clusters along diagonals, some scattered hits
  function automatic void make_mate(int p, int m, int n, int clusters, bit clean);
    logic [31:0] base_reference;
    logic [15:0] base_offset;
    logic        base_strand;
    int          per_cluster;
    hit_total[p][m] = n;
    per_cluster = (clusters > 0) ? (n + clusters - 1) / clusters : n;
    for (int i = 0; i < n; i++) begin
      logic [63:0] h;
      if (clusters == 0 || i % per_cluster == 0) begin
        case ($urandom_range(0, 5))
          0: base_reference = $urandom_range(0, 200);
          1: base_reference = 32'hffffffff - $urandom_range(0, 300);
          default: base_reference = $urandom;
        endcase
        base_offset = 16'($urandom_range(0, 150));
        base_strand = 1'($urandom_range(0, 1));
      end
      h[63:57] = 7'($urandom);
      h[56] = (!clean && $urandom_range(0, 9) == 0) ? !base_strand : base_strand;
      h[55:48] = 8'($urandom);
      if (!clean && $urandom_range(0, 3) == 0) begin
        h[47:32] = 16'($urandom);
        h[31:0] = $urandom;
      end else begin
        h[47:32] = base_offset + 16'($urandom_range(0, 100));
        h[31:0] = base_reference + 32'(h[47:32]) + 32'($urandom_range(0, clean ? int'(gap[p]) : 3 * int'(gap[p]) + 2));
      end
      hits[p][m][i] = h;
    end
  endfunction

  // driver: a distributor that sees hit_ready through a register
  logic hit_ready_seen;
  logic ready_low_seen = 1'b1;

  always @(posedge clk) begin
    hit_ready_seen <= hit_ready;
  end

  task automatic send_beat(int p, int m, logic v0, logic v1, logic [63:0] h0, logic [63:0] h1,
                           logic mate_last, logic pair_last, logic first);
    @(negedge clk);
    hit_valid = 1'b1;
    hit_data = {3'b000, pair_last, mate_last, v1, v0, 1'(m), tag_of(p), h1, h0};
    if (first) begin
      cfg_gap = gap[p];
      cfg_insert_min = insert_min[p];
      cfg_insert_max = insert_max[p];
      cfg_orientation = orientation[p];
      start_cycle[p] = cycle;
    end else begin
      cfg_gap = 16'($urandom);
      cfg_insert_min = 16'($urandom);
      cfg_insert_max = 16'($urandom);
      cfg_orientation = 4'($urandom);
    end
  endtask

  task automatic idle_beat();
    @(negedge clk);
    hit_valid = 1'b0;
    hit_data = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endtask

  task automatic send_pair(int p);
    bit first = 1'b1;
    do begin
      @(negedge clk);
      if (!hit_ready_seen) ready_low_seen = 1'b1;
    end while (!(hit_ready_seen && ready_low_seen));
    ready_low_seen = 1'b0;
    for (int m = 0; m < 2; m++) begin
      int k = 0;
      int n = hit_total[p][m];
      bit done = 1'b0;
      while (!done) begin
        logic v0;
        logic v1;
        logic [63:0] h0;
        logic [63:0] h1;
        int pattern;
        if (beat_style[p] == 0 && !first && $urandom_range(0, 4) == 0) begin
          repeat ($urandom_range(1, 3)) idle_beat();
        end
        h0 = {$urandom, $urandom};
        h1 = {$urandom, $urandom};
        case (beat_style[p])
          0: pattern = $urandom_range(0, 9);
          1: pattern = $urandom_range(1, 2);
          default: pattern = 3;
        endcase
        v0 = 1'b0;
        v1 = 1'b0;
        if (pattern >= 4 || pattern == 1) begin
          if (k < n) begin v0 = 1'b1; h0 = hits[p][m][k]; k++; end
        end
        if (pattern >= 4 || pattern == 2) begin
          if (k < n) begin v1 = 1'b1; h1 = hits[p][m][k]; k++; end
        end
        if (pattern == 3) begin
          if (k < n) begin v0 = 1'b1; h0 = hits[p][m][k]; k++; end
          if (k < n) begin v1 = 1'b1; h1 = hits[p][m][k]; k++; end
        end
        done = (k == n) && (beat_style[p] != 0 || $urandom_range(0, 3) != 0);
        send_beat(p, m, v0, v1, h0, h1, done, done && m == 1, first);
        first = 1'b0;
      end
    end
    idle_beat();
  endtask

  // chain bus receiver
  int  ready_percent = 100;
  int  current = 0;
  int  received [2];
  longint transfers = 0;
  bit  finished = 1'b0;

  always @(negedge clk) begin
    chain_ready = ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && chain_valid && chain_ready) begin
      int m;
      m = int'(chain_data[119]);
      if (current >= pairs) begin
        $display("ERROR cycle %0d: transfer after the last pair: %h", cycle, chain_data);
        errors++;
      end else if (received[m] >= expected_total[current][m]) begin
        $display("ERROR cycle %0d: pair %0d mate %0d has all its transfers, got %h", cycle, current, m, chain_data);
        errors++;
      end else begin
        logic [127:0] want;
        logic         want_last;
        want = expected[current][m][received[m]];
        want_last = (received[m] == expected_total[current][m] - 1);
        if (chain_data !== want || chain_last !== want_last) begin
          $display("ERROR cycle %0d: pair %0d mate %0d transfer %0d: got %b %h want %b %h",
                   cycle, current, m, received[m], chain_last, chain_data, want_last, want);
          errors++;
        end
        received[m]++;
        transfers++;
        if (received[0] == expected_total[current][0] && received[1] == expected_total[current][1]) begin
          current++;
          received[0] = 0;
          received[1] = 0;
        end
      end
      if (errors > 10) begin
        $display("LANE BENCH FAIL: too many errors");
        $finish;
      end
    end
  end

  initial begin
    #200000;
    $display("LANE BENCH FAIL: watchdog, pair %0d of %0d", current, pairs);
    $finish;
  end

  initial begin
    bit dense;
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 120;
    void'($urandom(seed));
    dense = (mode == "throughput");
    received[0] = 0;
    received[1] = 0;

    for (int p = 0; p < pairs; p++) begin
      insert_min[p] = 16'($urandom);
      insert_max[p] = 16'($urandom);
      orientation[p] = 4'($urandom);
      beat_style[p] = dense ? 2 : ((p % 10 == 3) ? 1 : 0);
      if (dense) begin
        gap[p] = 16;
        make_mate(p, 0, 32, 8, 1'b1);
        make_mate(p, 1, 32, 8, 1'b1);
      end else begin
        case ($urandom_range(0, 7))
          0: gap[p] = 16'hffff;
          1: gap[p] = 0;
          default: gap[p] = 16'($urandom_range(1, 64));
        endcase
        for (int m = 0; m < 2; m++) begin
          int n;
          case ((mode == "small") ? 5 : (beat_style[p] == 1) ? 2 : $urandom_range(0, 9))
            0: n = $urandom_range(0, 4);
            1: n = $urandom_range(125, 140);
            2: n = 128;
            3: n = $urandom_range(5, 9);
            5: n = $urandom_range(0, 9);
            default: n = $urandom_range(0, 140);
          endcase
          make_mate(p, m, n, ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 20), 1'b0);
        end
      end
      build_expected(p, 0);
      build_expected(p, 1);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    fork
      begin
        for (int p = 0; p < pairs; p++) begin
          send_pair(p);
        end
      end
      begin
        if (!dense) begin
          while (current < pairs) begin
            case ($urandom_range(0, 5))
              0: ready_percent = 0;
              1: ready_percent = 10;
              2: ready_percent = 50;
              default: ready_percent = 100;
            endcase
            repeat ($urandom_range(20, 400)) @(negedge clk);
          end
          ready_percent = 100;
        end
      end
    join

    while (current < pairs) @(negedge clk);
    repeat (10) @(negedge clk);

    if (hits_dropped !== 32'(expected_hits_dropped)) begin
      $display("ERROR: hits_dropped %0d, expected %0d", hits_dropped, expected_hits_dropped);
      errors++;
    end
    if (chains_dropped !== 32'(expected_chains_dropped)) begin
      $display("ERROR: chains_dropped %0d, expected %0d", chains_dropped, expected_chains_dropped);
      errors++;
    end
    if (dense) begin
      int first_pair = 8;
      real per_pair;
      per_pair = real'(start_cycle[pairs-1] - start_cycle[first_pair]) / real'(pairs - 1 - first_pair);
      $display("cycles per pair at 32 hits per mate: %0.1f", per_pair);
      if (per_pair > 128.0) begin
        $display("ERROR: more than 128 cycles per pair");
        errors++;
      end
    end
    $display("%0d pairs, %0d transfers, %0d hits dropped, %0d chains dropped", pairs, transfers, expected_hits_dropped, expected_chains_dropped);
    if (errors == 0) begin
      $display("LANE BENCH PASS (%s, seed %0d)", mode, seed);
    end else begin
      $display("LANE BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
