`timescale 1ns/1ps

module scp_tb;

  localparam int CREDITS = 12;
  localparam int HISTORY = 64;
  localparam int MAX_ERRORS = 20;
  localparam int COUNTER_WINDOW = 8;
  localparam logic [31:0] ID_VALUE = 32'h4153_4350;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_GAP = 12'h008;
  localparam logic [11:0] ADDR_INSERT_MIN = 12'h00C;
  localparam logic [11:0] ADDR_INSERT_MAX = 12'h010;
  localparam logic [11:0] ADDR_ORIENTATION = 12'h014;
  localparam logic [11:0] ADDR_PAIRS_IN = 12'h020;
  localparam logic [11:0] ADDR_PAIRS_OUT = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_HITS_DROPPED = 12'h040;
  localparam logic [11:0] ADDR_CHAINS_DROPPED = 12'h050;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_WINDOW = 2;
  localparam int CHECK_STATUS = 3;

  localparam int KIND_WORKLOAD = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_PAIRING16 = 2;
  localparam int KIND_SHAPED = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic hit_valid = 1'b0;
  logic [143:0] hit_data = '0;
  logic hit_credit;
  logic pair_valid;
  logic [127:0] pair_data;
  logic pair_ready = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  scp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_credit(hit_credit),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_ready(pair_ready),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic        enable;
    logic [15:0] gap;
    logic [15:0] insert_min;
    logic [15:0] insert_max;
    logic [3:0]  orientation;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    enable: 1'b1,
    gap: 16'd16,
    insert_min: 16'd100,
    insert_max: 16'd1000,
    orientation: 4'h6
  };

  typedef struct packed {
    logic        strand;
    logic [31:0] ref_start;
    logic [31:0] ref_end;
    logic [15:0] read_start;
    logic [15:0] read_end;
    logic [14:0] score;
    logic [7:0]  hits;
  } chain_t;

  class mate_chains;
    chain_t chains[$];
    int hits_dropped;
    int chains_dropped;
  endclass

  class pair_item;
    logic [7:0] tag;
    logic [63:0] hits0[$];
    logic [63:0] hits1[$];
    int slot_mode;
    bit junk;
    logic [143:0] beats[$];
    int beats_driven;
    int beats_sent;
    bit started;
    bit done;
    bit broken;
    int first_sample;
    int first_leave;
    int start_order;
    int candidates;
    settings_t settings[2];
    logic [127:0] expected0[$];
    logic [127:0] expected1[$];
    bit alive[2];
    int hits_dropped;
    int chains_dropped[2];
    int received;
    int done_edge;
    bit has_file;
    logic [127:0] file_records[$];
    int file_hits_dropped;
    int file_chains_dropped;
  endclass

  class axi_op;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int addr_wait;
    int data_wait;
    int response_wait;
    bit addr_done;
    bit data_done;
    bit done;
    bit lost;
    logic [1:0] resp;
    logic [31:0] rdata;
    logic [1:0] expected_resp;
    int check_kind;
    logic [31:0] expected_data;
    longint expected_low;
    longint expected_high;
    bit snapshot_taken;
    int request_edge;
    int addr_edge;
    int take_edge;
  endclass

  class register_event;
    int stamp;
    bit reset;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  endclass

  // run state
  string test_name = "workload";
  real period_ns = 0.938;
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int max_cycles = 60000;
  bit trace = 1'b0;
  bit finishing = 1'b0;
  event sampled;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(int n);
    longint unsigned value;
    value = random64() % 64'(n);
    return int'(value);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0d: %s", cycle, message);
    end
  endfunction

  // reference chaining and pairing
  function automatic mate_chains chain_mate(logic [63:0] hits[$], logic [15:0] gap);
    mate_chains result;
    longint unsigned keys[$];
    int kept;
    int groups;
    int k;
    logic [63:0] hit;
    longint diagonal;
    longint previous_diagonal;
    logic previous_strand;
    longint ref_end;
    longint ref_end_max;
    int read_end;
    int read_end_max;
    chain_t chain;

    result = new();
    kept = hits.size() > 128 ? 128 : hits.size();
    result.hits_dropped = hits.size() - kept;
    for (int i = 0; i < kept; i++) begin
      diagonal = longint'(hits[i][31:0]) - longint'(hits[i][47:32]);
      keys.push_back((64'(hits[i][56]) << 41) | (64'(diagonal + 64'sh1_0000_0000) << 8) | 64'(i));
    end
    keys.sort();

    groups = 0;
    previous_diagonal = 0;
    previous_strand = 1'b0;
    ref_end_max = 0;
    read_end_max = 0;
    chain = '0;
    for (int i = 0; i < keys.size(); i++) begin
      k = int'(keys[i] & 64'hFF);
      hit = hits[k];
      diagonal = longint'(hit[31:0]) - longint'(hit[47:32]);
      ref_end = longint'(hit[31:0]) + longint'(hit[55:48]);
      read_end = int'(hit[47:32]) + int'(hit[55:48]);
      if (i > 0 && hit[56] == previous_strand && diagonal - previous_diagonal <= longint'(gap)) begin
        if (hit[31:0] < chain.ref_start) chain.ref_start = hit[31:0];
        if (hit[47:32] < chain.read_start) chain.read_start = hit[47:32];
        if (ref_end > ref_end_max) ref_end_max = ref_end;
        if (read_end > read_end_max) read_end_max = read_end;
        chain.score = chain.score + 15'(hit[55:48]);
        chain.hits = chain.hits + 8'd1;
      end else begin
        if (i > 0 && groups <= 64) begin
          chain.ref_end = ref_end_max[31:0];
          chain.read_end = read_end_max[15:0];
          result.chains.push_back(chain);
        end
        groups++;
        chain = '0;
        chain.strand = hit[56];
        chain.ref_start = hit[31:0];
        chain.read_start = hit[47:32];
        chain.score = 15'(hit[55:48]);
        chain.hits = 8'd1;
        ref_end_max = ref_end;
        read_end_max = read_end;
      end
      previous_diagonal = diagonal;
      previous_strand = hit[56];
    end
    if (groups > 0 && groups <= 64) begin
      chain.ref_end = ref_end_max[31:0];
      chain.read_end = read_end_max[15:0];
      result.chains.push_back(chain);
    end
    result.chains_dropped = groups > 64 ? groups - 64 : 0;
    return result;
  endfunction

  function automatic logic [31:0] insert_size(chain_t a, chain_t b);
    logic [31:0] high_end;
    logic [31:0] low_start;
    high_end = a.ref_end > b.ref_end ? a.ref_end : b.ref_end;
    low_start = a.ref_start < b.ref_start ? a.ref_start : b.ref_start;
    return high_end - low_start;
  endfunction

  function automatic bit compatible(chain_t a, chain_t b, settings_t s);
    logic [31:0] insert;
    insert = insert_size(a, b);
    if (!s.orientation[{a.strand, b.strand}]) return 1'b0;
    return insert >= 32'(s.insert_min) && insert <= 32'(s.insert_max);
  endfunction

  function automatic logic [127:0] pair_record(logic [7:0] tag, int i, int j, chain_t a, chain_t b);
    logic [127:0] record;
    logic [31:0] insert;
    insert = insert_size(a, b);
    record = '0;
    record[127:126] = 2'd0;
    record[125:118] = tag;
    record[117:112] = 6'(i);
    record[111:106] = 6'(j);
    record[105] = a.strand;
    record[104] = b.strand;
    record[103:72] = a.ref_start;
    record[71:40] = b.ref_start;
    record[39:24] = insert[15:0];
    record[23:8] = 16'(a.score) + 16'(b.score);
    return record;
  endfunction

  function automatic logic [127:0] extension_record(logic [7:0] tag, chain_t a, chain_t b);
    logic [127:0] record;
    record = '0;
    record[127:126] = 2'd3;
    record[125:118] = tag;
    record[117:102] = a.read_start;
    record[101:86] = a.read_end;
    record[85:78] = a.hits;
    record[77:62] = b.read_start;
    record[61:46] = b.read_end;
    record[45:38] = b.hits;
    return record;
  endfunction

  function automatic logic [127:0] rescue_record(logic [7:0] tag, int mate, int index, chain_t c, settings_t s);
    logic [127:0] record;
    logic [31:0] start;
    if (c.strand == 1'b0) start = c.ref_start + 32'(s.insert_min);
    else start = c.ref_end - 32'(s.insert_max);
    record = '0;
    record[127:126] = 2'd1;
    record[125:118] = tag;
    record[117] = mate[0];
    record[116:111] = 6'(index);
    record[110] = c.strand;
    record[109:78] = start;
    record[77:62] = s.insert_max - s.insert_min;
    record[61:47] = c.score;
    record[46:31] = c.read_start;
    record[30:15] = c.read_end;
    record[14:7] = c.hits;
    return record;
  endfunction

  function automatic void extract_hits(logic [143:0] beats[$], int mate, ref logic [63:0] hits[$]);
    hits.delete();
    foreach (beats[b]) begin
      if (int'(beats[b][136]) == mate) begin
        if (beats[b][137]) hits.push_back(beats[b][63:0]);
        if (beats[b][138]) hits.push_back(beats[b][127:64]);
      end
    end
  endfunction

  function automatic void compute_expected(pair_item pair, int candidate, settings_t s);
    logic [63:0] hits0[$];
    logic [63:0] hits1[$];
    mate_chains mate0;
    mate_chains mate1;
    logic [127:0] records[$];
    bit partnered[64];
    int best;
    int pairs;
    logic [127:0] last;

    extract_hits(pair.beats, 0, hits0);
    extract_hits(pair.beats, 1, hits1);
    mate0 = chain_mate(hits0, s.gap);
    mate1 = chain_mate(hits1, s.gap);
    foreach (partnered[j]) partnered[j] = 1'b0;
    pairs = 0;
    for (int i = 0; i < mate0.chains.size(); i++) begin
      best = -1;
      for (int j = 0; j < mate1.chains.size(); j++) begin
        if (compatible(mate0.chains[i], mate1.chains[j], s)) begin
          if (best < 0 || mate1.chains[j].score > mate1.chains[best].score) best = j;
        end
      end
      if (best < 0) begin
        records.push_back(rescue_record(pair.tag, 0, i, mate0.chains[i], s));
      end else begin
        records.push_back(pair_record(pair.tag, i, best, mate0.chains[i], mate1.chains[best]));
        records.push_back(extension_record(pair.tag, mate0.chains[i], mate1.chains[best]));
        partnered[best] = 1'b1;
        pairs++;
      end
    end
    for (int j = 0; j < mate1.chains.size(); j++) begin
      if (!partnered[j]) records.push_back(rescue_record(pair.tag, 1, j, mate1.chains[j], s));
    end
    last = '0;
    last[127:126] = 2'd2;
    last[125:118] = pair.tag;
    last[117:111] = 7'(mate0.chains.size());
    last[110:104] = 7'(mate1.chains.size());
    last[103:97] = 7'(pairs);
    last[96] = mate0.hits_dropped > 0;
    last[95] = mate1.hits_dropped > 0;
    last[94] = mate0.chains_dropped > 0;
    last[93] = mate1.chains_dropped > 0;
    records.push_back(last);

    if (candidate == 0) pair.expected0 = records;
    else pair.expected1 = records;
    pair.settings[candidate] = s;
    pair.hits_dropped = mate0.hits_dropped + mate1.hits_dropped;
    pair.chains_dropped[candidate] = mate0.chains_dropped + mate1.chains_dropped;
  endfunction

  function automatic string describe(logic [127:0] record);
    case (record[127:126])
      2'd0: return $sformatf("pair tag %02x chains %0d,%0d strands %0d%0d starts %08x,%08x insert %0d score %0d",
                             record[125:118], record[117:112], record[111:106], record[105], record[104],
                             record[103:72], record[71:40], record[39:24], record[23:8]);
      2'd1: return {$sformatf("rescue tag %02x mate %0d chain %0d strand %0d window %08x length %04x score %0d",
                              record[125:118], record[117], record[116:111], record[110], record[109:78],
                              record[77:62], record[61:47]),
                    $sformatf(" read %04x..%04x hits %0d", record[46:31], record[30:15], record[14:7])};
      2'd2: return $sformatf("end tag %02x chains %0d,%0d pairs %0d flags %b", record[125:118], record[117:111],
                             record[110:104], record[103:97], record[96:93]);
      default: return $sformatf("extension tag %02x reads %04x..%04x,%04x..%04x hits %0d,%0d", record[125:118],
                                record[117:102], record[101:86], record[77:62], record[61:46], record[85:78],
                                record[45:38]);
    endcase
  endfunction

  // register model
  logic [31:0] reg_control = 32'd1;
  logic [31:0] reg_gap = 32'd16;
  logic [31:0] reg_insert_min = 32'd100;
  logic [31:0] reg_insert_max = 32'd1000;
  logic [31:0] reg_orientation = 32'd6;
  register_event pending_events[$];

  function automatic settings_t settings_now();
    settings_t s;
    s.enable = reg_control[0];
    s.gap = reg_gap[15:0];
    s.insert_min = reg_insert_min[15:0];
    s.insert_max = reg_insert_max[15:0];
    s.orientation = reg_orientation[3:0];
    return s;
  endfunction

  function automatic logic [11:0] word_address(logic [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic bit is_writable(logic [11:0] addr);
    logic [11:0] a;
    a = word_address(addr);
    return a == ADDR_CONTROL || a == ADDR_GAP || a == ADDR_INSERT_MIN || a == ADDR_INSERT_MAX
        || a == ADDR_ORIENTATION;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    logic [11:0] a;
    a = word_address(addr);
    return is_writable(addr) || a == ADDR_ID || a == ADDR_PAIRS_IN || a == ADDR_PAIRS_OUT
        || a == ADDR_STATUS || (a >= ADDR_HITS_DROPPED && a <= 12'h05C);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb, logic [31:0] mask);
    logic [31:0] bytes;
    bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return ((old & ~bytes) | (data & bytes)) & mask;
  endfunction

  function automatic void apply_register_event(register_event e);
    logic [11:0] a;
    if (e.reset) begin
      reg_control = 32'd1;
      reg_gap = 32'd16;
      reg_insert_min = 32'd100;
      reg_insert_max = 32'd1000;
      reg_orientation = 32'd6;
      return;
    end
    a = word_address(e.addr);
    case (a)
      ADDR_CONTROL: reg_control = merge(reg_control, e.data, e.strb, 32'h1);
      ADDR_GAP: reg_gap = merge(reg_gap, e.data, e.strb, 32'hFFFF);
      ADDR_INSERT_MIN: reg_insert_min = merge(reg_insert_min, e.data, e.strb, 32'hFFFF);
      ADDR_INSERT_MAX: reg_insert_max = merge(reg_insert_max, e.data, e.strb, 32'hFFFF);
      ADDR_ORIENTATION: reg_orientation = merge(reg_orientation, e.data, e.strb, 32'hF);
      default: ;
    endcase
  endfunction

  // events stamped at edge x apply to copies and reads from edge x + 1 on
  function automatic void apply_events(int through);
    while (pending_events.size() > 0 && pending_events[0].stamp <= through) begin
      apply_register_event(pending_events[0]);
      void'(pending_events.pop_front());
    end
  endfunction

  function automatic void schedule_event(register_event e);
    int position;
    position = pending_events.size();
    while (position > 0 && pending_events[position - 1].stamp > e.stamp) position--;
    pending_events.insert(position, e);
  endfunction

  // core reset and hit port state
  bit core_in_reset = 1'b1;
  bit core_judged = 1'b0;
  bit core_mid_run = 1'b0;
  int core_low_edge = 1;
  int core_release = 1 << 30;
  int core_reset_remaining = 24;
  int core_release_driven = 1 << 30;
  bit garbage_beats = 1'b0;
  int seeder_loop = 7;
  int seeder_percent = 100;
  bit seeder_late = 1'b0;
  bit seeder_on = 1'b1;
  bit junk_idle = 1'b0;
  pair_item seeder_queue[$];
  pair_item driven_pair;
  int driven_index;
  pair_item inflight_pair[$];
  int inflight_index[$];
  int inflight_sample[$];
  int credit_usable[$];
  int last_leave = -100;
  int strict_from = 1 << 30;
  int strict_until = 1 << 30;
  int strict_latency_limit = 0;
  int strict_latency_max = 0;
  int strict_beats = 0;
  int latency_max = 0;
  int start_counter = 0;
  int pairs_in_count = 0;
  int pairs_out_count = 0;
  int pairs_in_history[HISTORY];
  int pairs_out_history[HISTORY];
  int hits_dropped_total = 0;
  int chains_dropped_total = 0;
  pair_item started_pairs[$];
  int axi_reset_first = -100;
  bit first_beat_at_26 = 1'b0;

  // pair output state
  pair_item by_tag[int];
  // pairs whose records may still leave while rst_n takes hold
  pair_item draining[int];
  localparam int CORE_RESET_EDGES = 6;
  int open_tag = -1;
  int extension_tag = -1;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [127:0] last_data = '0;
  int records_received = 0;
  int extensions_received = 0;
  int hits_one_received = 0;
  int hits_full_received = 0;
  int read_wraps_received = 0;
  int ready_percent = 100;
  bit ready_force_low = 1'b0;

  // register port state
  bit axi_in_reset = 1'b1;
  bit axi_judged = 1'b0;
  int axi_reset_remaining = 24;
  int axi_low_count = 0;
  int axi_release = 1 << 30;
  int ready_strict_from = 1 << 30;
  axi_op write_queue[$];
  axi_op read_queue[$];
  axi_op write_active;
  axi_op read_active;
  bit slave_aw_held = 1'b0;
  bit slave_w_held = 1'b0;
  bit slave_ar_held = 1'b0;
  int slave_both_edge = -100;
  int slave_ar_edge = -100;
  logic [6:0] axi_previous = '0;
  logic [35:0] axi_previous_data = '0;
  bit axi_previous_judged = 1'b0;
  int writes_done = 0;
  int reads_done = 0;
  int write_done_edges[$];

  function automatic void clear_core_state();
    int tags[$];
    foreach (by_tag[t]) tags.push_back(t);
    draining.delete();
    foreach (tags[i]) begin
      if (by_tag[tags[i]].beats_sent > 0 || by_tag[tags[i]].beats_driven > 0) begin
        draining[tags[i]] = by_tag[tags[i]];
        by_tag.delete(tags[i]);
      end
    end
    while (seeder_queue.size() > 0 && seeder_queue[0].beats_driven > 0) void'(seeder_queue.pop_front());
    inflight_pair.delete();
    inflight_index.delete();
    inflight_sample.delete();
    credit_usable.delete();
    started_pairs.delete();
    last_leave = -100;
    start_counter = 0;
    pairs_in_count = 0;
    pairs_out_count = 0;
    hits_dropped_total = 0;
    chains_dropped_total = 0;
    open_tag = -1;
  endfunction

  function automatic void start_pair(pair_item pair, int leave);
    settings_t s;
    bit ambiguous;
    // a pair leaving in the two edges after s_axi_aresetn is first sampled low may copy either
    // the old values or the reset values
    s = settings_now();
    ambiguous = leave > axi_reset_first && leave <= axi_reset_first + 2 && s != RESET_SETTINGS;
    pair.candidates = ambiguous ? 2 : 1;
    if (!s.enable && !(ambiguous && RESET_SETTINGS.enable)) begin
      fail($sformatf("pair %02x started at edge %0d while CONTROL.enable was low", pair.tag, leave));
    end
    compute_expected(pair, 0, s);
    pair.alive[0] = 1'b1;
    pair.alive[1] = ambiguous;
    if (ambiguous) compute_expected(pair, 1, RESET_SETTINGS);
    pair.started = 1'b1;
    pair.first_leave = leave;
    pair.start_order = start_counter;
    start_counter++;
    pairs_in_count++;
    started_pairs.push_back(pair);

    if (pair.has_file) begin
      if (pair.file_records.size() != pair.expected0.size()) begin
        fail($sformatf("case tag %02x: model gives %0d records, bench %0d with settings %p", pair.tag,
                       pair.file_records.size(), pair.expected0.size(), s));
        foreach (pair.expected0[i]) $display("  bench %s", describe(pair.expected0[i]));
        foreach (pair.file_records[i]) $display("  model %s", describe(pair.file_records[i]));
      end else begin
        foreach (pair.file_records[i]) begin
          if (pair.file_records[i] != pair.expected0[i]) begin
            fail($sformatf("case tag %02x record %0d: model %s, bench %s", pair.tag, i,
                           describe(pair.file_records[i]), describe(pair.expected0[i])));
          end
        end
      end
      if (pair.file_hits_dropped != pair.hits_dropped || pair.file_chains_dropped != pair.chains_dropped[0]) begin
        fail($sformatf("case tag %02x: drop counts differ between model and bench", pair.tag));
      end
    end
  endfunction

  // hit port monitor
  function automatic void monitor_hits();
    int since;
    pair_item pair;
    int index;
    int sample;
    int leave;
    int bound;
    int latency;
    bit strict;

    if (!rst_n) begin
      if (core_judged && core_mid_run && cycle > core_low_edge + CORE_RESET_EDGES && hit_credit !== 1'b0) begin
        fail($sformatf("hit_credit high while rst_n is low, %0d edges after it was first sampled low",
                       cycle - core_low_edge));
      end
      return;
    end

    if (hit_valid && driven_pair != null) begin
      pair = driven_pair;
      inflight_pair.push_back(pair);
      inflight_index.push_back(driven_index);
      inflight_sample.push_back(cycle);
      pair.beats_sent++;
      if (driven_index == 0) pair.first_sample = cycle;
      if (cycle == core_release + 26) first_beat_at_26 = 1'b1;
    end

    if (!core_judged) return;
    if ($isunknown(hit_credit)) begin
      fail("hit_credit unknown after reset");
      return;
    end
    since = cycle - core_release;
    if (since <= 24) begin
      if (hit_credit) fail($sformatf("hit_credit high at R+%0d, before the initial credits", since));
      return;
    end
    if (since <= 36) begin
      if (!hit_credit) begin
        fail($sformatf("initial credit missing at R+%0d", since));
      end else if (!seeder_late || since >= 25) begin
        credit_usable.push_back(cycle + seeder_loop);
      end
      return;
    end
    if (hit_credit && trace) $display("TRACE %0d credit", cycle);
    if (hit_credit) begin
      if (inflight_pair.size() == 0) begin
        fail("credit returned without a beat in the block");
      end else begin
        pair = inflight_pair.pop_front();
        index = inflight_index.pop_front();
        sample = inflight_sample.pop_front();
        leave = cycle - 1;
        latency = cycle - sample;
        if (latency > latency_max) latency_max = latency;
        if (leave < sample + 1) fail($sformatf("beat sampled at %0d left at %0d", sample, leave));
        // in order, at most 5 cycles unless queued, and never on the cycles of the initial credits
        bound = sample + 4;
        if (last_leave + 1 > bound) bound = last_leave + 1;
        if (core_release + 36 > bound) bound = core_release + 36;
        strict = sample > strict_from && sample <= strict_until;
        if (leave > bound && (index != 0 || strict)) begin
          fail($sformatf("beat %0d of pair %02x sampled at %0d left at %0d, latest %0d", index, pair.tag, sample,
                         leave, bound));
        end
        if (strict) begin
          strict_beats++;
          if (latency > strict_latency_max) strict_latency_max = latency;
          if (strict_latency_limit > 0 && latency > strict_latency_limit) begin
            fail($sformatf("credit latency %0d above %0d for the beat sampled at %0d", latency,
                           strict_latency_limit, sample));
          end
        end
        last_leave = leave;
        if (index == 0) start_pair(pair, leave);
        credit_usable.push_back(cycle + seeder_loop);
      end
    end
    if (since > 36 && credit_usable.size() + inflight_pair.size() != CREDITS) begin
      fail($sformatf("seeder holds %0d credits with %0d beats in the block", credit_usable.size(),
                     inflight_pair.size()));
    end
  endfunction

  // pair output monitor
  function automatic void count_extents(logic [127:0] record);
    if (record[127:126] == 2'd3) begin
      extensions_received++;
      if (record[85:78] == 8'd1 || record[45:38] == 8'd1) hits_one_received++;
      if (record[85:78] == 8'd128 || record[45:38] == 8'd128) hits_full_received++;
      if (record[101:86] < record[117:102] || record[61:46] < record[77:62]) read_wraps_received++;
    end else if (record[127:126] == 2'd1) begin
      if (record[14:7] == 8'd1) hits_one_received++;
      if (record[14:7] == 8'd128) hits_full_received++;
      if (record[30:15] < record[46:31]) read_wraps_received++;
    end
  endfunction

  function automatic void receive_record(logic [127:0] record);
    int tag;
    pair_item pair;
    bit match[2];
    logic [127:0] expected;

    records_received++;
    tag = int'(record[125:118]);

    // every pair record directly followed by its pair extension
    if (extension_tag >= 0 && (record[127:126] != 2'd3 || tag != extension_tag)) begin
      fail($sformatf("pair record of pair %02x not followed by its pair extension: got %s", extension_tag,
                     describe(record)));
    end else if (extension_tag < 0 && record[127:126] == 2'd3) begin
      fail($sformatf("pair extension without a pair record before it: %s", describe(record)));
    end
    extension_tag = record[127:126] == 2'd0 ? tag : -1;
    count_extents(record);

    if (open_tag >= 0 && tag != open_tag) begin
      fail($sformatf("record of pair %02x inside the records of pair %02x", tag, open_tag));
    end
    pair = by_tag.exists(tag) ? by_tag[tag] : null;
    if (pair == null && draining.exists(tag)) begin
      pair = draining[tag];
      if (record[127:126] == 2'd2) begin
        draining.delete(tag);
        open_tag = -1;
      end else begin
        open_tag = tag;
      end
      if (!pair.broken && (pair.received >= pair.expected0.size() || pair.expected0[pair.received] !== record)
          && !(pair.alive[1] && pair.received < pair.expected1.size() && pair.expected1[pair.received] === record)) begin
        fail($sformatf("pair %02x record %0d during reset: got %s", tag, pair.received, describe(record)));
        pair.broken = 1'b1;
      end
      pair.received++;
      return;
    end
    if (pair == null) begin
      fail($sformatf("record for no pair in flight: %s", describe(record)));
      open_tag = record[127:126] == 2'd2 ? -1 : tag;
      return;
    end
    if (!pair.started) begin
      fail($sformatf("record for a pair that has not started: %s", describe(record)));
      open_tag = record[127:126] == 2'd2 ? -1 : tag;
      return;
    end
    open_tag = tag;
    if (!pair.broken) begin
      match[0] = pair.alive[0] && pair.received < pair.expected0.size() && pair.expected0[pair.received] === record;
      match[1] = pair.alive[1] && pair.received < pair.expected1.size() && pair.expected1[pair.received] === record;
      if (!match[0] && !match[1]) begin
        expected = pair.received < pair.expected0.size() ? pair.expected0[pair.received] : '0;
        fail($sformatf("pair %02x record %0d: got %s, expected %s", tag, pair.received, describe(record),
                       pair.received < pair.expected0.size() ? describe(expected) : "no more records"));
        pair.broken = 1'b1;
      end
      pair.alive[0] = match[0];
      pair.alive[1] = match[1];
    end
    pair.received++;
    if (record[127:126] == 2'd2) begin
      pair.done = 1'b1;
      pair.done_edge = cycle;
      if (!pair.broken && pair.received != pair.expected0.size() && !(pair.alive[1])) begin
        fail($sformatf("pair %02x ended after %0d records", tag, pair.received));
      end
      pairs_out_count++;
      hits_dropped_total += pair.hits_dropped;
      chains_dropped_total += pair.alive[1] && !pair.alive[0] ? pair.chains_dropped[1] : pair.chains_dropped[0];
      by_tag.delete(tag);
      open_tag = -1;
    end
  endfunction

  function automatic void monitor_pairs();
    bit judge;
    judge = core_judged && !(core_in_reset && !core_mid_run);
    if (!judge) begin
      last_valid = 1'b0;
      return;
    end
    if ($isunknown(pair_valid)) begin
      fail("pair_valid unknown after reset");
      return;
    end
    if ((core_in_reset && cycle > core_low_edge + CORE_RESET_EDGES) || cycle == core_release) begin
      if (pair_valid) begin
        fail($sformatf("pair_valid high while rst_n is low, %0d edges after it was first sampled low",
                       cycle - core_low_edge));
      end
      last_valid = 1'b0;
      return;
    end

    // a waiting record may be dropped from the sixth edge after rst_n is first sampled low
    if (last_valid && !last_ready && !(core_in_reset && cycle >= core_low_edge + CORE_RESET_EDGES)) begin
      if (!pair_valid) fail("pair_valid dropped before pair_ready");
      else if (pair_data !== last_data) fail("pair_data changed while waiting for pair_ready");
    end
    if (pair_valid && trace) $display("TRACE %0d record %032x%s", cycle, pair_data, pair_ready ? "" : " waits");
    if (pair_valid && pair_ready) receive_record(pair_data);
    last_valid = pair_valid;
    last_ready = pair_ready;
    last_data = pair_data;
  endfunction

  // register port monitor

  // a counter read may lag its count by a few cycles, so it is checked against a window
  function automatic longint history_low(int history[HISTORY], int edge_number);
    longint low;
    low = longint'(history[edge_number % HISTORY]);
    for (int x = edge_number - COUNTER_WINDOW; x <= edge_number; x++) begin
      if (x >= 0 && longint'(history[x % HISTORY]) < low) low = longint'(history[x % HISTORY]);
    end
    return low;
  endfunction

  function automatic longint history_high(int history[HISTORY], int edge_number);
    longint high;
    high = longint'(history[edge_number % HISTORY]);
    for (int x = edge_number - COUNTER_WINDOW; x <= edge_number; x++) begin
      if (x >= 0 && longint'(history[x % HISTORY]) > high) high = longint'(history[x % HISTORY]);
    end
    return high;
  endfunction

  // the data of a read is taken at edge take: values held just before it
  function automatic void snapshot_read(axi_op op, int take);
    logic [11:0] a;
    a = word_address(op.addr);
    op.snapshot_taken = 1'b1;
    op.take_edge = take;
    op.expected_resp = is_mapped(op.addr) ? OKAY : SLVERR;
    op.check_kind = CHECK_EXACT;
    op.expected_data = '0;
    case (a)
      ADDR_ID: op.expected_data = ID_VALUE;
      ADDR_CONTROL: op.expected_data = reg_control;
      ADDR_GAP: op.expected_data = reg_gap;
      ADDR_INSERT_MIN: op.expected_data = reg_insert_min;
      ADDR_INSERT_MAX: op.expected_data = reg_insert_max;
      ADDR_ORIENTATION: op.expected_data = reg_orientation;
      ADDR_PAIRS_IN: begin
        op.check_kind = CHECK_WINDOW;
        op.expected_low = history_low(pairs_in_history, take);
        op.expected_high = history_high(pairs_in_history, take);
      end
      ADDR_PAIRS_OUT: begin
        op.check_kind = CHECK_WINDOW;
        op.expected_low = history_low(pairs_out_history, take);
        op.expected_high = history_high(pairs_out_history, take);
      end
      ADDR_STATUS: op.check_kind = CHECK_STATUS;
      default: if (is_mapped(op.addr)) op.check_kind = CHECK_NONE;
    endcase
  endfunction

  function automatic void check_read_data(axi_op op);
    if (s_axi_rresp !== op.expected_resp) begin
      fail($sformatf("read of %03x answers %0d, expected %0d", op.addr, s_axi_rresp, op.expected_resp));
    end
    case (op.check_kind)
      CHECK_EXACT: if (s_axi_rdata !== op.expected_data) begin
        fail($sformatf("read of %03x returns %08x, expected %08x", op.addr, s_axi_rdata, op.expected_data));
      end
      CHECK_WINDOW: if (longint'(s_axi_rdata) < op.expected_low || longint'(s_axi_rdata) > op.expected_high) begin
        fail($sformatf("read of %03x returns %0d, expected %0d to %0d", op.addr, s_axi_rdata, op.expected_low,
                       op.expected_high));
      end
      CHECK_STATUS: if (s_axi_rdata[31:8] != 24'd0 || s_axi_rdata[7:4] > 4'd12) begin
        fail($sformatf("STATUS reads %08x", s_axi_rdata));
      end
      default: ;
    endcase
  endfunction

  function automatic void abort_axi();
    if (write_active != null) write_active.lost = 1'b1;
    if (read_active != null) read_active.lost = 1'b1;
    write_active = null;
    read_active = null;
    slave_aw_held = 1'b0;
    slave_w_held = 1'b0;
    slave_ar_held = 1'b0;
    slave_both_edge = -100;
    slave_ar_edge = -100;
  endfunction

  function automatic void monitor_axi();
    logic [6:0] outputs;
    logic [35:0] data_outputs;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit expected_bvalid;
    bit expected_rvalid;
    register_event e;
    int position;
    bit axi_edge;

    axi_edge = axi_phase;
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, 2'b00};
    data_outputs = {s_axi_rdata, s_axi_rresp, s_axi_bresp};

    // take the read data snapshot one edge after the data is taken
    if (read_active != null) begin
      if (slave_ar_held && !read_active.snapshot_taken && cycle == slave_ar_edge + 3) begin
        snapshot_read(read_active, slave_ar_edge + 2);
      end
    end

    if (axi_judged && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("register port control output unknown after reset");
    end

    if (axi_edge && axi_judged && axi_previous_judged && !axi_in_reset) begin
      if (outputs !== axi_previous || data_outputs !== axi_previous_data) begin
        fail("register port output changed between axi_clk edges");
      end
    end
    axi_previous = outputs;
    axi_previous_data = data_outputs;
    axi_previous_judged = axi_judged;

    // values sampled at an edge belong to the clk cycle before it, so the check
    // starts with the cycle after the first axi_clk edge that samples the reset
    if (axi_in_reset && axi_judged && cycle > axi_reset_first) begin
      if (outputs[6:2] !== 5'b0) begin
        fail($sformatf("register port ready or valid %b high while s_axi_aresetn is low, %0d edges after it was first sampled low",
                       outputs[6:2], cycle - axi_reset_first));
      end
    end
    if (!axi_edge) return;

    if (!s_axi_aresetn) begin
      if (!axi_in_reset) begin
        axi_in_reset = 1'b1;
        axi_low_count = 0;
        axi_reset_first = cycle;
      end
      if (axi_low_count == 0) begin
        abort_axi();
        position = 0;
        while (position < pending_events.size()) begin
          if (!pending_events[position].reset && pending_events[position].stamp >= cycle) begin
            pending_events.delete(position);
          end else begin
            position++;
          end
        end
      end
      axi_low_count++;
      if (axi_low_count == 2) begin
        e = new();
        e.stamp = cycle;
        e.reset = 1'b1;
        schedule_event(e);
      end
      return;
    end
    if (axi_in_reset) begin
      axi_in_reset = 1'b0;
      axi_release = cycle;
      ready_strict_from = cycle + 10;
      axi_judged = 1'b1;
    end

    // outputs against the slave's state after the previous axi_clk edge
    expected_bvalid = slave_aw_held && slave_w_held && cycle >= slave_both_edge + 4;
    expected_rvalid = slave_ar_held && cycle >= slave_ar_edge + 4;
    if (cycle >= ready_strict_from) begin
      if (s_axi_awready !== !slave_aw_held) fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if (s_axi_wready !== !slave_w_held) fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if (s_axi_arready !== !slave_ar_held) fail($sformatf("s_axi_arready is %b", s_axi_arready));
    end
    if (s_axi_bvalid !== expected_bvalid) fail($sformatf("s_axi_bvalid is %b, expected %b", s_axi_bvalid, expected_bvalid));
    if (s_axi_rvalid !== expected_rvalid) fail($sformatf("s_axi_rvalid is %b, expected %b", s_axi_rvalid, expected_rvalid));
    if (s_axi_bvalid && expected_bvalid && write_active != null) begin
      if (s_axi_bresp !== write_active.expected_resp) begin
        fail($sformatf("write to %03x answers %0d, expected %0d", write_active.addr, s_axi_bresp,
                       write_active.expected_resp));
      end
    end
    if (s_axi_rvalid && expected_rvalid && read_active != null) check_read_data(read_active);

    // handshakes
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    r_handshake = s_axi_rvalid && s_axi_rready;

    if (b_handshake && write_active != null) begin
      write_active.resp = s_axi_bresp;
      write_active.done = 1'b1;
      writes_done++;
      write_active = null;
      slave_aw_held = 1'b0;
      slave_w_held = 1'b0;
    end
    if (r_handshake && read_active != null) begin
      read_active.resp = s_axi_rresp;
      read_active.rdata = s_axi_rdata;
      read_active.done = 1'b1;
      reads_done++;
      read_active = null;
      slave_ar_held = 1'b0;
    end
    if (aw_handshake && write_active != null) begin
      write_active.addr_done = 1'b1;
      write_active.addr_edge = cycle;
      slave_aw_held = 1'b1;
    end
    if (w_handshake && write_active != null) begin
      write_active.data_done = 1'b1;
      slave_w_held = 1'b1;
    end
    if ((aw_handshake || w_handshake) && slave_aw_held && slave_w_held) begin
      slave_both_edge = cycle;
      write_done_edges.push_back(cycle + 2);
      if (is_writable(write_active.addr)) begin
        e = new();
        e.stamp = cycle + 2;
        e.reset = 1'b0;
        e.addr = write_active.addr;
        e.data = write_active.data;
        e.strb = write_active.strb;
        schedule_event(e);
      end
    end
    if (ar_handshake && read_active != null) begin
      read_active.addr_done = 1'b1;
      read_active.addr_edge = cycle;
      slave_ar_held = 1'b1;
      slave_ar_edge = cycle;
    end

    // master waits count axi_clk cycles
    if (write_active != null) begin
      if (write_active.addr_wait > 0) write_active.addr_wait--;
      if (write_active.data_wait > 0) write_active.data_wait--;
      if (write_active.addr_done && write_active.data_done && write_active.response_wait > 0 && s_axi_bvalid) begin
        write_active.response_wait--;
      end
    end
    if (read_active != null) begin
      if (read_active.addr_wait > 0) read_active.addr_wait--;
      if (read_active.addr_done && read_active.response_wait > 0 && s_axi_rvalid) read_active.response_wait--;
    end
  endfunction

  // clocked monitor
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_low_edge = cycle;
        core_mid_run = 1'b1;
        if (trace) $display("TRACE %0d rst_n low", cycle);
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release = cycle;
      core_judged = 1'b1;
      if (trace) $display("TRACE %0d rst_n high", cycle);
    end

    monitor_hits();
    monitor_pairs();
    if (core_in_reset && cycle == core_low_edge) clear_core_state();
    if (core_in_reset && cycle == core_low_edge + CORE_RESET_EDGES) begin
      // a pair cut short by the reset ends without its end-of-pair record, and maybe without an extension
      draining.delete();
      open_tag = -1;
      extension_tag = -1;
    end
    pairs_in_history[(cycle - 1) % HISTORY] = pairs_in_count;
    pairs_out_history[cycle % HISTORY] = pairs_out_count;
    monitor_axi();
    apply_events(cycle - 1);

    if (cycle >= max_cycles && !finishing) begin
      fail($sformatf("watchdog: run stopped after %0d cycles", cycle));
      finish_run();
    end
    if (errors >= MAX_ERRORS && !finishing) finish_run();
    -> sampled;
  end

  // drivers, all changes at the falling edge
  always @(negedge clk) begin
    int next_edge;
    bit core_low_next;
    next_edge = cycle + 1;

    core_low_next = core_reset_remaining > 0;
    if (core_low_next) begin
      core_reset_remaining--;
      if (core_reset_remaining == 0) core_release_driven = next_edge + 1;
    end
    rst_n <= !core_low_next;
    if (axi_reset_remaining > 0) begin
      s_axi_aresetn <= 1'b0;
      axi_reset_remaining--;
    end else begin
      s_axi_aresetn <= 1'b1;
    end
    axi_phase <= next_edge % 2 == 0;

    drive_seeder(next_edge, core_low_next);
    pair_ready <= !ready_force_low && below(100) < ready_percent;
    if (cycle % 2 == 0) drive_axi(next_edge);
  end

  function automatic void drive_seeder(int next_edge, bit in_reset);
    pair_item pair;
    bit send;
    logic [143:0] junk;
    logic [63:0] noise;

    driven_pair = null;
    noise = random64();
    junk = {noise[15:0], random64(), random64()};
    if (in_reset || (core_mid_run && next_edge <= core_release_driven + 25)) begin
      hit_valid <= garbage_beats ? below(2) == 1 : 1'b0;
      hit_data <= garbage_beats ? junk : hit_data;
      return;
    end
    send = seeder_on && seeder_queue.size() > 0 && credit_usable.size() > 0 && credit_usable[0] <= next_edge
        && below(100) < seeder_percent;
    if (send) begin
      pair = seeder_queue[0];
      void'(credit_usable.pop_front());
      hit_valid <= 1'b1;
      hit_data <= pair.beats[pair.beats_driven];
      driven_pair = pair;
      driven_index = pair.beats_driven;
      pair.beats_driven++;
      if (pair.beats_driven == pair.beats.size()) void'(seeder_queue.pop_front());
    end else begin
      hit_valid <= 1'b0;
      if (junk_idle) hit_data <= junk;
    end
  endfunction

  function automatic void drive_axi(int next_edge);
    if (axi_in_reset) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      return;
    end
    if (write_active == null && write_queue.size() > 0) begin
      write_active = write_queue.pop_front();
      write_active.request_edge = next_edge + 1;
      write_active.expected_resp = is_writable(write_active.addr) ? OKAY : SLVERR;
    end
    if (read_active == null && read_queue.size() > 0) begin
      read_active = read_queue.pop_front();
      read_active.request_edge = next_edge + 1;
    end
    if (write_active != null) begin
      s_axi_awvalid <= !write_active.addr_done && write_active.addr_wait == 0;
      s_axi_awaddr <= write_active.addr;
      s_axi_wvalid <= !write_active.data_done && write_active.data_wait == 0;
      s_axi_wdata <= write_active.data;
      s_axi_wstrb <= write_active.strb;
      s_axi_bready <= write_active.addr_done && write_active.data_done && write_active.response_wait == 0;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end
    if (read_active != null) begin
      s_axi_arvalid <= !read_active.addr_done && read_active.addr_wait == 0;
      s_axi_araddr <= read_active.addr;
      s_axi_rready <= read_active.addr_done && read_active.response_wait == 0;
    end else begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
  endfunction

  // clock period from +period_ns, so the delay is not a constant for lint
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // register access
  function automatic axi_op new_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                      int addr_wait = 0, int data_wait = 0, int response_wait = 0);
    axi_op op;
    op = new();
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.addr_wait = addr_wait;
    op.data_wait = data_wait;
    op.response_wait = response_wait;
    return op;
  endfunction

  function automatic axi_op new_read(logic [11:0] addr, int addr_wait = 0, int response_wait = 0);
    axi_op op;
    op = new();
    op.write = 1'b0;
    op.addr = addr;
    op.addr_wait = addr_wait;
    op.response_wait = response_wait;
    return op;
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(sampled);
  endtask

  task automatic start_op(axi_op op);
    if (op.write) write_queue.push_back(op);
    else read_queue.push_back(op);
  endtask

  task automatic finish_op(axi_op op);
    while (!op.done && !op.lost) step();
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_op op;
    op = new_write(addr, data, strb);
    start_op(op);
    finish_op(op);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    axi_op op;
    op = new_read(addr);
    start_op(op);
    finish_op(op);
    data = op.rdata;
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== value) fail($sformatf("register %03x reads %08x, expected %08x", addr, data, value));
  endtask

  task automatic write_settings(settings_t s);
    if (32'(s.gap) != reg_gap) write_register(ADDR_GAP, 32'(s.gap));
    if (32'(s.insert_min) != reg_insert_min) write_register(ADDR_INSERT_MIN, 32'(s.insert_min));
    if (32'(s.insert_max) != reg_insert_max) write_register(ADDR_INSERT_MAX, 32'(s.insert_max));
    if (32'(s.orientation) != reg_orientation) write_register(ADDR_ORIENTATION, 32'(s.orientation));
    if (32'(s.enable) != reg_control) write_register(ADDR_CONTROL, 32'(s.enable));
  endtask

  // pairs
  function automatic logic [63:0] make_hit(longint position, int offset, int length, int strand, bit junk);
    logic [63:0] hit;
    logic [63:0] noise;
    noise = random64();
    hit = '0;
    hit[31:0] = position[31:0];
    hit[47:32] = offset[15:0];
    hit[55:48] = length[7:0];
    hit[56] = strand[0];
    if (junk) hit[63:57] = noise[6:0];
    return hit;
  endfunction

  function automatic void shuffle(pair_item pair, int mate);
    logic [63:0] hits[$];
    logic [63:0] swap;
    int j;
    hits = mate == 0 ? pair.hits0 : pair.hits1;
    for (int i = hits.size() - 1; i > 0; i--) begin
      j = below(i + 1);
      swap = hits[i];
      hits[i] = hits[j];
      hits[j] = swap;
    end
    if (mate == 0) pair.hits0 = hits;
    else pair.hits1 = hits;
  endfunction

  function automatic void add_beats(pair_item pair, int mate, logic [63:0] hits[$]);
    int position;
    int first;
    bit use0;
    bit use1;
    logic [143:0] beat;
    position = 0;
    first = pair.beats.size();
    while (position < hits.size()) begin
      case (pair.slot_mode)
        0: begin
          use0 = 1'b1;
          use1 = position + 1 < hits.size();
        end
        1: begin
          use0 = 1'b0;
          use1 = 1'b0;
          if (below(10) != 0) begin
            if (below(2) == 0) use0 = 1'b1;
            else use1 = 1'b1;
          end
        end
        default: begin
          use0 = below(2) == 1;
          use1 = below(2) == 1;
          if (use0 && use1 && position + 1 >= hits.size()) use1 = 1'b0;
        end
      endcase
      beat = '0;
      if (pair.junk) beat[127:0] = {random64(), random64()};
      if (use0) begin
        beat[63:0] = hits[position];
        position++;
      end
      if (use1) begin
        beat[127:64] = hits[position];
        position++;
      end
      beat[135:128] = pair.tag;
      beat[136] = mate[0];
      beat[137] = use0;
      beat[138] = use1;
      pair.beats.push_back(beat);
    end
    if (pair.beats.size() == first) begin
      beat = '0;
      if (pair.junk) beat[127:0] = {random64(), random64()};
      beat[135:128] = pair.tag;
      beat[136] = mate[0];
      pair.beats.push_back(beat);
    end
    pair.beats[pair.beats.size() - 1][139] = 1'b1;
    pair.beats[pair.beats.size() - 1][140] = mate == 1;
  endfunction

  int next_tag = 0;

  function automatic int free_tag();
    for (int k = 0; k < 256; k++) begin
      if (!by_tag.exists((next_tag + k) % 256)) return (next_tag + k) % 256;
    end
    return -1;
  endfunction

  task automatic enqueue(pair_item pair);
    int tag;
    if (pair.beats.size() == 0) begin
      tag = free_tag();
      while (tag < 0) begin
        step();
        tag = free_tag();
      end
      next_tag = (tag + 1) % 256;
      pair.tag = 8'(tag);
      add_beats(pair, 0, pair.hits0);
      add_beats(pair, 1, pair.hits1);
    end else begin
      while (by_tag.exists(int'(pair.tag))) step();
    end
    by_tag[int'(pair.tag)] = pair;
    seeder_queue.push_back(pair);
  endtask

  // chains of hits along one diagonal each
  function automatic void add_chain(pair_item pair, int mate, longint diagonal, int count, int strand, int step_max,
                                    bit junk, int read_low = 0);
    int offset;
    logic [63:0] hit;
    for (int h = 0; h < count; h++) begin
      offset = read_low + below(151);
      if (diagonal + longint'(offset) < 0) offset = int'(-diagonal) + below(20);
      hit = make_hit(diagonal + longint'(offset), offset, between(12, 32), strand, junk);
      if (mate == 0) pair.hits0.push_back(hit);
      else pair.hits1.push_back(hit);
      diagonal += longint'(below(step_max + 1));
    end
  endfunction

  function automatic pair_item structured_pair(int hits_per_mate, int chains);
    pair_item pair;
    longint base;
    longint anchor;
    int strand;
    int count;
    pair = new();
    base = longint'(below(1 << 30)) + 64'd1_000_000;
    for (int c = 0; c < chains; c++) begin
      anchor = base + longint'(c) * 64'd4_000_000 + longint'(below(1_000_000));
      strand = below(2);
      count = hits_per_mate / chains + (c < hits_per_mate % chains ? 1 : 0);
      add_chain(pair, 0, anchor, count, strand, 8, 1'b0);
      add_chain(pair, 1, anchor + longint'(between(300, 600)), count, below(8) == 0 ? strand : 1 - strand, 8,
                1'b0);
    end
    shuffle(pair, 0);
    shuffle(pair, 1);
    pair.slot_mode = 0;
    return pair;
  endfunction

  // least read offset of a chain, at times near the top so that the read end wraps in 17 bits
  function automatic int random_read_low();
    case (below(4))
      0: return 0;
      1: return 65385 - below(40);
      default: return below(65385);
    endcase
  endfunction

  function automatic pair_item random_pair(int max_hits);
    pair_item pair;
    longint anchors[10];
    int strands[10];
    int partner_strands[10];
    longint offsets[10];
    int read_low0[10];
    int read_low1[10];
    int chains;
    int count;
    int a;
    int place;
    bit long_chains;
    pair = new();
    long_chains = below(8) == 0;
    chains = long_chains ? 1 : between(1, 10);
    place = below(10);
    for (int c = 0; c < chains; c++) begin
      if (place == 0) anchors[c] = longint'(below(400)) - 200;
      else if (place == 1) anchors[c] = 64'h1_0000_0000 - longint'(below(6000));
      else anchors[c] = longint'(below(1 << 30)) * 4;
      strands[c] = below(2);
      partner_strands[c] = below(5) == 0 ? strands[c] : 1 - strands[c];
      offsets[c] = longint'(between(-200, 1200));
      read_low0[c] = random_read_low();
      read_low1[c] = random_read_low();
    end

    // now and then up to 128 hits in one chain, so that the hit counts reach their top bits
    count = long_chains ? (below(3) == 0 ? 128 : between(60, 128)) : below(max_hits + 1);
    for (int h = 0; h < count; h++) begin
      a = below(chains);
      add_chain(pair, 0, anchors[a] + longint'(below(long_chains ? 8 : 60)), 1, strands[a], 0, 1'b1, read_low0[a]);
    end
    count = long_chains ? (below(3) == 0 ? 128 : between(60, 128)) : below(max_hits + 1);
    for (int h = 0; h < count; h++) begin
      a = below(chains);
      add_chain(pair, 1, anchors[a] + offsets[a] + longint'(below(long_chains ? 8 : 60)), 1, partner_strands[a], 0,
                1'b1, read_low1[a]);
    end
    pair.slot_mode = below(10) < 5 ? 0 : below(2) + 1;
    pair.junk = 1'b1;
    return pair;
  endfunction

  // 32 hits per mate in eight chains, or in one, arriving in a chosen order
  function automatic pair_item shaped_pair(int shape);
    pair_item pair;
    longint base;
    longint diagonal[8];
    int strand[8];
    int chain;
    int position;
    int offset;
    logic [63:0] hit;
    pair = new();
    base = longint'(below(1 << 30)) + 64'd1_000_000;
    for (int c = 0; c < 8; c++) begin
      diagonal[c] = base + longint'(c) * 64'd50_000;
      strand[c] = shape == 6 ? c % 2 : below(2);
    end
    for (int mate = 0; mate < 2; mate++) begin
      for (int k = 0; k < 32; k++) begin
        case (shape)
          0: begin
            chain = k / 4;
            position = k % 4;
          end
          1: begin
            chain = 7 - k / 4;
            position = 3 - k % 4;
          end
          2: begin
            chain = 0;
            position = k;
          end
          3, 6: begin
            chain = k % 8;
            position = k / 8;
          end
          4: begin
            chain = k / 4;
            position = 3 - k % 4;
          end
          5: begin
            chain = below(8);
            position = below(4);
          end
          default: begin
            chain = 7 - k % 8;
            position = 3 - k / 8;
          end
        endcase
        offset = 10 + position;
        hit = make_hit(diagonal[chain] + longint'(mate) * 64'd400 + longint'(3 * position) + longint'(offset), offset,
                       between(12, 32), mate == 0 ? strand[chain] : 1 - strand[chain], 1'b0);
        if (mate == 0) pair.hits0.push_back(hit);
        else pair.hits1.push_back(hit);
      end
    end
    pair.slot_mode = 0;
    return pair;
  endfunction

  function automatic pair_item pair_of(int kind);
    case (kind)
      KIND_WORKLOAD: return structured_pair(32, 8);
      KIND_PAIRING16: return structured_pair(32, 16);
      KIND_SHAPED: return shaped_pair(below(8));
      default: return random_pair(48);
    endcase
  endfunction

  task automatic feed(int count, int kind, int ahead = 3);
    for (int k = 0; k < count; k++) begin
      while (seeder_queue.size() >= ahead) step();
      enqueue(pair_of(kind));
    end
  endtask

  task automatic enqueue_many(int count, int kind);
    for (int k = 0; k < count; k++) enqueue(pair_of(kind));
  endtask

  task automatic wait_sent();
    while (seeder_queue.size() > 0) step();
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while ((seeder_queue.size() > 0 || by_tag.size() > 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d pairs still without their records", by_tag.size()));
    step(40);
  endtask

  task automatic wait_started(pair_item pair);
    while (!pair.started) step();
  endtask

  task automatic core_reset(int length = 16);
    core_reset_remaining = length;
    step(length);
  endtask

  // resets are requested after one edge and driven from the next falling edge
  task automatic align_phase(bit axi_edge_first);
    while (((cycle + 1) % 2 == 0) != axi_edge_first) step();
  endtask

  task automatic axi_reset(int axi_cycles = 4);
    axi_reset_remaining = 2 * axi_cycles;
    step(2 * axi_cycles);
  endtask

  task automatic wait_initial_credits();
    while (core_in_reset || cycle < core_release + 37) step();
  endtask

  // counters after the block has gone quiet
  task automatic check_quiet_counters();
    logic [31:0] data;
    longint hits_sum;
    longint chains_sum;
    expect_register(ADDR_STATUS, 32'h0000_000F);
    expect_register(ADDR_PAIRS_IN, 32'(pairs_in_count));
    expect_register(ADDR_PAIRS_OUT, 32'(pairs_out_count));
    hits_sum = 0;
    chains_sum = 0;
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_HITS_DROPPED + 12'(4 * k), data);
      hits_sum += longint'(data);
      read_register(ADDR_CHAINS_DROPPED + 12'(4 * k), data);
      chains_sum += longint'(data);
    end
    if (hits_sum != longint'(hits_dropped_total)) begin
      fail($sformatf("HITS_DROPPED sum %0d, expected %0d", hits_sum, hits_dropped_total));
    end
    if (chains_sum != longint'(chains_dropped_total)) begin
      fail($sformatf("CHAINS_DROPPED sum %0d, expected %0d", chains_sum, chains_dropped_total));
    end
  endtask

  // one lane per pair in strict rotation, from a start lane the bench does not assume
  task automatic check_lane_counters();
    logic [31:0] hits_read[4];
    logic [31:0] chains_read[4];
    longint hits_lane[4];
    longint chains_lane[4];
    bit found;
    int lane;
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_HITS_DROPPED + 12'(4 * k), hits_read[k]);
      read_register(ADDR_CHAINS_DROPPED + 12'(4 * k), chains_read[k]);
    end
    found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      foreach (hits_lane[k]) begin
        hits_lane[k] = 0;
        chains_lane[k] = 0;
      end
      foreach (started_pairs[i]) begin
        lane = (s + started_pairs[i].start_order) % 4;
        hits_lane[lane] += longint'(started_pairs[i].hits_dropped);
        chains_lane[lane] += longint'(started_pairs[i].chains_dropped[0]);
      end
      if (hits_lane[0] == longint'(hits_read[0]) && hits_lane[1] == longint'(hits_read[1])
          && hits_lane[2] == longint'(hits_read[2]) && hits_lane[3] == longint'(hits_read[3])
          && chains_lane[0] == longint'(chains_read[0]) && chains_lane[1] == longint'(chains_read[1])
          && chains_lane[2] == longint'(chains_read[2]) && chains_lane[3] == longint'(chains_read[3])) begin
        found = 1'b1;
      end
    end
    $display("INFO lane counters hits %0d %0d %0d %0d chains %0d %0d %0d %0d", hits_read[0], hits_read[1],
             hits_read[2], hits_read[3], chains_read[0], chains_read[1], chains_read[2], chains_read[3]);
    if (!found) fail("HITS_DROPPED and CHAINS_DROPPED do not follow the lanes of the pairs");
  endtask

  task automatic check_settings_registers(settings_t s);
    expect_register(ADDR_CONTROL, 32'(s.enable));
    expect_register(ADDR_GAP, 32'(s.gap));
    expect_register(ADDR_INSERT_MIN, 32'(s.insert_min));
    expect_register(ADDR_INSERT_MAX, 32'(s.insert_max));
    expect_register(ADDR_ORIENTATION, 32'(s.orientation));
  endtask

  function automatic settings_t random_settings();
    settings_t s;
    int choice;
    choice = below(5);
    s.enable = 1'b1;
    s.gap = choice == 0 ? 16'd0 : choice == 1 ? 16'd4 : choice == 2 ? 16'd16 : choice == 3 ? 16'd40 : 16'hFFFF;
    s.insert_min = 16'(below(400));
    s.insert_max = 16'(between(300, 1500));
    s.orientation = 4'(below(16));
    return s;
  endfunction

  bit writer_on = 1'b0;
  int writer_spacing = 150;
  bit writer_control = 1'b0;

  task automatic settings_writer();
    logic [11:0] addresses[5];
    logic [11:0] addr;
    logic [31:0] data;
    settings_t s;
    axi_op op;
    addresses = '{ADDR_GAP, ADDR_INSERT_MIN, ADDR_INSERT_MAX, ADDR_ORIENTATION, ADDR_CONTROL};
    while (writer_on) begin
      step(between(writer_spacing / 2, writer_spacing * 3 / 2));
      if (!writer_on) break;
      s = random_settings();
      addr = addresses[below(writer_control ? 5 : 4)];
      case (addr)
        ADDR_GAP: data = 32'(s.gap) | (32'(below(1 << 16)) << 16);
        ADDR_INSERT_MIN: data = 32'(s.insert_min);
        ADDR_INSERT_MAX: data = 32'(s.insert_max);
        ADDR_ORIENTATION: data = 32'(s.orientation) | 32'hFFF0_0000;
        default: data = reg_control[0] ? 32'h0 : 32'h1;
      endcase
      op = new_write(addr, data, below(4) == 0 ? 4'(below(16)) : 4'hF, below(3), below(3), below(3));
      start_op(op);
      finish_op(op);
      if (addr == ADDR_CONTROL && !data[0]) begin
        step(between(20, 200));
        op = new_write(ADDR_CONTROL, 32'h1);
        start_op(op);
        finish_op(op);
      end
    end
  endtask

  bit reader_on = 1'b0;

  task automatic register_reader();
    logic [11:0] addresses[8];
    axi_op op;
    addresses = '{ADDR_ID, ADDR_GAP, ADDR_INSERT_MAX, ADDR_PAIRS_IN, ADDR_PAIRS_OUT, ADDR_STATUS, ADDR_ORIENTATION,
                  12'h018};
    while (reader_on) begin
      step(between(5, 60));
      op = new_read(addresses[below(8)], below(2), below(3));
      start_op(op);
      finish_op(op);
    end
  endtask

  // tests
  task automatic measure_rate(int kind, int warm, int measured, string figure);
    pair_item pairs[$];
    pair_item pair;
    real rate;
    for (int k = 0; k < warm + measured + 8; k++) begin
      while (seeder_queue.size() >= 3) step();
      pair = pair_of(kind);
      pairs.push_back(pair);
      enqueue(pair);
    end
    wait_quiet();
    rate = real'(pairs[warm + measured].first_sample - pairs[warm].first_sample) / real'(measured);
    $display("FIGURE %s %.2f", figure, rate);
    if ((kind == KIND_WORKLOAD || kind == KIND_SHAPED) && rate > 32.0) begin
      fail($sformatf("%.2f cycles per pair, above 32", rate));
    end
  endtask

  task automatic test_workload();
    seeder_loop = 7;
    ready_percent = 100;
    measure_rate(KIND_WORKLOAD, 16, 64, "cycles_per_pair");
    measure_rate(KIND_SHAPED, 8, 48, "cycles_per_pair_shapes");
    check_quiet_counters();
  endtask

  task automatic test_pairing16();
    seeder_loop = 7;
    ready_percent = 100;
    measure_rate(KIND_PAIRING16, 8, 32, "cycles_per_pair16");
    check_quiet_counters();
  endtask

  task automatic test_random();
    seeder_loop = between(1, 12);
    seeder_percent = below(3) == 0 ? 100 : between(30, 100);
    ready_percent = below(4) == 0 ? 100 : between(10, 100);
    junk_idle = 1'b1;
    $display("INFO seeder loop %0d, seeder rate %0d%%, pair_ready rate %0d%%", seeder_loop, seeder_percent,
             ready_percent);
    writer_on = 1'b1;
    writer_control = 1'b1;
    writer_spacing = 200;
    reader_on = 1'b1;
    fork
      settings_writer();
      register_reader();
    join_none
    feed(150, KIND_RANDOM, 4);
    writer_on = 1'b0;
    reader_on = 1'b0;
    wait_quiet();
    check_quiet_counters();
  endtask

  task automatic serial_pair(pair_item pair);
    logic [31:0] status;
    enqueue(pair);
    wait_quiet();
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0000_000F) fail($sformatf("STATUS reads %08x with the block idle", status));
  endtask

  task automatic test_limits();
    pair_item pair;
    seeder_loop = 7;
    ready_percent = 100;

    // 128 hits per mate in single-hit beats
    pair = new();
    for (int k = 0; k < 128; k++) pair.hits0.push_back(make_hit(64'd2000 + 3 * k, k % 150, 25, 0, 1'b0));
    for (int k = 0; k < 128; k++) pair.hits1.push_back(make_hit(64'd2300 + 4 * k, k % 150, 31, 1, 1'b0));
    pair.slot_mode = 1;
    serial_pair(pair);

    // 128 hits on one diagonal, full score
    pair = new();
    for (int k = 0; k < 128; k++) pair.hits0.push_back(make_hit(64'd1000, 0, 255, 0, 1'b0));
    for (int k = 0; k < 128; k++) pair.hits1.push_back(make_hit(64'd1100, 0, 255, 1, 1'b0));
    serial_pair(pair);

    // 129 hits in mate 0, single hits and empty beats
    pair = new();
    for (int k = 0; k < 129; k++) pair.hits0.push_back(make_hit(64'd5000 * k, 0, 20, k % 2, 1'b0));
    pair.hits1.push_back(make_hit(64'd300, 0, 20, 1, 1'b0));
    pair.slot_mode = 2;
    serial_pair(pair);

    // 200 hits in mate 1, all in separate chains
    pair = new();
    for (int k = 0; k < 10; k++) pair.hits0.push_back(make_hit(64'd1000 * k, 0, 20, 0, 1'b0));
    for (int k = 0; k < 200; k++) pair.hits1.push_back(make_hit(64'd1000 * k + 500, 0, 20, 1, 1'b0));
    shuffle(pair, 1);
    serial_pair(pair);

    // 70 chains in mate 0, exactly 64 in mate 1
    pair = new();
    for (int k = 0; k < 70; k++) pair.hits0.push_back(make_hit(64'd100_000 * k + 7, 0, 20, k % 3 == 0 ? 1 : 0, 1'b0));
    for (int k = 0; k < 64; k++) pair.hits1.push_back(make_hit(64'd100_000 * k + 407, 0, 20, 1, 1'b0));
    shuffle(pair, 0);
    serial_pair(pair);

    // 100 and 65 chains, two hits each where possible
    pair = new();
    for (int k = 0; k < 100; k++) pair.hits0.push_back(make_hit(64'd50_000 * k, 5, 30, 0, 1'b0));
    for (int k = 0; k < 28; k++) pair.hits0.push_back(make_hit(64'd50_000 * k + 10, 5, 30, 0, 1'b0));
    for (int k = 0; k < 65; k++) pair.hits1.push_back(make_hit(64'd50_000 * k + 600, 0, 18, 1, 1'b0));
    shuffle(pair, 0);
    shuffle(pair, 1);
    serial_pair(pair);

    // empty mates
    pair = new();
    add_chain(pair, 1, 64'd7000, 3, 1, 4, 1'b0);
    add_chain(pair, 1, 64'd9000, 2, 0, 4, 1'b0);
    serial_pair(pair);
    pair = new();
    add_chain(pair, 0, 64'd7000, 3, 0, 4, 1'b0);
    add_chain(pair, 0, 64'd12000, 4, 1, 4, 1'b0);
    serial_pair(pair);
    pair = new();
    serial_pair(pair);
    pair = new();
    pair.slot_mode = 1;
    pair.junk = 1'b1;
    pair.hits1.push_back(make_hit(64'd4000, 3, 22, 1, 1'b1));
    serial_pair(pair);

    // one hit per mate
    pair = new();
    pair.hits0.push_back(make_hit(64'd1000, 0, 20, 0, 1'b0));
    pair.hits1.push_back(make_hit(64'd1300, 0, 20, 1, 1'b0));
    serial_pair(pair);
    pair = new();
    pair.hits0.push_back(make_hit(64'd1000, 0, 20, 0, 1'b0));
    pair.hits1.push_back(make_hit(64'd1300, 0, 20, 0, 1'b0));
    serial_pair(pair);

    // 100 and 120 hits, so that the last merge pass joins a run of 64 with a shorter run of over 32
    pair = new();
    for (int k = 0; k < 50; k++) begin
      pair.hits0.push_back(make_hit(64'd40_000 * k + 64'd900, 7, 24, k % 4 == 1 ? 1 : 0, 1'b0));
      pair.hits0.push_back(make_hit(64'd40_000 * k + 64'd911, 12, 21, k % 4 == 1 ? 1 : 0, 1'b0));
    end
    for (int k = 0; k < 60; k++) begin
      pair.hits1.push_back(make_hit(64'd40_000 * k + 64'd1300, 3, 19, k % 4 == 0 ? 0 : 1, 1'b0));
      pair.hits1.push_back(make_hit(64'd40_000 * k + 64'd1305, 3, 19, k % 4 == 0 ? 0 : 1, 1'b0));
    end
    shuffle(pair, 0);
    shuffle(pair, 1);
    serial_pair(pair);

    // 128 hits, 64 chains of two, single-hit beats
    pair = new();
    for (int k = 0; k < 64; k++) begin
      pair.hits0.push_back(make_hit(64'd30_000 * k, 10, 20, k % 2, 1'b1));
      pair.hits0.push_back(make_hit(64'd30_000 * k + 9, 2, 20, k % 2, 1'b1));
      pair.hits1.push_back(make_hit(64'd30_000 * k + 250, 10, 20, 1 - k % 2, 1'b1));
      pair.hits1.push_back(make_hit(64'd30_000 * k + 300, 0, 20, 1 - k % 2, 1'b1));
    end
    shuffle(pair, 0);
    shuffle(pair, 1);
    pair.slot_mode = 1;
    pair.junk = 1'b1;
    serial_pair(pair);

    // eight mate-0 chains with one partner, mate-1 chain 1, and three mate-1 rescues
    pair = new();
    for (int k = 0; k < 8; k++) pair.hits0.push_back(make_hit(64'd1000 + 64'(40 * k), 3 * k, 20 + k, 0, 1'b0));
    pair.hits1.push_back(make_hit(64'd90_000, 0, 20, 1, 1'b0));
    pair.hits1.push_back(make_hit(64'd1400, 0, 30, 1, 1'b0));
    pair.hits1.push_back(make_hit(64'd1450, 5, 60, 1, 1'b0));
    pair.hits1.push_back(make_hit(64'd200_000, 0, 20, 1, 1'b0));
    shuffle(pair, 0);
    shuffle(pair, 1);
    serial_pair(pair);
    expect_shape(pair, 8, 1, 2 * 8 + 4);

    // hit counts 85 and 127, then 42 and 128, with read extents across the 16 bits
    pair = new();
    for (int k = 0; k < 85; k++) pair.hits0.push_back(make_hit(64'd100_000 + 64'(k), 32'hA5A5 + k, 32 + k % 7, 0, 1'b0));
    for (int k = 0; k < 127; k++) pair.hits1.push_back(make_hit(64'd100_300 + 64'(2 * k), 32'h5A5A + k, 17, 1, 1'b0));
    shuffle(pair, 0);
    shuffle(pair, 1);
    pair.slot_mode = 2;
    serial_pair(pair);
    expect_shape(pair, 1, 0, 3);
    pair = new();
    for (int k = 0; k < 42; k++) pair.hits0.push_back(make_hit(64'd200_000 + 64'(k), 32'hFFD0 + k, 32, 1, 1'b0));
    for (int k = 0; k < 128; k++) pair.hits1.push_back(make_hit(64'd200_400 + 64'(k), 32'h0F0F + k, 18, 0, 1'b0));
    shuffle(pair, 0);
    shuffle(pair, 1);
    write_settings('{enable: 1'b1, gap: 16'd16, insert_min: 16'd100, insert_max: 16'd1000, orientation: 4'hF});
    serial_pair(pair);
    expect_shape(pair, 1, 0, 3);

    // one hit each at the top of the read, and a rescue of 128 hits with a high score and a wrapped read end
    pair = new();
    pair.hits0.push_back(make_hit(64'd1000, 32'hFFFF, 200, 0, 1'b0));
    pair.hits1.push_back(make_hit(64'd1300, 32'h8000, 20, 1, 1'b0));
    serial_pair(pair);
    expect_shape(pair, 1, 0, 3);
    pair = new();
    for (int k = 0; k < 128; k++) pair.hits1.push_back(make_hit(64'h2_0000 + 64'(k), 32'hFF80 + k, 200 + k % 56, 1, 1'b0));
    shuffle(pair, 1);
    write_settings('{enable: 1'b1, gap: 16'd16, insert_min: 16'h1234, insert_max: 16'h0FED, orientation: 4'h6});
    serial_pair(pair);
    expect_shape(pair, 0, 0, 2);
    write_settings(RESET_SETTINGS);

    check_lane_counters();
    check_quiet_counters();
  endtask

  // the stimulus itself: pair records with the given partner and the record count
  function automatic void expect_shape(pair_item pair, int pairs, int partner, int total);
    int found;
    found = 0;
    foreach (pair.expected0[k]) begin
      if (pair.expected0[k][127:126] == 2'd0 && int'(pair.expected0[k][111:106]) == partner) found++;
    end
    if (found != pairs || pair.expected0.size() != total) begin
      fail($sformatf("pair %02x gives %0d records with %0d pair records to chain %0d, planned %0d and %0d", pair.tag,
                     pair.expected0.size(), found, partner, total, pairs));
    end
  endfunction

  task automatic test_reset_core();
    settings_t kept;
    pair_item pair;
    int release_edge;
    axi_op op;

    kept = '{enable: 1'b1, gap: 16'd24, insert_min: 16'd150, insert_max: 16'd900, orientation: 4'h9};
    write_settings(kept);
    ready_percent = 70;
    garbage_beats = 1'b1;
    junk_idle = 1'b1;

    for (int round = 0; round < 3; round++) begin
      seeder_loop = round == 0 ? 1 : round == 1 ? 7 : between(2, 12);
      seeder_late = round == 0;

      // drops before the reset so that the counters hold something
      pair = new();
      for (int k = 0; k < 140; k++) pair.hits0.push_back(make_hit(64'd100_000 * k, 0, 20, 0, 1'b0));
      pair.hits1.push_back(make_hit(64'd400, 0, 20, 1, 1'b0));
      enqueue(pair);
      feed(between(6, 14), KIND_RANDOM, 3);
      step(between(1, 300));

      // a write that spans the reset, and a record waiting for pair_ready
      op = new_write(ADDR_GAP, 32'(kept.gap), 4'hF, 1, 2, 4);
      start_op(op);
      ready_force_low = round != 1;
      step(between(0, 8));
      core_reset_remaining = 16;
      step(1);
      ready_force_low = 1'b0;
      step(15);
      release_edge = cycle + 1;
      while (core_in_reset) step();
      if (core_release != release_edge) fail("rst_n released at an unexpected edge");
      enqueue_many(3, KIND_RANDOM);
      finish_op(op);
      if (op.lost || op.resp != OKAY) fail("register write lost across rst_n");

      // counters read zero after the reset
      expect_register(ADDR_PAIRS_IN, 32'h0);
      expect_register(ADDR_HITS_DROPPED, 32'h0);
      expect_register(ADDR_CHAINS_DROPPED, 32'h0);
      if (round == 0) begin
        while (cycle < core_release + 30) step();
        if (!first_beat_at_26) fail("no beat taken at R+26");
      end
      feed(between(4, 10), KIND_RANDOM, 3);
      check_settings_registers(kept);
      wait_quiet();
      check_quiet_counters();
      first_beat_at_26 = 1'b0;
    end
  endtask

  task automatic read_drop_sums(output longint hits, output longint chains);
    logic [31:0] data;
    hits = 0;
    chains = 0;
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_HITS_DROPPED + 12'(4 * k), data);
      hits += longint'(data);
      read_register(ADDR_CHAINS_DROPPED + 12'(4 * k), data);
      chains += longint'(data);
    end
  endtask

  task automatic test_reset_axi();
    axi_op write_lost;
    axi_op read_lost;
    axi_op write_after;
    axi_op read_after;
    settings_t changed;
    longint hits_before;
    longint chains_before;
    longint hits_after;
    longint chains_after;
    pair_item pair;

    ready_percent = 80;
    seeder_loop = 7;
    junk_idle = 1'b1;
    pair = new();
    for (int k = 0; k < 133; k++) pair.hits0.push_back(make_hit(64'd3000 * k, 0, 20, 0, 1'b0));
    enqueue(pair);
    wait_quiet();

    for (int round = 0; round < 4; round++) begin
      changed = random_settings();
      changed.enable = round != 2;
      write_settings(changed);
      enqueue_many(between(4, 8), KIND_WORKLOAD);
      step(between(1, 80));
      read_drop_sums(hits_before, chains_before);

      // requests in progress at the reset: a write missing its data and a read waiting for rready
      write_lost = new_write(ADDR_INSERT_MIN, 32'h0000_0055, 4'hF, 0, 30, 0);
      read_lost = new_read(ADDR_GAP, 0, 30);
      start_op(write_lost);
      start_op(read_lost);
      step(between(6, 10));
      align_phase(round % 2 == 0);

      // requests queued now are asserted in the first cycle after the reset
      write_after = new_write(ADDR_INSERT_MAX, 32'h0000_0777);
      read_after = new_read(ADDR_ORIENTATION);
      axi_reset_remaining = 8;
      step(1);
      start_op(write_after);
      start_op(read_after);
      while (!axi_in_reset) step();
      while (axi_in_reset) step();
      if (!write_lost.lost || !read_lost.lost) begin
        fail($sformatf("a request in progress survived s_axi_aresetn: write %0d%0d%0d%0d read %0d%0d%0d",
                       write_lost.addr_done, write_lost.data_done, write_lost.done, write_lost.lost,
                       read_lost.addr_done, read_lost.done, read_lost.lost));
      end
      finish_op(write_after);
      finish_op(read_after);
      if (write_after.request_edge != axi_release + 2 || read_after.request_edge != axi_release + 2) begin
        fail("requests after s_axi_aresetn not asserted in its first cycle");
      end
      if (write_after.addr_edge > axi_release + 10 || read_after.addr_edge > axi_release + 10) begin
        fail("register port ready later than 4 axi_clk cycles after s_axi_aresetn");
      end
      if (read_after.rdata !== 32'h6) fail("ORIENTATION not back to its reset value");
      expect_register(ADDR_CONTROL, 32'h1);
      expect_register(ADDR_GAP, 32'd16);
      expect_register(ADDR_INSERT_MIN, 32'd100);
      expect_register(ADDR_INSERT_MAX, 32'h777);
      read_drop_sums(hits_after, chains_after);
      if (hits_after != hits_before || chains_after != chains_before) begin
        fail("drop counters changed over s_axi_aresetn");
      end
      write_register(ADDR_INSERT_MAX, 32'd1000);
      wait_quiet();
    end
    check_quiet_counters();
  endtask

  task automatic test_reset_axi_response();
    axi_op op;
    string names[5];
    string request;
    logic [4:0] outputs;
    logic waiting;
    int waited;

    names = '{"s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
    for (int round = 0; round < 2; round++) begin
      // a write, then a read, whose response waits for its ready
      request = round == 0 ? "write" : "read";
      if (round == 0) op = new_write(ADDR_GAP, 32'h0000_1234, 4'hF, 0, 0, 1000);
      else op = new_read(ADDR_INSERT_MAX, 0, 1000);
      start_op(op);
      waited = 0;
      while ((round == 0 ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < 100) begin
        step();
        waited++;
      end
      if (waited >= 100) fail($sformatf("%s response not valid after %0d cycles", request, waited));
      step(between(1, 6));
      align_phase(round == 0);

      // reset, first sampled at an axi_clk edge for the write and one clk edge earlier for the read
      // the response level is read at the falling edge before each edge, where no output changes
      axi_reset_remaining = 8;
      do begin
        @(negedge clk);
        waiting = round == 0 ? s_axi_bvalid : s_axi_rvalid;
        step();
      end while (!axi_in_reset);
      if (waiting !== 1'b1) fail($sformatf("%s response not waiting at the first axi_clk edge of s_axi_aresetn", request));

      // port outputs in the clk cycle after that edge
      @(negedge clk);
      outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      foreach (names[k]) begin
        if (outputs[4 - k] !== 1'b0) begin
          fail($sformatf("%s is %b in the clk cycle after the first axi_clk edge that samples s_axi_aresetn low, %s response waiting",
                         names[k], outputs[4 - k], request));
        end
      end

      // port after the release
      while (axi_in_reset) step();
      check_settings_registers(RESET_SETTINGS);
      write_register(ADDR_INSERT_MAX, 32'h0000_0777);
      expect_register(ADDR_INSERT_MAX, 32'h0000_0777);
    end
    write_register(ADDR_INSERT_MAX, 32'(RESET_SETTINGS.insert_max));
  endtask

  task automatic test_reset_both();
    ready_percent = 75;
    garbage_beats = 1'b1;
    junk_idle = 1'b1;
    for (int round = 0; round < 3; round++) begin
      seeder_loop = between(1, 10);
      write_settings(random_settings());
      feed(between(5, 12), round == 1 ? KIND_WORKLOAD : KIND_RANDOM, 3);
      step(between(1, 200));
      align_phase(round % 2 == 0);
      core_reset_remaining = 16;
      axi_reset_remaining = 8;
      step(16);
      while (core_in_reset || axi_in_reset) step();
      if (axi_release > core_release) fail("s_axi_aresetn released after rst_n");
      expect_register(ADDR_PAIRS_OUT, 32'h0);
      check_settings_registers(RESET_SETTINGS);
      feed(between(4, 8), KIND_RANDOM, 3);
      wait_quiet();
      check_quiet_counters();
    end
  endtask

  task automatic test_config();
    pair_item pairs[$];
    pair_item pair;
    settings_t old_settings;
    settings_t new_settings;
    pair_item probe;
    int coincident;
    int near;

    seeder_loop = 7;
    ready_percent = 100;
    old_settings = RESET_SETTINGS;
    new_settings = '{enable: 1'b1, gap: 16'd2, insert_min: 16'd420, insert_max: 16'd560, orientation: 4'h9};

    // pair p on a lane while its settings change, checked against its own copy
    for (int k = 0; k < 16; k++) begin
      while (seeder_queue.size() >= 3) step();
      pair = structured_pair(32, 8);
      pairs.push_back(pair);
      enqueue(pair);
      if (k == 9) begin
        wait_started(pairs[8]);
        write_register(ADDR_INSERT_MIN, 32'(new_settings.insert_min));
        write_register(ADDR_INSERT_MAX, 32'(new_settings.insert_max));
        write_register(ADDR_ORIENTATION, 32'(new_settings.orientation));
        write_register(ADDR_GAP, 32'(new_settings.gap));
      end
    end
    wait_quiet();
    if (pairs[8].settings[0] != old_settings) fail("pair p did not keep the settings of its first beat");
    if (pairs[12].settings[0] != new_settings) fail("pair q does not use the new settings");
    if (write_done_edges[write_done_edges.size() - 1] >= pairs[12].first_leave) begin
      fail("settings writes did not finish before pair q started");
    end
    probe = new();
    probe.beats = pairs[8].beats;
    probe.tag = pairs[8].tag;
    compute_expected(probe, 0, new_settings);
    if (probe.expected0 == pairs[8].expected0) fail("pair p gives the same records with the new settings");
    $display("INFO pair p left at %0d, settings written by %0d, pair q left at %0d", pairs[8].first_leave,
             write_done_edges[write_done_edges.size() - 1], pairs[12].first_leave);

    // writes timed to be done at the edge where the next pair leaves, or one edge before; pairs of
    // 31 and 32 beats give both parities, and a write is done two edges after its request is taken
    write_done_edges.delete();
    pairs.delete();
    for (int k = 0; k < 14; k++) begin
      pair = structured_pair(32, 8);
      if (k % 3 == 1) begin
        void'(pair.hits1.pop_back());
        void'(pair.hits1.pop_back());
      end
      pairs.push_back(pair);
    end
    fork
      foreach (pairs[k]) begin
        while (seeder_queue.size() >= 2) step();
        enqueue(pairs[k]);
      end
    join_none
    for (int k = 1; k + 1 < pairs.size(); k++) begin
      int target;
      logic [31:0] data;
      wait_started(pairs[k]);
      target = pairs[k].first_leave + pairs[k].beats.size();
      if (target % 2 != 0) target--;
      while (cycle < target - 4) step();
      data = k % 2 == 0 ? 32'd16 : 32'd3;
      start_op(new_write(k % 4 < 2 ? ADDR_GAP : ADDR_ORIENTATION, k % 4 < 2 ? data : 32'(4'h6 ^ 4'(k))));
    end
    wait_quiet();
    coincident = 0;
    near = 0;
    foreach (pairs[i]) begin
      foreach (write_done_edges[w]) begin
        if (write_done_edges[w] == pairs[i].first_leave) coincident++;
        if (write_done_edges[w] == pairs[i].first_leave - 1) near++;
      end
    end
    $display("INFO timed writes: %0d done at the edge where a pair left, %0d one edge before", coincident, near);
    if (coincident == 0 || near == 0) fail("timed writes missed the edges at which pairs left");
    write_settings(RESET_SETTINGS);

    // every setting register written at random edges under traffic
    write_done_edges.delete();
    writer_on = 1'b1;
    writer_control = 1'b1;
    writer_spacing = 12;
    fork
      settings_writer();
    join_none
    feed(60, KIND_WORKLOAD, 3);
    writer_on = 1'b0;
    wait_quiet();
    coincident = 0;
    near = 0;
    foreach (started_pairs[i]) begin
      foreach (write_done_edges[w]) begin
        if (write_done_edges[w] == started_pairs[i].first_leave) coincident++;
        if (write_done_edges[w] == started_pairs[i].first_leave - 1) near++;
      end
    end
    $display("INFO %0d writes, %0d done at the edge where a pair left, %0d one edge before", write_done_edges.size(),
             coincident, near);
    write_settings(RESET_SETTINGS);
    check_quiet_counters();
  endtask

  task automatic credit_run(int loop, int limit);
    int release_edge;
    seeder_loop = loop;
    ready_percent = 100;
    strict_latency_limit = limit;
    feed(12, KIND_WORKLOAD, 3);

    // stall every lane with enable low until the buffer stands full
    write_register(ADDR_CONTROL, 32'h0);
    enqueue_many(3, KIND_WORKLOAD);
    step(400);
    begin
      logic [31:0] status;
      read_register(ADDR_STATUS, status);
      if (status !== 32'h0000_00CF) fail($sformatf("STATUS reads %08x in the stall, expected 000000cf", status));
    end
    write_register(ADDR_CONTROL, 32'h1);
    release_edge = last_leave;
    while (last_leave == release_edge) step();
    strict_from = last_leave;
    feed(24, KIND_WORKLOAD, 3);
    wait_sent();
    strict_until = cycle;
    $display("INFO %0d beats after the stall, latency at most %0d", strict_beats, strict_latency_max);
    if (strict_beats < 300) fail("too few beats measured after the stall");

    // a stall from pair_ready, checked by the in-order rule only
    ready_force_low = 1'b1;
    enqueue_many(8, KIND_WORKLOAD);
    step(300);
    ready_force_low = 1'b0;
    enqueue_many(8, KIND_WORKLOAD);
    wait_quiet();
    check_quiet_counters();
  endtask

  task automatic test_credit7();
    credit_run(7, 5);
  endtask

  task automatic test_credit3();
    credit_run(3, 0);
    $display("FIGURE credit_latency_max %0d", strict_latency_max);
    if (strict_latency_max > 9) fail($sformatf("credit latency %0d after the stall, above 12 - 3", strict_latency_max));
  endtask

  task automatic test_registers();
    logic [11:0] writable[5];
    logic [31:0] masks[5];
    logic [11:0] read_only[12];
    logic [11:0] unmapped[8];
    logic [31:0] patterns[4];
    logic [31:0] data;
    axi_op write_op;
    axi_op read_op;
    pair_item pair;
    logic [31:0] previous_value;

    writable = '{ADDR_CONTROL, ADDR_GAP, ADDR_INSERT_MIN, ADDR_INSERT_MAX, ADDR_ORIENTATION};
    masks = '{32'h1, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hF};
    read_only = '{ADDR_ID, ADDR_PAIRS_IN, ADDR_PAIRS_OUT, ADDR_STATUS, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050,
                  12'h054, 12'h058, 12'h05C};
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'hFFC};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    check_settings_registers(RESET_SETTINGS);
    expect_register(ADDR_PAIRS_IN, 32'h0);
    expect_register(ADDR_PAIRS_OUT, 32'h0);
    expect_register(ADDR_STATUS, 32'h0000_000F);
    for (int k = 0; k < 8; k++) expect_register(ADDR_HITS_DROPPED + 12'(4 * k), 32'h0);

    // every writable register, masks and byte strobes
    foreach (writable[r]) begin
      foreach (patterns[p]) begin
        write_register(writable[r], patterns[p]);
        expect_register(writable[r], patterns[p] & masks[r]);
      end
      for (int strb = 0; strb < 16; strb++) begin
        write_register(writable[r], 32'h0);
        write_register(writable[r], 32'hFFFF_FFFF, 4'(strb));
        expect_register(writable[r], {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}} & masks[r]);
      end
      write_register(writable[r] | 12'h3, 32'h0000_0001);
      expect_register(writable[r] | 12'h2, 32'h0000_0001);
    end
    write_settings(RESET_SETTINGS);
    write_register(ADDR_GAP, 32'h0000_1234);

    // read-only and unmapped addresses
    foreach (read_only[r]) begin
      write_op = new_write(read_only[r], 32'hFFFF_FFFF);
      start_op(write_op);
      finish_op(write_op);
      if (write_op.resp !== SLVERR) fail($sformatf("write to read-only %03x answers %0d", read_only[r], write_op.resp));
    end
    foreach (unmapped[r]) begin
      write_op = new_write(unmapped[r], 32'hFFFF_FFFF);
      start_op(write_op);
      finish_op(write_op);
      if (write_op.resp !== SLVERR) fail($sformatf("write to unmapped %03x answers %0d", unmapped[r], write_op.resp));
      read_op = new_read(unmapped[r]);
      start_op(read_op);
      finish_op(read_op);
      if (read_op.resp !== SLVERR || read_op.rdata !== 32'h0) fail($sformatf("read of unmapped %03x", unmapped[r]));
    end
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_GAP, 32'h0000_1234);
    expect_register(ADDR_PAIRS_IN, 32'h0);
    expect_register(ADDR_HITS_DROPPED, 32'h0);

    // channel orders and response back-pressure
    for (int k = 0; k < 12; k++) begin
      write_op = new_write(ADDR_INSERT_MIN, 32'(below(1 << 16)), 4'hF, k % 4, (k / 4) % 3 == 0 ? 3 : k % 3, k % 3);
      start_op(write_op);
      finish_op(write_op);
      read_op = new_read(ADDR_INSERT_MIN, k % 2, k % 4);
      start_op(read_op);
      finish_op(read_op);
    end
    write_op = new_write(ADDR_INSERT_MAX, 32'h0000_0BCD, 4'hF, 0, 4, 0);
    read_op = new_read(ADDR_INSERT_MAX, 1, 0);
    start_op(write_op);
    start_op(read_op);
    finish_op(write_op);
    finish_op(read_op);

    // a read and a write whose data are taken at the same edge
    for (int k = 0; k < 3; k++) begin
      read_register(ADDR_ORIENTATION, previous_value);
      write_op = new_write(ADDR_ORIENTATION, previous_value ^ 32'hF, 4'hF, 0, k, 0);
      read_op = new_read(ADDR_ORIENTATION, k, 0);
      start_op(write_op);
      start_op(read_op);
      finish_op(write_op);
      finish_op(read_op);
      if (read_op.take_edge != write_done_edges[write_done_edges.size() - 1]) fail("read and write not aligned");
      if (read_op.rdata !== previous_value) fail("a read taken with a write at the same edge saw the write");
      expect_register(ADDR_ORIENTATION, previous_value ^ 32'hF);
    end
    write_settings(RESET_SETTINGS);

    // enable low holds a pair in the buffer
    write_register(ADDR_CONTROL, 32'h0);
    pair = structured_pair(8, 2);
    enqueue(pair);
    step(300);
    if (pair.started) fail("a pair started with CONTROL.enable low");
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0000_008F) fail($sformatf("STATUS reads %08x with a pair held, expected 0000008f", data));
    write_register(ADDR_CONTROL, 32'h1);
    wait_quiet();
    check_quiet_counters();
  endtask

  // directed cases written by the reference model
  logic [159:0] case_words[8192];
  pair_item last_case;

  task automatic run_case_file(string path);
    int index;
    logic [159:0] word;
    logic [7:0] op;
    pair_item pair;
    settings_t s;
    int cases;
    foreach (case_words[i]) case_words[i] = '0;
    $readmemh(path, case_words);
    index = 0;
    cases = 0;
    s = RESET_SETTINGS;
    pair = null;
    while (index < 8192) begin
      word = case_words[index];
      index++;
      op = word[159:152];
      case (op)
        8'h10: begin
          pair = new();
          pair.tag = word[7:0];
          pair.has_file = 1'b1;
        end
        8'h01: begin
          s.gap = word[63:48];
          s.insert_min = word[47:32];
          s.insert_max = word[31:16];
          s.orientation = word[3:0];
        end
        8'h02: pair.beats.push_back(word[143:0]);
        8'h03: pair.file_records.push_back(word[127:0]);
        8'h04: begin
          pair.file_hits_dropped = int'(word[63:32]);
          pair.file_chains_dropped = int'(word[31:0]);
          if (s != settings_now()) begin
            if (last_case != null) wait_started(last_case);
            write_settings(s);
          end
          while (seeder_queue.size() >= 3) step();
          enqueue(pair);
          last_case = pair;
          cases++;
        end
        8'hFF: break;
        default: fail($sformatf("%s: word %0d has unknown op %02x", path, index - 1, op));
      endcase
    end
    $display("INFO %s: %0d cases", path, cases);
  endtask

  task automatic test_cases();
    seeder_loop = 5;
    ready_percent = 85;
    run_case_file("tests/cases/directed.hex");
    run_case_file("tests/cases/random.hex");
    wait_quiet();
    write_settings(RESET_SETTINGS);
    check_quiet_counters();
  endtask

  function automatic void finish_run();
    finishing = 1'b1;
    $display("INFO %0d pairs in, %0d records, %0d writes, %0d reads, credit latency at most %0d", pairs_in_count,
             records_received, writes_done, reads_done, latency_max);
    $display("INFO %0d pair extensions, records with 1 hit %0d, with 128 hits %0d, with a wrapped read end %0d",
             extensions_received, hits_one_received, hits_full_received, read_wraps_received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random64());
    $display("INFO test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    wait_initial_credits();
    while (axi_in_reset) step();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "limits": test_limits();
      "reset_core": test_reset_core();
      "reset_axi": begin
        test_reset_axi_response();
        test_reset_axi();
      end
      "reset_both": test_reset_both();
      "config": test_config();
      "credit7": test_credit7();
      "credit3": test_credit3();
      "registers": test_registers();
      "cases": test_cases();
      "pairing16": test_pairing16();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (seeder_queue.size() > 0 || by_tag.size() > 0) fail("pairs left without their records");
    finish_run();
  end

endmodule
