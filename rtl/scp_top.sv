module scp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,
  input  logic         hit_valid,
  input  logic [143:0] hit_data,
  output logic         hit_credit,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         pair_ready,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic             axi_clk;
  logic             core_rst_n;
  logic             register_rst_n;

  logic             hit_enable;
  logic             distribute_enable;
  logic             head_valid;
  logic [143:0]     head_data;
  logic [3:0]       occupancy;
  logic             pop;
  logic             pair_start;

  logic             control_enable;
  logic [15:0]      gap_tolerance;
  logic [15:0]      insert_min;
  logic [15:0]      insert_max;
  logic [3:0]       orientation;
  logic [31:0]      pairs_in;
  logic [31:0]      pairs_out;
  logic [3:0]       lanes_free;

  logic [3:0]       lane_hit_ready;
  logic [3:0]       lane_hit_valid;
  logic [143:0]     lane_hit_data;
  logic [15:0]      cfg_gap;
  logic [15:0]      cfg_insert_min;
  logic [15:0]      cfg_insert_max;
  logic [3:0]       cfg_orientation;
  logic [3:0][31:0] hits_dropped;
  logic [3:0][31:0] chains_dropped;

  logic [3:0]       chain_valid;
  logic [3:0]       chain_last;
  logic [511:0]     chain_data;
  logic [3:0]       chain_ready;

  // clocks and resets
  scp_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  scp_top_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .core_rst_n(core_rst_n),
    .register_rst_n(register_rst_n)
  );

  // hit port
  scp_top_credit u_credit (
    .clk(clk),
    .rst_n(core_rst_n),
    .pop(pop),
    .hit_enable(hit_enable),
    .distribute_enable(distribute_enable),
    .hit_credit(hit_credit)
  );

  scp_top_hit_buffer u_hit_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .hit_enable(hit_enable),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .occupancy(occupancy)
  );

  scp_top_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .distribute_enable(distribute_enable),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .pair_start(pair_start),
    .control_enable(control_enable),
    .gap_tolerance(gap_tolerance),
    .insert_min(insert_min),
    .insert_max(insert_max),
    .orientation(orientation),
    .lane_hit_ready(lane_hit_ready),
    .lanes_free(lanes_free),
    .lane_hit_valid(lane_hit_valid),
    .lane_hit_data(lane_hit_data),
    .cfg_gap(cfg_gap),
    .cfg_insert_min(cfg_insert_min),
    .cfg_insert_max(cfg_insert_max),
    .cfg_orientation(cfg_orientation)
  );

  // lanes
  scp_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .hit_valid(lane_hit_valid[0]),
    .hit_data(lane_hit_data),
    .cfg_gap(cfg_gap),
    .cfg_insert_min(cfg_insert_min),
    .cfg_insert_max(cfg_insert_max),
    .cfg_orientation(cfg_orientation),
    .hit_ready(lane_hit_ready[0]),
    .chain_valid(chain_valid[0]),
    .chain_last(chain_last[0]),
    .chain_data(chain_data[127:0]),
    .chain_ready(chain_ready[0]),
    .hits_dropped(hits_dropped[0]),
    .chains_dropped(chains_dropped[0])
  );

  scp_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .hit_valid(lane_hit_valid[1]),
    .hit_data(lane_hit_data),
    .cfg_gap(cfg_gap),
    .cfg_insert_min(cfg_insert_min),
    .cfg_insert_max(cfg_insert_max),
    .cfg_orientation(cfg_orientation),
    .hit_ready(lane_hit_ready[1]),
    .chain_valid(chain_valid[1]),
    .chain_last(chain_last[1]),
    .chain_data(chain_data[255:128]),
    .chain_ready(chain_ready[1]),
    .hits_dropped(hits_dropped[1]),
    .chains_dropped(chains_dropped[1])
  );

  scp_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .hit_valid(lane_hit_valid[2]),
    .hit_data(lane_hit_data),
    .cfg_gap(cfg_gap),
    .cfg_insert_min(cfg_insert_min),
    .cfg_insert_max(cfg_insert_max),
    .cfg_orientation(cfg_orientation),
    .hit_ready(lane_hit_ready[2]),
    .chain_valid(chain_valid[2]),
    .chain_last(chain_last[2]),
    .chain_data(chain_data[383:256]),
    .chain_ready(chain_ready[2]),
    .hits_dropped(hits_dropped[2]),
    .chains_dropped(chains_dropped[2])
  );

  scp_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .hit_valid(lane_hit_valid[3]),
    .hit_data(lane_hit_data),
    .cfg_gap(cfg_gap),
    .cfg_insert_min(cfg_insert_min),
    .cfg_insert_max(cfg_insert_max),
    .cfg_orientation(cfg_orientation),
    .hit_ready(lane_hit_ready[3]),
    .chain_valid(chain_valid[3]),
    .chain_last(chain_last[3]),
    .chain_data(chain_data[511:384]),
    .chain_ready(chain_ready[3]),
    .hits_dropped(hits_dropped[3]),
    .chains_dropped(chains_dropped[3])
  );

  // pairing
  scp_pairing u_pairing (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .chain_valid(chain_valid),
    .chain_last(chain_last),
    .chain_ready(chain_ready),
    .chain_data(chain_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_ready(pair_ready)
  );

  // the top's own scan chains are stitched in the flow
  assign scan_out[11:10] = 2'b00;

  // registers and status
  scp_top_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .pair_start(pair_start),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_type(pair_data[127:126]),
    .pairs_in(pairs_in),
    .pairs_out(pairs_out)
  );

  scp_top_registers u_registers (
    .axi_clk(axi_clk),
    .rst_n(register_rst_n),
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
    .control_enable(control_enable),
    .gap_tolerance(gap_tolerance),
    .insert_min(insert_min),
    .insert_max(insert_max),
    .orientation(orientation),
    .pairs_in(pairs_in),
    .pairs_out(pairs_out),
    .lanes_free(lanes_free),
    .occupancy(occupancy),
    .hits_dropped(hits_dropped),
    .chains_dropped(chains_dropped)
  );

endmodule
