`timescale 1ps/1ps

module scp_top_smoke_tb #(
  parameter bit STUB_PARTITIONS = 1'b0
);

  localparam int HALF_PERIOD = 469;
  localparam int DRIVE_DELAY = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b0;
  logic         hit_valid = 1'b0;
  logic [143:0] hit_data = '0;
  logic         hit_credit;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic         pair_ready = 1'b1;
  logic         s_axi_aresetn = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  scp_top dut (.*);

  always #HALF_PERIOD clk = ~clk;

  always @(posedge clk) begin
    axi_phase <= #DRIVE_DELAY ~axi_phase;
  end

  int errors = 0;
  int edge_number = 0;
  bit s_axi_awready_sampled;
  bit s_axi_arready_sampled;
  bit s_axi_wready_sampled;
  bit bvalid_rose;
  bit rvalid_rose;
  bit write_address_done;
  bit write_data_done;
  bit bvalid_before;
  bit rvalid_before;
  int axi_edge_number = 0;
  int both_held_edge = -1;
  int read_address_edge = -1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t edge %0d: %s", $time, edge_number, message);
  endtask

  // edge bookkeeping
  int reset_release_edge = -1000;
  int reset_assert_edge = -1000;
  bit rst_n_sampled = 1'b0;

  // register shadow
  typedef struct packed {
    logic        control_enable;
    logic [15:0] gap;
    logic [15:0] insert_min;
    logic [15:0] insert_max;
    logic [3:0]  orientation;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{1'b1, 16'd16, 16'd100, 16'd1000, 4'h6};

  settings_t shadow = RESET_SETTINGS;
  settings_t held_before [64];
  int axi_reset_low_samples = 0;
  int axi_high_edges = 0;
  bit axi_was_in_reset = 1'b0;
  bit settings_known = 1'b0;

  function automatic settings_t dut_settings();
    settings_t value;
    value.control_enable = dut.u_registers.control_enable;
    value.gap = dut.u_registers.gap_tolerance;
    value.insert_min = dut.u_registers.insert_min;
    value.insert_max = dut.u_registers.insert_max;
    value.orientation = dut.u_registers.orientation;
    return value;
  endfunction

  // seeder model
  int seeder_loop = 7;
  bit seeder_on = 1'b0;
  int credit_edges [$];
  int beat_edges [$];
  int beat_waits [$];
  int last_wait_edge = 0;
  int seeder_pause_until = 0;
  int pair_gap = 0;
  logic [143:0] beats_to_send [$];
  logic [143:0] beats_expected [$];
  int seeder_credits = 0;
  int initial_credits_seen = 0;
  int latency_max = 0;
  int latency_min = 1000;
  bit check_latency = 1'b0;
  bit junk_before_credits = 1'b0;

  // pair accounting
  int pairs_sent = 0;
  int pairs_started = 0;
  int pairs_ended = 0;
  int first_beats_of_lane [4];
  int beats_of_lane [4];
  int last_lane_started = 3;
  bit check_round_robin = 1'b0;
  bit in_pair = 1'b0;
  int pair_lane = -1;
  int waiting_cycles = 0;

  // per-edge monitor
  always @(posedge clk) begin
    edge_number++;

    if (rst_n && !rst_n_sampled) begin
      reset_release_edge = edge_number;
    end
    if (!rst_n && rst_n_sampled) begin
      reset_assert_edge = edge_number;
    end
    rst_n_sampled = rst_n;

    held_before[edge_number % 64] = dut_settings();
    if (settings_known && dut_settings() !== shadow) begin
      fail($sformatf("settings %h, expected %h", dut_settings(), shadow));
    end
    if (axi_phase) begin
      check_register_port_reset();
    end

    // initial credits
    if (!rst_n_sampled || edge_number <= reset_release_edge + 24) begin
      if (hit_credit === 1'b1 && edge_number > reset_assert_edge + 3) begin
        fail("hit_credit high before R+25");
      end
    end else if (edge_number <= reset_release_edge + 36) begin
      if (hit_credit !== 1'b1) begin
        fail($sformatf("initial credit missing at R+%0d", edge_number - reset_release_edge));
      end
      seeder_credits++;
      initial_credits_seen++;
      credit_edges.push_back(edge_number + seeder_loop - 1);
    end else if (hit_credit === 1'b1) begin
      int latency;
      int beat_edge;
      seeder_credits++;
      credit_edges.push_back(edge_number + seeder_loop - 1);
      if (beat_edges.size() == 0) begin
        fail("credit without a beat");
      end else begin
        beat_edge = beat_edges.pop_front();
        latency = edge_number - beat_edge;
        // a queue left by a wait up to 12 cycles before the beat still
        // delays it, so only beats clear of any wait are held to the bound
        if (check_latency && beat_waits.pop_front() == waiting_cycles && last_wait_edge < beat_edge - 12) begin
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > 5 && seeder_loop >= 7) begin
            fail($sformatf("credit latency %0d", latency));
          end
        end
      end
    end
    if (seeder_credits > 12) begin
      fail("seeder holds more than 12 credits");
    end

    // beats sampled by the block
    if (hit_valid && rst_n_sampled && edge_number >= reset_release_edge + 26) begin
      beat_edges.push_back(edge_number);
      beat_waits.push_back(waiting_cycles);
    end

    // buffer
    if (dut.u_hit_buffer.occupancy > 12) begin
      fail("buffer overflow");
    end
    if (dut.u_hit_buffer.input_valid && dut.u_hit_buffer.occupancy == 12 && !dut.u_distributor.pop) begin
      fail("write into a full buffer");
    end
    if (dut.u_distributor.head_valid && !dut.u_distributor.streaming && dut.u_distributor.distribute_enable
        && !dut.u_distributor.pop) begin
      waiting_cycles++;
      last_wait_edge = edge_number;
    end

    // lane bus
    if (rst_n_sampled && dut.core_rst_n) begin
      check_lane_bus();
    end

    // pair output
    if (pair_valid && pair_ready && pair_data[127:126] == 2'd2) begin
      pairs_ended++;
    end
  end

  task automatic check_lane_bus();
    logic [3:0] valid;
    logic [143:0] expected;
    int lane;
    valid = dut.lane_hit_valid;
    if (valid == 4'd0) return;
    if ($countones(valid) != 1) begin
      fail($sformatf("lane valids %b", valid));
      return;
    end
    lane = 0;
    for (int k = 0; k < 4; k++) if (valid[k]) lane = k;
    if (beats_expected.size() == 0) begin
      fail("beat on the lane bus that was never sent");
      return;
    end
    expected = beats_expected.pop_front();
    if (dut.lane_hit_data !== expected) begin
      fail($sformatf("lane beat %h, expected %h", dut.lane_hit_data, expected));
    end
    beats_of_lane[lane]++;
    if (!in_pair) begin
      settings_t copy;
      copy = held_before[(edge_number - 1) % 64];
      first_beats_of_lane[lane]++;
      pairs_started++;
      if (dut.lane_hit_ready[lane] !== 1'b1) begin
        fail($sformatf("pair started on lane %0d while its hit_ready was low", lane));
      end
      if (check_round_robin && lane != (last_lane_started + 1) % 4) begin
        fail($sformatf("pair on lane %0d after lane %0d", lane, last_lane_started));
      end
      last_lane_started = lane;
      pair_lane = lane;
      in_pair = 1'b1;
      if (!copy.control_enable) begin
        fail("pair started while CONTROL.enable was low");
      end
      if (dut.cfg_gap !== copy.gap || dut.cfg_insert_min !== copy.insert_min ||
          dut.cfg_insert_max !== copy.insert_max || dut.cfg_orientation !== copy.orientation) begin
        fail($sformatf("settings copy %h %h %h %h, expected %h", dut.cfg_gap, dut.cfg_insert_min,
                       dut.cfg_insert_max, dut.cfg_orientation, copy));
      end
    end else if (lane != pair_lane) begin
      fail("pair split over lanes");
    end
    if (expected[140]) begin
      in_pair = 1'b0;
    end
  endtask

  // seeder drive
  always @(posedge clk) begin
    #DRIVE_DELAY;
    hit_valid = 1'b0;
    hit_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (!rst_n) begin
      credit_edges.delete();
      seeder_credits = 0;
      if (junk_before_credits) begin
        hit_valid = 1'b1;
      end
    end else if (edge_number < reset_release_edge + 25) begin
      if (junk_before_credits) begin
        hit_valid = 1'b1;
      end
    end else if (seeder_on && beats_to_send.size() > 0 && credit_edges.size() > 0
                 && credit_edges[0] <= edge_number && edge_number >= seeder_pause_until) begin
      void'(credit_edges.pop_front());
      seeder_credits--;
      hit_valid = 1'b1;
      hit_data = beats_to_send.pop_front();
      beats_expected.push_back(hit_data);
      if (hit_data[140]) begin
        seeder_pause_until = edge_number + pair_gap;
      end
    end
  end

  function automatic void queue_pair(input int mate0_beats, input int mate1_beats);
    logic [143:0] beat;
    for (int mate = 0; mate < 2; mate++) begin
      int count;
      count = mate == 0 ? mate0_beats : mate1_beats;
      for (int b = 0; b < count; b++) begin
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom};
        beat[143:141] = 3'd0;
        beat[135:128] = 8'(pairs_sent);
        beat[136] = 1'(mate);
        beat[139] = b == count - 1;
        beat[140] = mate == 1 && b == count - 1;
        beats_to_send.push_back(beat);
      end
    end
    pairs_sent++;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
    #DRIVE_DELAY;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((beats_to_send.size() > 0 || beats_expected.size() > 0 || pairs_ended < pairs_started
            || dut.u_hit_buffer.occupancy != 0) && guard < 20000) begin
      wait_edges(1);
      guard++;
    end
    wait_edges(20);
    if (guard >= 20000) fail("traffic did not drain");
  endtask

  // register port
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] response, input int order = 0);
    int guard;
    s_axi_bready = 1'b1;
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    guard = 0;
    while ((s_axi_awvalid || s_axi_wvalid || !s_axi_bvalid) && guard < 100) begin
      axi_wait_sampled();
      if (s_axi_awvalid && s_axi_awready_sampled) s_axi_awvalid = 1'b0;
      if (s_axi_wvalid && s_axi_wready_sampled) s_axi_wvalid = 1'b0;
      if (bvalid_rose) begin
        if (axi_edge_number != both_held_edge + 1) fail("bvalid not one cycle after address and data");
        apply_shadow(address, data, strobe);
      end
      if (order == 1 && !s_axi_awvalid && !s_axi_wvalid && !write_data_done) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && !s_axi_wvalid && !s_axi_awvalid && !write_address_done) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      guard++;
    end
    while (!s_axi_bvalid && guard < 100) begin
      axi_wait_sampled();
      if (bvalid_rose) apply_shadow(address, data, strobe);
      guard++;
    end
    if (guard >= 100) fail("write hangs");
    if (s_axi_bresp !== response) fail($sformatf("write %h answered %0d", address, s_axi_bresp));
    axi_wait_sampled();
    s_axi_bready = 1'b0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    both_held_edge = -1;
  endtask

  // wait for the next axi_clk edge and record what the slave sampled there
  task automatic axi_wait_sampled();
    @(posedge dut.axi_clk);
    axi_edge_number++;
    s_axi_awready_sampled = s_axi_awready;
    s_axi_wready_sampled = s_axi_wready;
    s_axi_arready_sampled = s_axi_arready;
    if (s_axi_awvalid && s_axi_awready) write_address_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready) write_data_done = 1'b1;
    if (write_address_done && write_data_done && both_held_edge < 0) both_held_edge = axi_edge_number;
    if (s_axi_arvalid && s_axi_arready) read_address_edge = axi_edge_number;
    bvalid_before = s_axi_bvalid;
    rvalid_before = s_axi_rvalid;
    #1;
    bvalid_rose = s_axi_bvalid && !bvalid_before;
    rvalid_rose = s_axi_rvalid && !rvalid_before;
    #(DRIVE_DELAY - 1);
  endtask

  function automatic void apply_shadow(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    case (address[11:2])
      10'h001: shadow.control_enable = mask[0] ? data[0] : shadow.control_enable;
      10'h002: shadow.gap = (data[15:0] & mask[15:0]) | (shadow.gap & ~mask[15:0]);
      10'h003: shadow.insert_min = (data[15:0] & mask[15:0]) | (shadow.insert_min & ~mask[15:0]);
      10'h004: shadow.insert_max = (data[15:0] & mask[15:0]) | (shadow.insert_max & ~mask[15:0]);
      10'h005: shadow.orientation = (data[3:0] & mask[3:0]) | (shadow.orientation & ~mask[3:0]);
      default: ;
    endcase
  endfunction

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    guard = 0;
    while (s_axi_arvalid && guard < 100) begin
      axi_wait_sampled();
      if (s_axi_arready_sampled) s_axi_arvalid = 1'b0;
      guard++;
    end
    while (!s_axi_rvalid && guard < 100) begin
      axi_wait_sampled();
      guard++;
    end
    if (guard >= 100) fail("read hangs");
    if (axi_edge_number != read_address_edge + 1) fail("rvalid not one cycle after the address");
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_wait_sampled();
    s_axi_rready = 1'b0;
  endtask


  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response = OKAY);
    logic [31:0] data;
    logic [1:0] answer;
    axi_read(address, data, answer);
    if (data !== expected || answer !== response) begin
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", address, data, answer, expected, response));
    end
  endtask

  // register port reset, at axi_clk edges
  task automatic check_register_port_reset();
    if (!s_axi_aresetn) begin
      axi_reset_low_samples++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
    end
    if (axi_reset_low_samples >= 3 || (axi_was_in_reset && axi_high_edges == 1)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("register port active in reset");
      end
    end
    if (axi_reset_low_samples == 2) begin
      shadow = RESET_SETTINGS;
      settings_known = 1'b1;
      axi_was_in_reset = 1'b1;
    end
    if (s_axi_aresetn) begin
      axi_reset_low_samples = 0;
    end
    if (axi_was_in_reset && axi_high_edges == 5) begin
      if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) begin
        fail("readies not up 4 axi_clk cycles after reset");
      end
      axi_was_in_reset = 1'b0;
    end
  endtask

  // pair output checks
  always @(posedge clk) begin
    if (rst_n_sampled && edge_number > reset_release_edge + 8) begin
      if (pair_valid === 1'bx) fail("pair_valid unknown");
    end
  end

  // tests
  task automatic apply_rst_n(input int cycles);
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
  endtask

  task automatic flush_traffic();
    beats_to_send.delete();
    beats_expected.delete();
    beat_edges.delete();
    beat_waits.delete();
    in_pair = 1'b0;
    pairs_started = 0;
    pairs_ended = 0;
    pairs_sent = 0;
    last_lane_started = 3;
    for (int k = 0; k < 4; k++) begin
      first_beats_of_lane[k] = 0;
      beats_of_lane[k] = 0;
    end
  endtask

  task automatic check_counters();
    check_read(12'h020, pairs_started);
    check_read(12'h024, pairs_ended);
    for (int k = 0; k < 4; k++) begin
      check_read(12'h040 + 12'(4 * k), STUB_PARTITIONS ? first_beats_of_lane[k] : 0);
      check_read(12'h050 + 12'(4 * k), STUB_PARTITIONS ? beats_of_lane[k] : 0);
    end
  endtask

  task automatic check_initial_credits();
    wait_edges(40);
    if (initial_credits_seen != 12) fail($sformatf("%0d initial credits", initial_credits_seen));
    initial_credits_seen = 0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] answer;

    // both resets
    junk_before_credits = 1'b1;
    wait_edges(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_edges(20);
    junk_before_credits = 1'b0;
    check_initial_credits();
    if (dut.u_hit_buffer.occupancy != 0) fail("beat taken before R+26");

    // registers
    check_read(12'h000, 32'h4153_4350);
    check_read(12'h004, 32'd1);
    check_read(12'h008, 32'd16);
    check_read(12'h00c, 32'd100);
    check_read(12'h010, 32'd1000);
    check_read(12'h014, 32'h6);
    check_read(12'h028, 32'h0f);
    check_read(12'h018, 32'd0, SLVERR);
    check_read(12'h02c, 32'd0, SLVERR);
    check_read(12'h060, 32'd0, SLVERR);
    check_read(12'hffc, 32'd0, SLVERR);
    check_read(12'h003, 32'h4153_4350);
    check_counters();
    axi_write(12'h008, 32'hffff_1234, 4'b0001, OKAY, 0);
    check_read(12'h008, 32'h0034);
    axi_write(12'h008, 32'hffff_5678, 4'b0010, OKAY, 1);
    check_read(12'h008, 32'h5634);
    axi_write(12'h00c, 32'h0000_0200, 4'b1111, OKAY, 2);
    check_read(12'h00c, 32'h200);
    axi_write(12'h010, 32'hffff_0300, 4'b1100, OKAY, 0);
    check_read(12'h010, 32'd1000);
    axi_write(12'h014, 32'hffff_fff9, 4'b1111, OKAY, 0);
    check_read(12'h014, 32'h9);
    axi_write(12'h000, 32'h0, 4'b1111, SLVERR, 0);
    axi_write(12'h020, 32'h5, 4'b1111, SLVERR, 1);
    axi_write(12'h028, 32'h5, 4'b1111, SLVERR, 2);
    axi_write(12'h044, 32'h5, 4'b1111, SLVERR, 0);
    axi_write(12'h018, 32'h5, 4'b1111, SLVERR, 0);
    axi_write(12'h800, 32'h5, 4'b1111, SLVERR, 0);
    check_read(12'h000, 32'h4153_4350);
    check_read(12'h020, 32'd0);

    // same-edge write and read
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h00c;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h77;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h00c;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_wait_sampled();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_wait_sampled();
    if (!bvalid_rose || !rvalid_rose) fail("write and read not done at the same edge");
    if (bvalid_rose) apply_shadow(12'h00c, 32'h77, 4'hf);
    if (s_axi_rdata !== 32'h200) fail($sformatf("same-edge read gave %h", s_axi_rdata));
    axi_wait_sampled();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_address_done = 1'b0;
    write_data_done = 1'b0;
    both_held_edge = -1;
    check_read(12'h00c, 32'h77);

    // paced traffic with free lanes and a seven-cycle seeder
    seeder_on = 1'b1;
    check_latency = 1'b1;
    check_round_robin = 1'b1;
    pair_gap = 40;
    waiting_cycles = 0;
    for (int p = 0; p < 24; p++) queue_pair(1 + p % 3, 1 + (p / 3) % 3);
    wait_idle();
    if (waiting_cycles != 0) fail($sformatf("distributor waited %0d cycles with free lanes", waiting_cycles));
    $display("loop 7, paced: credit latency %0d to %0d", latency_min, latency_max);
    if (latency_min != 3 || latency_max != 3) fail("credit latency of paced traffic is not 3");
    check_counters();
    check_read(12'h028, 32'h0f);

    // settings written during full-rate traffic
    check_round_robin = 1'b0;
    pair_gap = 0;
    latency_max = 0;
    for (int p = 0; p < 40; p++) queue_pair(2, 2);
    for (int w = 0; w < 8; w++) begin
      axi_write(12'h008 + 12'(4 * (w % 4)), $urandom, 4'b0011, OKAY, w % 3);
      axi_write(12'h014, $urandom, 4'b0001, OKAY, 0);
    end
    wait_idle();
    $display("loop 7, full rate: credit latency up to %0d while no lane was awaited", latency_max);
    check_counters();

    // stall every lane through the pair output, then release it
    latency_max = 0;
    @(posedge clk);
    #DRIVE_DELAY;
    pair_ready = 1'b0;
    for (int p = 0; p < 30; p++) queue_pair(p % 2 == 0 ? 1 : 3, p % 2 == 0 ? 1 : 3);
    wait_edges(1500);
    check_read(12'h028, {4'd12, 4'd0});
    pair_ready = 1'b1;
    wait_idle();
    $display("loop 7, after a stall: credit latency up to %0d while no lane was awaited", latency_max);
    check_counters();

    // pair_ready toggling
    for (int p = 0; p < 20; p++) queue_pair(2, 1);
    repeat (400) begin
      wait_edges(1);
      pair_ready = 1'(($urandom % 2));
    end
    pair_ready = 1'b1;
    wait_idle();
    check_counters();

    // CONTROL.enable low holds new pairs
    axi_write(12'h004, 32'h0, 4'b0001, OKAY, 0);
    for (int p = 0; p < 2; p++) queue_pair(2, 1);
    wait_edges(60);
    if (dut.u_hit_buffer.occupancy != 6) fail($sformatf("%0d beats buffered with enable low", dut.u_hit_buffer.occupancy));
    check_read(12'h028, {4'd6, 4'hf});
    axi_write(12'h004, 32'h1, 4'b0001, OKAY, 0);
    wait_idle();
    check_counters();

    // fast seeders
    for (int loop = 1; loop <= 3; loop += 2) begin
      seeder_loop = loop;
      latency_max = 0;
      latency_min = 1000;
      for (int p = 0; p < 30; p++) queue_pair(2, 2);
      wait_idle();
      $display("loop %0d, full rate: credit latency %0d to %0d", loop, latency_min, latency_max);
    end
    seeder_loop = 7;
    check_counters();

    // rst_n alone in mid-traffic, minimum length, one-cycle seeder
    axi_write(12'h008, 32'h0000_0099, 4'b0011, OKAY, 0);
    seeder_loop = 1;
    for (int p = 0; p < 20; p++) queue_pair(3, 2);
    wait_edges(25);
    apply_rst_n(16);
    flush_traffic();
    check_latency = 1'b0;
    for (int p = 0; p < 10; p++) queue_pair(2, 2);
    wait_edges(27);
    if (beat_edges.size() == 0 || beat_edges[0] != reset_release_edge + 26) begin
      fail("no beat accepted at R+26");
    end
    check_initial_credits();
    check_read(12'h008, 32'h99);
    wait_idle();
    check_counters();
    check_latency = 1'b1;
    seeder_loop = 7;

    // s_axi_aresetn alone in mid-traffic, minimum length, in both clk phases
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(12'h00c, 32'h0000_0123, 4'b0011, OKAY, 0);
      axi_write(12'h004, 32'h0, 4'b0001, OKAY, 0);
      axi_write(12'h004, 32'h1, 4'b0001, OKAY, 0);
      for (int p = 0; p < 20; p++) queue_pair(2, 3);
      wait_edges(20 + phase);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = 12'h010;
      s_axi_bready = 1'b1;
      wait_edges(5);
      s_axi_aresetn = 1'b0;
      s_axi_awvalid = 1'b0;
      wait_edges(8);
      s_axi_aresetn = 1'b1;
      wait_edges(12);
      if (s_axi_bvalid) fail("write from before the reset answered");
      s_axi_bready = 1'b0;
      check_read(12'h00c, 32'd100);
      check_read(12'h010, 32'd1000);
      axi_write(12'h014, 32'h3, 4'b0001, OKAY, 0);
      check_read(12'h014, 32'h3);
      wait_idle();
      check_counters();
    end

    $display("smoke bench: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
