module scp_pairing #(
  parameter int PAIR_COMPARATORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic [3:0]   chain_valid,
  input  logic [3:0]   chain_last,
  input  logic [511:0] chain_data,
  output logic [3:0]   chain_ready,

  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         pair_ready
);

  localparam int ENTRY_BITS = $clog2(PAIR_COMPARATORS);
  localparam int SIZE_BITS = $clog2(PAIR_COMPARATORS + 1);

  // eight entries keep up with the pair rate; an entry in every cycle would need ten,
  // the loop from an issue decision to the credit of its entry
  localparam int RECORD_BUFFER = 8;

  assign scan_out = 2'b00;

  // reset pipeline
  logic reset_n;

  scp_reset_pipeline #(
    .STAGES(2)
  ) u_reset_pipeline (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(reset_n)
  );

  // chain intake and slots
  logic             mate0_read;
  logic [7:0]       mate0_read_address;
  logic             mate1_read;
  logic [7:0]       mate1_read_address;
  logic             mate0_write;
  logic [7:0]       mate0_write_address;
  logic [118:0]     mate0_write_data;
  logic             mate1_write;
  logic [7:0]       mate1_write_address;
  logic [118:0]     mate1_write_data;

  logic [3:0]       slot_take;
  logic [3:0]       slot_release;
  logic [3:0]       slot_waiting;
  logic [3:0][6:0]  slot_count0;
  logic [3:0][6:0]  slot_count1;
  logic [3:0][7:0]  slot_tag;
  logic [3:0][15:0] slot_insert_min;
  logic [3:0][15:0] slot_insert_max;
  logic [3:0][3:0]  slot_orientation;
  logic [3:0][3:0]  slot_flags;

  scp_pairing_intake u_intake (
    .clk(clk),
    .rst_n(reset_n),
    .chain_valid(chain_valid),
    .chain_last(chain_last),
    .chain_data(chain_data),
    .chain_ready(chain_ready),
    .mate0_read(mate0_read),
    .mate1_read(mate1_read),
    .mate0_write(mate0_write),
    .mate0_write_address(mate0_write_address),
    .mate0_write_data(mate0_write_data),
    .mate1_write(mate1_write),
    .mate1_write_address(mate1_write_address),
    .mate1_write_data(mate1_write_data),
    .slot_take(slot_take),
    .slot_release(slot_release),
    .slot_waiting(slot_waiting),
    .slot_count0(slot_count0),
    .slot_count1(slot_count1),
    .slot_tag(slot_tag),
    .slot_insert_min(slot_insert_min),
    .slot_insert_max(slot_insert_max),
    .slot_orientation(slot_orientation),
    .slot_flags(slot_flags)
  );

  // chain memories
  logic [127:0] mate0_read_data;
  logic [127:0] mate1_read_data;

  scp_sram_256x128 u_mem_m0 (
    .clk(clk),
    .enable(mate0_read | mate0_write),
    .write(mate0_write),
    .address(mate0_read ? mate0_read_address : mate0_write_address),
    .write_data({9'd0, mate0_write_data}),
    .read_data(mate0_read_data)
  );

  scp_sram_256x128 u_mem_m1 (
    .clk(clk),
    .enable(mate1_read | mate1_write),
    .write(mate1_write),
    .address(mate1_read ? mate1_read_address : mate1_write_address),
    .write_data({9'd0, mate1_write_data}),
    .read_data(mate1_read_data)
  );

  // schedule
  logic [6:0]                 stage_valid;
  logic [6:0][1:0]            stage_operation;
  logic [6:0][1:0]            stage_slot;
  logic [6:0]                 stage_half;
  logic [6:0]                 stage_last;
  logic [6:0][5:0]            stage_index;
  logic [6:0][5:0]            stage_base;
  logic [6:0][SIZE_BITS-1:0]  stage_size;
  logic [6:0]                 stage_previous_valid;
  logic [6:0][5:0]            stage_previous_index;
  logic                       load_valid;
  logic                       load_half;
  logic [ENTRY_BITS-1:0]      load_entry;
  logic                       partner_valid;
  logic [5:0]                 partner_index;
  logic                       record_write;
  logic [6:0]                 pairs_sent;
  logic                       record_credit;

  scp_pairing_schedule #(
    .COMPARATORS(PAIR_COMPARATORS),
    .RECORD_CREDITS(RECORD_BUFFER)
  ) u_schedule (
    .clk(clk),
    .rst_n(reset_n),
    .slot_waiting(slot_waiting),
    .slot_count0(slot_count0),
    .slot_count1(slot_count1),
    .slot_take(slot_take),
    .slot_release(slot_release),
    .mate0_read(mate0_read),
    .mate0_read_address(mate0_read_address),
    .mate1_read(mate1_read),
    .mate1_read_address(mate1_read_address),
    .stage_valid(stage_valid),
    .stage_operation(stage_operation),
    .stage_slot(stage_slot),
    .stage_half(stage_half),
    .stage_last(stage_last),
    .stage_index(stage_index),
    .stage_base(stage_base),
    .stage_size(stage_size),
    .stage_previous_valid(stage_previous_valid),
    .stage_previous_index(stage_previous_index),
    .load_valid(load_valid),
    .load_half(load_half),
    .load_entry(load_entry),
    .partner_valid(partner_valid),
    .partner_index(partner_index),
    .record_write(record_write),
    .pairs_sent(pairs_sent),
    .record_credit(record_credit)
  );

  // comparison
  logic        take_current;
  logic        current_found;
  logic [5:0]  current_index;
  logic [14:0] current_score;
  logic        current_strand;
  logic [31:0] current_start;
  logic [15:0] current_insert;
  logic [15:0] current_read_start;
  logic [15:0] current_read_end;
  logic [6:0]  current_hits;
  logic        previous_strand;
  logic [31:0] previous_start;
  logic [14:0] previous_score;
  logic [15:0] previous_insert;
  logic [15:0] previous_read_start;
  logic [15:0] previous_read_end;
  logic [6:0]  previous_hits;
  logic        primary_strand;
  logic [31:0] primary_start;
  logic [14:0] primary_score;
  logic [15:0] primary_read_start;
  logic [15:0] primary_read_end;
  logic [6:0]  primary_hits;
  logic [31:0] window_base;
  logic [31:0] window_start_step;
  logic [15:0] window_length;

  scp_pairing_compare #(
    .COMPARATORS(PAIR_COMPARATORS)
  ) u_compare (
    .clk(clk),
    .mate0_read_data(mate0_read_data[118:0]),
    .mate1_read_data(mate1_read_data[118:0]),
    .stage_operation(stage_operation),
    .stage_slot(stage_slot),
    .stage_half(stage_half),
    .stage_index(stage_index),
    .stage_base(stage_base),
    .stage_size(stage_size),
    .stage_previous_valid(stage_previous_valid),
    .load_valid(load_valid),
    .load_half(load_half),
    .load_entry(load_entry),
    .slot_insert_min(slot_insert_min),
    .slot_insert_max(slot_insert_max),
    .slot_orientation(slot_orientation),
    .take_current(take_current),
    .current_found(current_found),
    .current_index(current_index),
    .current_score(current_score),
    .current_strand(current_strand),
    .current_start(current_start),
    .current_insert(current_insert),
    .current_read_start(current_read_start),
    .current_read_end(current_read_end),
    .current_hits(current_hits),
    .previous_strand(previous_strand),
    .previous_start(previous_start),
    .previous_score(previous_score),
    .previous_insert(previous_insert),
    .previous_read_start(previous_read_start),
    .previous_read_end(previous_read_end),
    .previous_hits(previous_hits),
    .primary_strand(primary_strand),
    .primary_start(primary_start),
    .primary_score(primary_score),
    .primary_read_start(primary_read_start),
    .primary_read_end(primary_read_end),
    .primary_hits(primary_hits),
    .window_base(window_base),
    .window_start_step(window_start_step),
    .window_length(window_length)
  );

  // records
  logic [127:0] record_data;
  logic [79:0]  extension_data;

  scp_pairing_record u_record (
    .operation(stage_operation[6]),
    .slot(stage_slot[6]),
    .index(stage_index[6]),
    .previous_valid(stage_previous_valid[6]),
    .previous_index(stage_previous_index[6]),
    .slot_tag(slot_tag),
    .slot_count0(slot_count0),
    .slot_count1(slot_count1),
    .slot_flags(slot_flags),
    .pairs_sent(pairs_sent),
    .take_current(take_current),
    .current_found(current_found),
    .current_index(current_index),
    .current_score(current_score),
    .current_strand(current_strand),
    .current_start(current_start),
    .current_insert(current_insert),
    .current_read_start(current_read_start),
    .current_read_end(current_read_end),
    .current_hits(current_hits),
    .previous_strand(previous_strand),
    .previous_start(previous_start),
    .previous_score(previous_score),
    .previous_insert(previous_insert),
    .previous_read_start(previous_read_start),
    .previous_read_end(previous_read_end),
    .previous_hits(previous_hits),
    .primary_strand(primary_strand),
    .primary_start(primary_start),
    .primary_score(primary_score),
    .primary_read_start(primary_read_start),
    .primary_read_end(primary_read_end),
    .primary_hits(primary_hits),
    .window_base(window_base),
    .window_start_step(window_start_step),
    .window_length(window_length),
    .partner_valid(partner_valid),
    .partner_index(partner_index),
    .record_data(record_data),
    .extension_data(extension_data)
  );

  // output buffer
  scp_pairing_output #(
    .DEPTH(RECORD_BUFFER)
  ) u_output (
    .clk(clk),
    .rst_n(reset_n),
    .capture(stage_valid[6]),
    .write(record_write),
    .write_data(record_data),
    .extension_data(extension_data),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_ready(pair_ready),
    .credit(record_credit)
  );

endmodule
