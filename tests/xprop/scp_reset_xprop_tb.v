`timescale 1ns/1ps

module scp_reset_xprop_tb;

  localparam real HALF_PERIOD = 0.469;
  localparam integer CORE_RESET_EDGES = 16;
  localparam integer AXI_RESET_EDGES = 4;
  localparam integer IDLE_CYCLES = 200;
  localparam integer CYCLES = 700;
  localparam integer MAX_REPORTS = 20;

  // hit_credit and pair_valid are defined from the sixth edge after the first
  // edge that samples rst_n low, the register port's outputs from the second
  // axi_clk edge that samples s_axi_aresetn low
  localparam integer CORE_DEFINED = 7;
  localparam integer AXI_DEFINED = 4;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_GAP = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h028;
  localparam [11:0] ADDR_PAIRS_OUT = 12'h024;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_phase = 1'b0;
  reg hit_valid = 1'b0;
  reg [143:0] hit_data = 144'd0;
  wire hit_credit;
  wire pair_valid;
  wire [127:0] pair_data;
  reg pair_ready = 1'b0;
  reg s_axi_aresetn = 1'b0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'd0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  reg scan_en = 1'b0;
  reg [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;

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

  always #HALF_PERIOD clk = ~clk;

  // cycle n lies between edges n and n + 1; axi_phase is high in odd cycles,
  // so the even edges are axi_clk edges
  integer cycle = 0;
  integer axi_edges_low = 0;
  integer core_release = 0;
  integer axi_release = 0;
  integer unknown_count = 0;
  integer reports = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.05 axi_phase <= (cycle % 2) == 1;
  end

  // four-state checks
  task check_known(input [8*16-1:0] name, input integer width, input [127:0] value);
    begin
      if ((^(value & ((128'd1 << width) - 1)) === 1'bx)) begin
        unknown_count = unknown_count + 1;
        if (reports < MAX_REPORTS) begin
          reports = reports + 1;
          if (width == 1) begin
            $display("X: %0s is %b in cycle %0d", name, value[0], cycle);
          end else begin
            $display("X: %0s is %h in cycle %0d", name, value & ((128'd1 << width) - 1), cycle);
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CORE_DEFINED) begin
      check_known("hit_credit", 1, hit_credit);
      check_known("pair_valid", 1, pair_valid);
      if (pair_valid === 1'b1) begin
        check_known("pair_data", 128, pair_data);
      end
    end
    if (cycle >= AXI_DEFINED) begin
      check_known("s_axi_awready", 1, s_axi_awready);
      check_known("s_axi_wready", 1, s_axi_wready);
      check_known("s_axi_bvalid", 1, s_axi_bvalid);
      check_known("s_axi_arready", 1, s_axi_arready);
      check_known("s_axi_rvalid", 1, s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        check_known("s_axi_bresp", 2, s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rdata", 32, s_axi_rdata);
        check_known("s_axi_rresp", 2, s_axi_rresp);
      end
    end
  end

  // resets at their minimum lengths: rst_n is sampled low at edges 1 to 16,
  // s_axi_aresetn at the first four axi_clk edges
  always @(negedge clk) begin
    if (cycle == CORE_RESET_EDGES) begin
      rst_n <= 1'b1;
      core_release = cycle + 1;
    end
    if (s_axi_aresetn === 1'b0 && cycle % 2 == 0 && cycle > 0) begin
      axi_edges_low = axi_edges_low + 1;
      if (axi_edges_low == AXI_RESET_EDGES) begin
        s_axi_aresetn <= 1'b1;
        axi_release = cycle + 2;
      end
    end
  end

  // hit port
  reg [143:0] beats [0:3];
  integer beat_count = 4;
  integer beats_sent = 0;
  integer credits = 0;
  integer credits_seen = 0;

  function [63:0] hit(input [31:0] position, input [15:0] offset, input [7:0] length, input strand);
    hit = {7'd0, strand, length, offset, position};
  endfunction

  initial begin
    beats[0] = {3'd0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 8'h5a, hit(32'd1010, 16'd10, 8'd20, 1'b0), hit(32'd1000, 16'd0, 8'd20, 1'b0)};
    beats[1] = {3'd0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 8'h5a, hit(32'd1310, 16'd10, 8'd20, 1'b1), hit(32'd1300, 16'd0, 8'd20, 1'b1)};
    beats[2] = {3'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 8'h5b, 64'd0, 64'd0};
    beats[3] = {3'd0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 8'h5b, 64'd0, hit(32'd5000, 16'd3, 8'd18, 1'b1)};
  end

  always @(negedge clk) begin
    if (hit_credit === 1'b1) begin
      credits = credits + 1;
      credits_seen = credits_seen + 1;
    end
    hit_valid <= 1'b0;
    hit_data <= 144'd0;
    if (core_release > 0 && cycle >= core_release + IDLE_CYCLES && beats_sent < beat_count && credits > 0) begin
      hit_valid <= 1'b1;
      hit_data <= beats[beats_sent];
      beats_sent = beats_sent + 1;
      credits = credits - 1;
    end
  end

  // pair output, with the receiver stalling every fourth cycle
  integer records = 0;
  integer end_records = 0;

  always @(negedge clk) begin
    pair_ready = core_release > 0 && cycle >= core_release + IDLE_CYCLES && (cycle % 4) != 0;
    if (pair_valid === 1'b1 && pair_ready) begin
      records = records + 1;
      if (pair_data[127:126] == 2'd2) begin
        end_records = end_records + 1;
      end
      $display("record %0d in cycle %0d: type %0d, tag %h", records, cycle, pair_data[127:126], pair_data[125:118]);
    end
  end

  // register port: the handshakes of an axi_clk edge are taken in the cycle
  // before it and acted on in the cycle after it
  localparam integer OPERATIONS = 5;
  reg [11:0] operation_address [0:OPERATIONS-1];
  reg operation_write [0:OPERATIONS-1];
  reg [31:0] operation_data [0:OPERATIONS-1];
  integer operation = 0;
  reg operation_active = 1'b0;
  reg aw_fire = 1'b0;
  reg w_fire = 1'b0;
  reg b_fire = 1'b0;
  reg ar_fire = 1'b0;
  reg r_fire = 1'b0;
  reg [31:0] read_value = 32'd0;
  integer responses = 0;
  reg [31:0] id_read = 32'd0;

  initial begin
    operation_address[0] = ADDR_ID;        operation_write[0] = 1'b0; operation_data[0] = 32'd0;
    operation_address[1] = ADDR_GAP;       operation_write[1] = 1'b1; operation_data[1] = 32'd20;
    operation_address[2] = ADDR_GAP;       operation_write[2] = 1'b0; operation_data[2] = 32'd0;
    operation_address[3] = ADDR_STATUS;    operation_write[3] = 1'b0; operation_data[3] = 32'd0;
    operation_address[4] = ADDR_PAIRS_OUT; operation_write[4] = 1'b0; operation_data[4] = 32'd0;
  end

  always @(negedge clk) begin
    if (cycle % 2 == 1) begin
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      read_value = s_axi_rdata;
    end else if (axi_release > 0 && cycle >= axi_release) begin
      if (aw_fire) s_axi_awvalid <= 1'b0;
      if (w_fire) s_axi_wvalid <= 1'b0;
      if (ar_fire) s_axi_arvalid <= 1'b0;
      if (b_fire || r_fire) begin
        responses = responses + 1;
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
        operation_active = 1'b0;
        if (r_fire) begin
          $display("read %h in cycle %0d: %h", operation_address[operation], cycle, read_value);
          if (operation_address[operation] == ADDR_ID) begin
            id_read = read_value;
          end
        end else begin
          $display("write %h in cycle %0d", operation_address[operation], cycle);
        end
        operation = operation + 1;
      end
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_fire = 1'b0;
      ar_fire = 1'b0;
      r_fire = 1'b0;
      if (!operation_active && operation < OPERATIONS &&
          cycle >= core_release + IDLE_CYCLES + 40 * operation) begin
        operation_active = 1'b1;
        if (operation_write[operation]) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= operation_address[operation];
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= operation_data[operation];
          s_axi_wstrb <= 4'hf;
          s_axi_bready <= 1'b1;
        end else begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= operation_address[operation];
          s_axi_rready <= 1'b1;
        end
      end
    end
  end

  // verdict
  initial begin
    wait (cycle == CYCLES);
    @(negedge clk);
    $display("%0d initial credits, %0d beats sent, %0d records (%0d end of pair), %0d register responses",
             credits_seen, beats_sent, records, end_records, responses);
    if (unknown_count != 0) begin
      $display("XPROP FAIL: %0d unknown values on control outputs", unknown_count);
    end else if (credits_seen < 12 + beat_count || beats_sent != beat_count || end_records != 2 ||
                 responses != OPERATIONS || id_read !== 32'h4153_4350) begin
      $display("XPROP FAIL: the stimulus did not complete");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
