module scp_pairing_compare #(
  parameter int COMPARATORS = 8,
  parameter int ENTRY_BITS = $clog2(COMPARATORS),
  parameter int SIZE_BITS = $clog2(COMPARATORS + 1)
) (
  input  logic                       clk,

  input  logic [118:0]               mate0_read_data,
  input  logic [118:0]               mate1_read_data,

  input  logic [6:0][1:0]            stage_operation,
  input  logic [6:0][1:0]            stage_slot,
  input  logic [6:0]                 stage_half,
  input  logic [6:0][5:0]            stage_index,
  input  logic [6:0][5:0]            stage_base,
  input  logic [6:0][SIZE_BITS-1:0]  stage_size,
  input  logic [6:0]                 stage_previous_valid,

  input  logic                       load_valid,
  input  logic                       load_half,
  input  logic [ENTRY_BITS-1:0]      load_entry,

  input  logic [3:0][15:0]           slot_insert_min,
  input  logic [3:0][15:0]           slot_insert_max,
  input  logic [3:0][3:0]            slot_orientation,

  output logic                       take_current,
  output logic                       current_found,
  output logic [5:0]                 current_index,
  output logic [14:0]                current_score,
  output logic                       current_strand,
  output logic [31:0]                current_start,
  output logic [15:0]                current_insert,
  output logic [15:0]                current_read_start,
  output logic [15:0]                current_read_end,
  output logic [6:0]                 current_hits,
  output logic                       previous_strand,
  output logic [31:0]                previous_start,
  output logic [14:0]                previous_score,
  output logic [15:0]                previous_insert,
  output logic [15:0]                previous_read_start,
  output logic [15:0]                previous_read_end,
  output logic [6:0]                 previous_hits,
  output logic                       primary_strand,
  output logic [31:0]                primary_start,
  output logic [14:0]                primary_score,
  output logic [15:0]                primary_read_start,
  output logic [15:0]                primary_read_end,
  output logic [6:0]                 primary_hits,
  output logic [31:0]                window_base,
  output logic [31:0]                window_start_step,
  output logic [15:0]                window_length
);

  localparam logic [1:0] RESCUE = 2'd1;

  // memory word: hits minus one, read end, read start, score, reference end, reference start, strand
  function automatic logic word_strand(input logic [118:0] word);
    return word[0];
  endfunction

  function automatic logic [31:0] word_start(input logic [118:0] word);
    return word[32:1];
  endfunction

  function automatic logic [31:0] word_end(input logic [118:0] word);
    return word[64:33];
  endfunction

  function automatic logic [14:0] word_score(input logic [118:0] word);
    return word[79:65];
  endfunction

  function automatic logic [15:0] word_read_start(input logic [118:0] word);
    return word[95:80];
  endfunction

  function automatic logic [15:0] word_read_end(input logic [118:0] word);
    return word[111:96];
  endfunction

  function automatic logic [6:0] word_hits(input logic [118:0] word);
    return word[118:112];
  endfunction

  // read data capture
  logic [118:0] mate0_word;
  logic [118:0] mate1_word;

  always_ff @(posedge clk) begin
    mate0_word <= mate0_read_data;
    mate1_word <= mate1_read_data;
  end

  // mate-1 bank, two halves
  logic [1:0][COMPARATORS-1:0]        bank_strand;
  logic [1:0][COMPARATORS-1:0][31:0]  bank_start;
  logic [1:0][COMPARATORS-1:0][31:0]  bank_end;
  logic [1:0][COMPARATORS-1:0][14:0]  bank_score;
  logic [1:0][COMPARATORS-1:0][15:0]  bank_read_start;
  logic [1:0][COMPARATORS-1:0][15:0]  bank_read_end;
  logic [1:0][COMPARATORS-1:0][6:0]   bank_hits;
  logic [1:0][COMPARATORS-1:0][COMPARATORS-1:0] beats;

  // beats[h][k][m], m < k: entry k has the higher score, so it wins over the lower index m
  always_ff @(posedge clk) begin
    if (load_valid) begin
      bank_strand[load_half][load_entry] <= word_strand(mate1_word);
      bank_start[load_half][load_entry] <= word_start(mate1_word);
      bank_end[load_half][load_entry] <= word_end(mate1_word);
      bank_score[load_half][load_entry] <= word_score(mate1_word);
      bank_read_start[load_half][load_entry] <= word_read_start(mate1_word);
      bank_read_end[load_half][load_entry] <= word_read_end(mate1_word);
      bank_hits[load_half][load_entry] <= word_hits(mate1_word);
      for (int m = 0; m < COMPARATORS - 1; m++) begin
        if (m < int'(load_entry)) begin
          beats[load_half][load_entry][m] <= word_score(mate1_word) > bank_score[load_half][m];
        end
      end
    end
  end

  // insert sizes, the streamed mate-0 chain against each bank entry and against the previous partner
  logic [COMPARATORS-1:0]       enable3;
  logic [COMPARATORS-1:0]       enable4;
  logic [COMPARATORS-1:0][31:0] insert;
  logic [31:0]                  previous_insert4;
  logic [COMPARATORS-1:0]       operand_strand;
  logic [COMPARATORS-1:0][31:0] operand_start;
  logic [COMPARATORS-1:0][31:0] operand_end;

  // bank operands are selected a cycle early, which keeps the half select out of the comparison
  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPARATORS; k++) begin
      operand_strand[k] <= bank_strand[stage_half[1]][k];
      operand_start[k] <= bank_start[stage_half[1]][k];
      operand_end[k] <= bank_end[stage_half[1]][k];
    end
  end

  for (genvar k = 0; k < COMPARATORS; k++) begin : g_comparator
    scp_pairing_insert u_insert (
      .clk(clk),
      .start0(word_start(mate0_word)),
      .end0(word_end(mate0_word)),
      .start1(operand_start[k]),
      .end1(operand_end[k]),
      .insert(insert[k])
    );
  end

  scp_pairing_insert u_previous_insert (
    .clk(clk),
    .start0(word_start(mate0_word)),
    .end0(word_end(mate0_word)),
    .start1(word_start(mate1_word)),
    .end1(word_end(mate1_word)),
    .insert(previous_insert4)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPARATORS; k++) begin
      enable3[k] <= k < int'(stage_size[2]) && slot_orientation[stage_slot[2]][{word_strand(mate0_word), operand_strand[k]}];
    end
    enable4 <= enable3;
  end

  // chain fields along the pipeline; a rescue of mate 1 carries the mate-1 chain
  logic [118:0] primary3;
  logic [118:0] primary4;
  logic [118:0] primary5;
  logic [118:0] previous3;
  logic [118:0] previous4;
  logic [118:0] previous5;
  logic [15:0] previous_insert5;

  always_ff @(posedge clk) begin
    primary3 <= stage_operation[2] == RESCUE ? mate1_word : mate0_word;
    primary4 <= primary3;
    primary5 <= primary4;
    previous3 <= mate1_word;
    previous4 <= previous3;
    previous5 <= previous4;
    previous_insert5 <= previous_insert4[15:0];
  end

  // window and orientation check
  logic [15:0]                  insert_min4;
  logic [15:0]                  insert_max4;
  logic [COMPARATORS-1:0]       compatible5;
  logic [COMPARATORS-1:0][15:0] insert5;

  always_ff @(posedge clk) begin
    insert_min4 <= slot_insert_min[stage_slot[3]];
    insert_max4 <= slot_insert_max[stage_slot[3]];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPARATORS; k++) begin
      compatible5[k] <= enable4[k] & insert[k][31:16] == 16'd0 & insert[k][15:0] >= insert_min4 & insert[k][15:0] <= insert_max4;
      insert5[k] <= insert[k][15:0];
    end
  end

  // best partner of the group: highest score, then lowest index
  logic [COMPARATORS-1:0]      winner;
  logic [COMPARATORS-1:0]      above_previous;
  logic                        bank_rescue;
  logic [5:0]                  rescue_entry;
  logic [COMPARATORS-1:0]      rescue_select;
  logic [COMPARATORS-1:0]      select;
  logic [ENTRY_BITS-1:0]       winner_entry;
  logic [14:0]                 winner_score;
  logic                        winner_strand;
  logic [31:0]                 winner_start;
  logic [31:0]                 winner_end;
  logic [15:0]                 winner_insert;
  logic [15:0]                 winner_read_start;
  logic [15:0]                 winner_read_end;
  logic [6:0]                  winner_hits;
  logic                        rescue_strand;
  logic [15:0]                 insert_min5;
  logic [15:0]                 insert_max5;

  always_comb begin
    for (int k = 0; k < COMPARATORS; k++) begin
      logic blocked;
      blocked = 1'b0;
      for (int m = 0; m < COMPARATORS; m++) begin
        if (m < k) begin
          blocked = blocked | compatible5[m] & ~beats[stage_half[5]][k][m];
        end
        if (m > k) begin
          blocked = blocked | compatible5[m] & beats[stage_half[5]][m][k];
        end
      end
      winner[k] = compatible5[k] & ~blocked;
      above_previous[k] = bank_score[stage_half[5]][k] > word_score(previous5);
    end
  end

  // unpaired mate-1 chains of the last group are taken from the bank, which saves their mate-1 reads
  assign rescue_entry = stage_index[4] - stage_base[4];

  always_ff @(posedge clk) begin
    bank_rescue <= stage_operation[4] == RESCUE && stage_index[4] >= stage_base[4] && stage_size[4] != '0;
    for (int k = 0; k < COMPARATORS; k++) begin
      rescue_select[k] <= rescue_entry == 6'(k);
    end
  end

  always_comb begin
    for (int k = 0; k < COMPARATORS; k++) begin
      select[k] = bank_rescue ? rescue_select[k] : winner[k];
    end
  end

  always_comb begin
    winner_entry = '0;
    winner_score = '0;
    winner_strand = 1'b0;
    winner_start = '0;
    winner_end = '0;
    winner_insert = '0;
    winner_read_start = '0;
    winner_read_end = '0;
    winner_hits = '0;
    for (int k = 0; k < COMPARATORS; k++) begin
      winner_entry = winner_entry | (select[k] ? ENTRY_BITS'(k) : '0);
      winner_insert = winner_insert | (select[k] ? insert5[k] : '0);
      winner_score = winner_score | (select[k] ? bank_score[stage_half[5]][k] : '0);
      winner_strand = winner_strand | select[k] & bank_strand[stage_half[5]][k];
      winner_start = winner_start | (select[k] ? bank_start[stage_half[5]][k] : '0);
      winner_end = winner_end | (select[k] ? bank_end[stage_half[5]][k] : '0);
      winner_read_start = winner_read_start | (select[k] ? bank_read_start[stage_half[5]][k] : '0);
      winner_read_end = winner_read_end | (select[k] ? bank_read_end[stage_half[5]][k] : '0);
      winner_hits = winner_hits | (select[k] ? bank_hits[stage_half[5]][k] : '0);
    end
  end

  // a tie keeps the earlier group, whose indices are lower
  always_ff @(posedge clk) begin
    take_current <= |(winner & above_previous) | (|compatible5) & ~stage_previous_valid[5];
    current_found <= |compatible5;
    current_index <= stage_base[5] + 6'(winner_entry);
    current_score <= winner_score;
    current_strand <= winner_strand;
    current_start <= winner_start;
    current_insert <= winner_insert;
    current_read_start <= winner_read_start;
    current_read_end <= winner_read_end;
    current_hits <= winner_hits;
    previous_strand <= word_strand(previous5);
    previous_start <= word_start(previous5);
    previous_score <= word_score(previous5);
    previous_insert <= previous_insert5;
    previous_read_start <= word_read_start(previous5);
    previous_read_end <= word_read_end(previous5);
    previous_hits <= word_hits(previous5);
    primary_strand <= rescue_strand;
    primary_start <= bank_rescue ? winner_start : word_start(primary5);
    primary_score <= bank_rescue ? winner_score : word_score(primary5);
    primary_read_start <= bank_rescue ? winner_read_start : word_read_start(primary5);
    primary_read_end <= bank_rescue ? winner_read_end : word_read_end(primary5);
    primary_hits <= bank_rescue ? winner_hits : word_hits(primary5);
  end

  // rescue window on the other strand: from the start of a forward chain, back from the end of a reverse one
  // the strand of a bank rescue has its own select, so that the window steps do not wait for the winner
  always_comb begin
    rescue_strand = word_strand(primary5) & ~bank_rescue;
    for (int k = 0; k < COMPARATORS; k++) begin
      rescue_strand = rescue_strand | bank_rescue & rescue_select[k] & bank_strand[stage_half[5]][k];
    end
  end

  assign insert_min5 = slot_insert_min[stage_slot[5]];
  assign insert_max5 = slot_insert_max[stage_slot[5]];

  always_ff @(posedge clk) begin
    if (rescue_strand) begin
      window_base <= bank_rescue ? winner_end : word_end(primary5);
      window_start_step <= -32'(insert_max5);
    end else begin
      window_base <= bank_rescue ? winner_start : word_start(primary5);
      window_start_step <= 32'(insert_min5);
    end
    window_length <= insert_max5 - insert_min5;
  end

endmodule
