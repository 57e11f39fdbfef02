module scp_top_registers (
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             control_enable,
  output logic [15:0]      gap_tolerance,
  output logic [15:0]      insert_min,
  output logic [15:0]      insert_max,
  output logic [3:0]       orientation,
  input  logic [31:0]      pairs_in,
  input  logic [31:0]      pairs_out,
  input  logic [3:0]       lanes_free,
  input  logic [3:0]       occupancy,
  input  logic [3:0][31:0] hits_dropped,
  input  logic [3:0][31:0] chains_dropped
);

  // word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] GAP_TOLERANCE_ADDRESS = 10'h002;
  localparam logic [9:0] INSERT_MIN_ADDRESS = 10'h003;
  localparam logic [9:0] INSERT_MAX_ADDRESS = 10'h004;
  localparam logic [9:0] ORIENTATION_ADDRESS = 10'h005;
  localparam logic [9:0] PAIRS_IN_ADDRESS = 10'h008;
  localparam logic [9:0] PAIRS_OUT_ADDRESS = 10'h009;
  localparam logic [9:0] STATUS_ADDRESS = 10'h00a;
  localparam logic [9:0] HITS_DROPPED_ADDRESS = 10'h010;
  localparam logic [9:0] CHAINS_DROPPED_ADDRESS = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h4153_4350;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic        write_address_ready;
  logic        write_data_ready;
  logic        write_response_valid;
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_address_taken;
  logic        write_data_taken;
  logic        write_response_taken;
  logic        write_address_next;
  logic        write_data_next;
  logic        write_fire;
  logic        write_mapped;
  logic [15:0] write_mask;

  logic        read_address_ready;
  logic        read_response_valid;
  logic        read_address_held;
  logic [9:0]  read_address;
  logic        read_address_taken;
  logic        read_response_taken;
  logic        read_address_next;
  logic        read_fire;
  logic [31:0] read_value;
  logic        read_mapped;

  // port handshakes
  // the pin register's output clears the readies and valids at the ports one
  // edge before it resets the logic behind them, so they are low from the
  // first axi_clk edge that samples s_axi_aresetn low
  assign s_axi_awready = write_address_ready & rst_n;
  assign s_axi_wready = write_data_ready & rst_n;
  assign s_axi_bvalid = write_response_valid & rst_n;
  assign s_axi_arready = read_address_ready & rst_n;
  assign s_axi_rvalid = read_response_valid & rst_n;

  // write channels
  assign write_address_taken = s_axi_awvalid & s_axi_awready;
  assign write_data_taken = s_axi_wvalid & s_axi_wready;
  assign write_response_taken = s_axi_bvalid & s_axi_bready;
  assign write_address_next = (write_address_held | write_address_taken) & ~write_response_taken;
  assign write_data_next = (write_data_held | write_data_taken) & ~write_response_taken;
  assign write_fire = write_address_held & write_data_held & ~write_response_valid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      write_address_ready <= ~write_address_next;
      write_data_ready <= ~write_data_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_address_taken) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_data_taken) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // write response
  always_comb begin
    case (write_address)
      CONTROL_ADDRESS,
      GAP_TOLERANCE_ADDRESS,
      INSERT_MIN_ADDRESS,
      INSERT_MAX_ADDRESS,
      ORIENTATION_ADDRESS: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_response_valid <= 1'b0;
    end else if (write_fire) begin
      write_response_valid <= 1'b1;
    end else if (write_response_taken) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // settings
  // no register holds bits above 15
  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      gap_tolerance <= 16'd16;
      insert_min <= 16'd100;
      insert_max <= 16'd1000;
      orientation <= 4'h6;
    end else if (write_fire) begin
      case (write_address)
        CONTROL_ADDRESS: control_enable <= write_mask[0] ? write_data[0] : control_enable;
        GAP_TOLERANCE_ADDRESS: gap_tolerance <= (write_data & write_mask) | (gap_tolerance & ~write_mask);
        INSERT_MIN_ADDRESS: insert_min <= (write_data & write_mask) | (insert_min & ~write_mask);
        INSERT_MAX_ADDRESS: insert_max <= (write_data & write_mask) | (insert_max & ~write_mask);
        ORIENTATION_ADDRESS: orientation <= (write_data[3:0] & write_mask[3:0]) | (orientation & ~write_mask[3:0]);
        default: ;
      endcase
    end
  end

  // read channels
  assign read_address_taken = s_axi_arvalid & s_axi_arready;
  assign read_response_taken = s_axi_rvalid & s_axi_rready;
  assign read_address_next = (read_address_held | read_address_taken) & ~read_response_taken;
  assign read_fire = read_address_held & ~read_response_valid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      read_address_ready <= 1'b0;
    end else begin
      read_address_held <= read_address_next;
      read_address_ready <= ~read_address_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_address_taken) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ID_ADDRESS: read_value = ID_VALUE;
      CONTROL_ADDRESS: read_value[0] = control_enable;
      GAP_TOLERANCE_ADDRESS: read_value[15:0] = gap_tolerance;
      INSERT_MIN_ADDRESS: read_value[15:0] = insert_min;
      INSERT_MAX_ADDRESS: read_value[15:0] = insert_max;
      ORIENTATION_ADDRESS: read_value[3:0] = orientation;
      PAIRS_IN_ADDRESS: read_value = pairs_in;
      PAIRS_OUT_ADDRESS: read_value = pairs_out;
      STATUS_ADDRESS: read_value[7:0] = {occupancy, lanes_free};
      HITS_DROPPED_ADDRESS: read_value = hits_dropped[0];
      HITS_DROPPED_ADDRESS + 10'd1: read_value = hits_dropped[1];
      HITS_DROPPED_ADDRESS + 10'd2: read_value = hits_dropped[2];
      HITS_DROPPED_ADDRESS + 10'd3: read_value = hits_dropped[3];
      CHAINS_DROPPED_ADDRESS: read_value = chains_dropped[0];
      CHAINS_DROPPED_ADDRESS + 10'd1: read_value = chains_dropped[1];
      CHAINS_DROPPED_ADDRESS + 10'd2: read_value = chains_dropped[2];
      CHAINS_DROPPED_ADDRESS + 10'd3: read_value = chains_dropped[3];
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_response_valid <= 1'b0;
    end else if (read_fire) begin
      read_response_valid <= 1'b1;
    end else if (read_response_taken) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      s_axi_rdata <= read_value;
    end
  end

endmodule
