module scp_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         hit_valid,
  input  logic [143:0] hit_data,
  input  logic [15:0]  cfg_gap,
  input  logic [15:0]  cfg_insert_min,
  input  logic [15:0]  cfg_insert_max,
  input  logic [3:0]   cfg_orientation,
  output logic         hit_ready,

  output logic         chain_valid,
  output logic         chain_last,
  output logic [127:0] chain_data,
  input  logic         chain_ready,

  output logic [31:0]  hits_dropped,
  output logic [31:0]  chains_dropped
);

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

  logic reset_n;

  scp_reset_pipeline #(
    .STAGES(2)
  ) u_reset_pipeline (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n)
  );

  // intake and sort feed
  logic [1:0]       intake_enable;
  logic [1:0]       intake_write;
  logic [1:0][6:0]  intake_address;
  logic [1:0][63:0] intake_write_data;
  logic [1:0][63:0] intake_read_data;
  logic [1:0]       sort_ready;
  logic             sort_start;
  logic [59:0]      sort_settings;
  logic [1:0][7:0]  sort_count;
  logic [1:0]       sort_overflow;
  logic [1:0]       element_valid;
  logic [1:0]       element_last;
  logic [1:0][57:0] element;

  scp_lane_intake u_intake (
    .clk              (clk),
    .reset_n          (reset_n),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .cfg_gap          (cfg_gap),
    .cfg_insert_min   (cfg_insert_min),
    .cfg_insert_max   (cfg_insert_max),
    .cfg_orientation  (cfg_orientation),
    .hit_ready        (hit_ready),
    .hits_dropped     (hits_dropped),
    .intake_enable    (intake_enable),
    .intake_write     (intake_write),
    .intake_address   (intake_address),
    .intake_write_data(intake_write_data),
    .intake_read_data (intake_read_data),
    .sort_ready       (sort_ready),
    .sort_start       (sort_start),
    .sort_settings    (sort_settings),
    .sort_count       (sort_count),
    .sort_overflow    (sort_overflow),
    .element_valid    (element_valid),
    .element_last     (element_last),
    .element          (element)
  );

  scp_sram_128x64 u_mem_i0 (
    .clk       (clk),
    .enable    (intake_enable[0]),
    .write     (intake_write[0]),
    .address   (intake_address[0]),
    .write_data(intake_write_data[0]),
    .read_data (intake_read_data[0])
  );

  scp_sram_128x64 u_mem_i1 (
    .clk       (clk),
    .enable    (intake_enable[1]),
    .write     (intake_write[1]),
    .address   (intake_address[1]),
    .write_data(intake_write_data[1]),
    .read_data (intake_read_data[1])
  );

  // one sort, merge and walk per mate
  logic [1:0][1:0]       list_enable;
  logic [1:0][1:0]       list_write;
  logic [1:0][1:0][6:0]  list_address;
  logic [1:0][1:0][63:0] list_write_data;
  logic [1:0][1:0][63:0] list_read_data;
  logic [1:0]            record_valid;
  logic [1:0][127:0]     record;
  logic [1:0]            record_pop;
  logic [1:0]            chain_drop;

  for (genvar m = 0; m < 2; m++) begin : g_mate
    scp_lane_mate u_mate (
      .clk            (clk),
      .reset_n        (reset_n),
      .sort_start     (sort_start),
      .sort_settings  (sort_settings),
      .sort_count     (sort_count[m]),
      .sort_overflow  (sort_overflow[m]),
      .sort_ready     (sort_ready[m]),
      .element_valid  (element_valid[m]),
      .element_last   (element_last[m]),
      .element        (element[m]),
      .list_enable    (list_enable[m]),
      .list_write     (list_write[m]),
      .list_address   (list_address[m]),
      .list_write_data(list_write_data[m]),
      .list_read_data (list_read_data[m]),
      .record_valid   (record_valid[m]),
      .record         (record[m]),
      .record_pop     (record_pop[m]),
      .chain_drop     (chain_drop[m])
    );
  end

  scp_sram_128x64 u_mem_a0 (
    .clk       (clk),
    .enable    (list_enable[0][0]),
    .write     (list_write[0][0]),
    .address   (list_address[0][0]),
    .write_data(list_write_data[0][0]),
    .read_data (list_read_data[0][0])
  );

  scp_sram_128x64 u_mem_b0 (
    .clk       (clk),
    .enable    (list_enable[0][1]),
    .write     (list_write[0][1]),
    .address   (list_address[0][1]),
    .write_data(list_write_data[0][1]),
    .read_data (list_read_data[0][1])
  );

  scp_sram_128x64 u_mem_a1 (
    .clk       (clk),
    .enable    (list_enable[1][0]),
    .write     (list_write[1][0]),
    .address   (list_address[1][0]),
    .write_data(list_write_data[1][0]),
    .read_data (list_read_data[1][0])
  );

  scp_sram_128x64 u_mem_b1 (
    .clk       (clk),
    .enable    (list_enable[1][1]),
    .write     (list_write[1][1]),
    .address   (list_address[1][1]),
    .write_data(list_write_data[1][1]),
    .read_data (list_read_data[1][1])
  );

  // chain bus
  scp_lane_output u_output (
    .clk           (clk),
    .reset_n       (reset_n),
    .record_valid  (record_valid),
    .record        (record),
    .record_pop    (record_pop),
    .chain_drop    (chain_drop),
    .chain_valid   (chain_valid),
    .chain_last    (chain_last),
    .chain_data    (chain_data),
    .chain_ready   (chain_ready),
    .chains_dropped(chains_dropped)
  );

endmodule
