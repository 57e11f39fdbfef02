module scp_pairing_record (
  input  logic [1:0]       operation,
  input  logic [1:0]       slot,
  input  logic [5:0]       index,
  input  logic             previous_valid,
  input  logic [5:0]       previous_index,

  input  logic [3:0][7:0]  slot_tag,
  input  logic [3:0][6:0]  slot_count0,
  input  logic [3:0][6:0]  slot_count1,
  input  logic [3:0][3:0]  slot_flags,
  input  logic [6:0]       pairs_sent,

  input  logic             take_current,
  input  logic             current_found,
  input  logic [5:0]       current_index,
  input  logic [14:0]      current_score,
  input  logic             current_strand,
  input  logic [31:0]      current_start,
  input  logic [15:0]      current_insert,
  input  logic [15:0]      current_read_start,
  input  logic [15:0]      current_read_end,
  input  logic [6:0]       current_hits,
  input  logic             previous_strand,
  input  logic [31:0]      previous_start,
  input  logic [14:0]      previous_score,
  input  logic [15:0]      previous_insert,
  input  logic [15:0]      previous_read_start,
  input  logic [15:0]      previous_read_end,
  input  logic [6:0]       previous_hits,
  input  logic             primary_strand,
  input  logic [31:0]      primary_start,
  input  logic [14:0]      primary_score,
  input  logic [15:0]      primary_read_start,
  input  logic [15:0]      primary_read_end,
  input  logic [6:0]       primary_hits,
  input  logic [31:0]      window_base,
  input  logic [31:0]      window_start_step,
  input  logic [15:0]      window_length,

  output logic             partner_valid,
  output logic [5:0]       partner_index,
  output logic [127:0]     record_data,
  output logic [79:0]      extension_data
);

  localparam logic [1:0] COMPARE = 2'd0;
  localparam logic [1:0] RESCUE = 2'd1;

  logic [15:0] current_sum;
  logic [15:0] previous_sum;
  logic [7:0]  tag;
  logic [31:0] window_start;
  logic [7:0]  primary_count;
  logic [7:0]  partner_count;

  assign partner_valid = current_found | previous_valid;
  assign partner_index = take_current ? current_index : previous_index;

  assign current_sum = 16'(primary_score) + 16'(current_score);
  assign previous_sum = 16'(primary_score) + 16'(previous_score);
  assign tag = slot_tag[slot];

  assign window_start = window_base + window_start_step;

  // hit counts from the stored hits minus one
  assign primary_count = 8'(primary_hits) + 8'd1;
  assign partner_count = 8'(take_current ? current_hits : previous_hits) + 8'd1;

  always_comb begin
    record_data = '0;
    if (operation == COMPARE && partner_valid) begin
      record_data[127:126] = 2'd0;
      record_data[125:118] = tag;
      record_data[117:112] = index;
      record_data[111:106] = partner_index;
      record_data[105] = primary_strand;
      record_data[104] = take_current ? current_strand : previous_strand;
      record_data[103:72] = primary_start;
      record_data[71:40] = take_current ? current_start : previous_start;
      record_data[39:24] = take_current ? current_insert : previous_insert;
      record_data[23:8] = take_current ? current_sum : previous_sum;
    end else if (operation == COMPARE || operation == RESCUE) begin
      record_data[127:126] = 2'd1;
      record_data[125:118] = tag;
      record_data[117] = operation == RESCUE;
      record_data[116:111] = index;
      record_data[110] = primary_strand;
      record_data[109:78] = window_start;
      record_data[77:62] = window_length;
      record_data[61:47] = primary_score;
      record_data[46:31] = primary_read_start;
      record_data[30:15] = primary_read_end;
      record_data[14:7] = primary_count;
    end else begin
      record_data[127:126] = 2'd2;
      record_data[125:118] = tag;
      record_data[117:111] = slot_count0[slot];
      record_data[110:104] = slot_count1[slot];
      record_data[103:97] = pairs_sent;
      record_data[96:93] = slot_flags[slot];
    end
  end

  // bits 117:38 of the pair extension, sent after the pair record with its tag
  assign extension_data[79:64] = primary_read_start;
  assign extension_data[63:48] = primary_read_end;
  assign extension_data[47:40] = primary_count;
  assign extension_data[39:24] = take_current ? current_read_start : previous_read_start;
  assign extension_data[23:8] = take_current ? current_read_end : previous_read_end;
  assign extension_data[7:0] = partner_count;

endmodule
