module scp_lane_mate (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             sort_start,
  input  logic [59:0]      sort_settings,
  input  logic [7:0]       sort_count,
  input  logic             sort_overflow,
  output logic             sort_ready,

  input  logic             element_valid,
  input  logic             element_last,
  input  logic [57:0]      element,

  output logic [1:0]       list_enable,
  output logic [1:0]       list_write,
  output logic [1:0][6:0]  list_address,
  output logic [1:0][63:0] list_write_data,
  input  logic [1:0][63:0] list_read_data,

  output logic             record_valid,
  output logic [127:0]     record,
  input  logic             record_pop,
  output logic             chain_drop
);

  // sort of four into the list memory that the merge does not use
  logic        sorted_valid;
  logic [57:0] sorted;

  scp_lane_sort4 u_sort4 (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (element_valid),
    .in_last    (element_last),
    .in_element (element),
    .out_valid  (sorted_valid),
    .out_element(sorted)
  );

  logic        sort_busy;
  logic        sort_target;
  logic [7:0]  sort_written;
  logic        pending;
  logic [59:0] pending_settings;
  logic [7:0]  pending_count;
  logic        pending_overflow;

  logic        sort_done;
  logic        pair_take;
  logic        memory_free_valid;
  logic        memory_free;

  assign sort_ready = !sort_busy && !pending && memory_free_valid;
  assign sort_done = sort_busy && (sorted_valid ? (sort_written == pending_count - 8'd1) : (pending_count == 8'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sort_busy <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (sort_start) begin
        sort_busy <= 1'b1;
      end else if (sort_done) begin
        sort_busy <= 1'b0;
        pending <= 1'b1;
      end else if (pair_take) begin
        pending <= 1'b0;
      end
    end
    if (sort_start) begin
      sort_target <= memory_free;
      sort_written <= 8'd0;
      pending_settings <= sort_settings;
      pending_count <= sort_count;
      pending_overflow <= sort_overflow;
    end else if (sorted_valid) begin
      sort_written <= sort_written + 8'd1;
    end
  end

  // merge passes
  logic        hold;
  logic        walker_busy;
  logic        final_start;
  logic        source;
  logic        reading;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic        write_target;
  logic [6:0]  write_address;
  logic [57:0] write_data;
  logic        stream_valid;
  logic        stream_end;
  logic [57:0] stream_data;

  scp_lane_merge u_merge (
    .clk              (clk),
    .reset_n          (reset_n),
    .pair_valid       (pending),
    .pair_source      (sort_target),
    .pair_count       (pending_count),
    .pair_take        (pair_take),
    .hold             (hold),
    .walker_busy      (walker_busy),
    .final_start      (final_start),
    .memory_free_valid(memory_free_valid),
    .memory_free      (memory_free),
    .source           (source),
    .reading          (reading),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (source ? list_read_data[1][57:0] : list_read_data[0][57:0]),
    .write_enable     (write_enable),
    .write_target     (write_target),
    .write_address    (write_address),
    .write_data       (write_data),
    .stream_valid     (stream_valid),
    .stream_end       (stream_end),
    .stream_data      (stream_data)
  );

  logic [59:0] merge_settings;
  logic        merge_overflow;

  always_ff @(posedge clk) begin
    if (pair_take) begin
      merge_settings <= pending_settings;
      merge_overflow <= pending_overflow;
    end
  end

  // list memory ports
  for (genvar j = 0; j < 2; j++) begin : g_list
    logic merge_reads;
    logic merge_writes;
    logic sort_writes;

    assign merge_reads = reading && (source == j);
    assign merge_writes = write_enable && (write_target == j);
    assign sort_writes = sorted_valid && (sort_target == j);

    assign list_enable[j] = (merge_reads && read_enable) || merge_writes || sort_writes;
    assign list_write[j] = merge_writes || sort_writes;
    assign list_address[j] = merge_reads ? read_address : (merge_writes ? write_address : sort_written[6:0]);
    assign list_write_data[j] = {6'd0, merge_writes ? write_data : sorted};
  end

  // chain walk
  logic         push;
  logic [127:0] push_record;

  scp_lane_walker u_walker (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (final_start),
    .settings    (merge_settings),
    .hit_overflow(merge_overflow),
    .busy        (walker_busy),
    .hold        (hold),
    .stream_valid(stream_valid),
    .stream_end  (stream_end),
    .stream_data (stream_data),
    .push        (push),
    .push_record (push_record),
    .chain_drop  (chain_drop)
  );

  scp_lane_chain_fifo u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (push),
    .push_record(push_record),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head       (record),
    .full       (hold)
  );

endmodule
