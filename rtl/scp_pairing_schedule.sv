module scp_pairing_schedule #(
  parameter int COMPARATORS = 8,
  parameter int RECORD_CREDITS = 8,
  parameter int ENTRY_BITS = $clog2(COMPARATORS),
  parameter int SIZE_BITS = $clog2(COMPARATORS + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [3:0]                  slot_waiting,
  input  logic [3:0][6:0]             slot_count0,
  input  logic [3:0][6:0]             slot_count1,
  output logic [3:0]                  slot_take,
  output logic [3:0]                  slot_release,

  output logic                        mate0_read,
  output logic [7:0]                  mate0_read_address,
  output logic                        mate1_read,
  output logic [7:0]                  mate1_read_address,

  output logic [6:0]                  stage_valid,
  output logic [6:0][1:0]             stage_operation,
  output logic [6:0][1:0]             stage_slot,
  output logic [6:0]                  stage_half,
  output logic [6:0]                  stage_last,
  output logic [6:0][5:0]             stage_index,
  output logic [6:0][5:0]             stage_base,
  output logic [6:0][SIZE_BITS-1:0]   stage_size,
  output logic [6:0]                  stage_previous_valid,
  output logic [6:0][5:0]             stage_previous_index,

  output logic                        load_valid,
  output logic                        load_half,
  output logic [ENTRY_BITS-1:0]       load_entry,

  input  logic                        partner_valid,
  input  logic [5:0]                  partner_index,
  output logic                        record_write,
  output logic [6:0]                  pairs_sent,
  input  logic                        record_credit
);

  localparam logic [1:0] COMPARE = 2'd0;
  localparam logic [1:0] RESCUE = 2'd1;
  localparam logic [1:0] END_OF_PAIR = 2'd2;

  localparam logic [2:0] HALF_FREE = 3'd0;
  localparam logic [2:0] HALF_LOADING = 3'd1;
  localparam logic [2:0] HALF_LOADED = 3'd2;
  localparam logic [2:0] HALF_ACTIVE = 3'd3;
  localparam logic [2:0] HALF_RETIRED = 3'd4;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_COMPARE = 2'd1;
  localparam logic [1:0] PHASE_RESCUE = 2'd2;
  localparam logic [1:0] PHASE_END = 2'd3;

  localparam int CREDIT_BITS = $clog2(RECORD_CREDITS + 1);

  // group descriptors of the two bank halves
  logic [1:0][2:0]            half_state;
  logic [1:0][1:0]            half_slot;
  logic [1:0][5:0]            half_base;
  logic [1:0][SIZE_BITS-1:0]  half_size;
  logic [1:0][SIZE_BITS-1:0]  half_loaded;
  logic [1:0][6:0]            half_count0;
  logic [1:0][6:0]            half_count1;
  logic [1:0]                 half_last;
  logic [1:0]                 half_first;
  logic [1:0]                 half_in_use;

  // load side
  logic                       fill_half;
  logic                       job_open;
  logic [1:0]                 job_slot;
  logic [6:0]                 job_base;
  logic [6:0]                 job_count0;
  logic [6:0]                 job_count1;
  logic [1:0]                 job_first;

  // compare side
  logic                       use_half;
  logic [1:0]                 phase;
  logic [6:0]                 compare_index;
  logic [6:0]                 rescue_index;

  logic [63:0]                result_valid;
  logic [63:0][5:0]           result_index;
  logic [63:0]                partnered;
  logic [CREDIT_BITS-1:0]     credits;

  logic [1:0]                 load_stage_valid;
  logic [1:0]                 load_stage_half;
  logic [1:0][ENTRY_BITS-1:0] load_stage_entry;

  // compare side decisions
  logic [1:0]                 current_slot;
  logic [6:0]                 mate0_count;
  logic [6:0]                 mate1_count;
  logic                       compare_final;
  logic                       rescue_final;
  logic                       previous_valid;
  logic                       hazard;
  logic                       credit_free;
  logic                       issue_compare;
  logic                       issue_rescue;
  logic                       issue_end;
  logic                       issue;
  logic                       compare_reads_mate1;
  logic                       skip_rescue;
  logic                       end_in_flight;
  logic                       rescue_reads_mate1;

  assign current_slot = half_slot[use_half];
  assign mate0_count = half_count0[use_half];
  assign mate1_count = half_count1[use_half];
  assign compare_final = compare_index + 7'd1 == mate0_count;
  assign rescue_final = rescue_index + 7'd1 == mate1_count;
  assign previous_valid = result_valid[compare_index[5:0]] & ~half_first[use_half];
  assign credit_free = credits != '0;
  assign skip_rescue = partnered[rescue_index[5:0]] & ~end_in_flight;

  // partners are cleared by the end-of-pair record of the previous pair, so skip only once it has passed
  always_comb begin
    end_in_flight = 1'b0;
    for (int s = 0; s < 7; s++) begin
      if (stage_valid[s] && stage_operation[s] == END_OF_PAIR) begin
        end_in_flight = 1'b1;
      end
    end
  end

  // the result of the previous group must be written before it is read again
  always_comb begin
    hazard = 1'b0;
    for (int s = 0; s < 7; s++) begin
      if (stage_valid[s] && stage_operation[s] == COMPARE && stage_index[s] == compare_index[5:0]) begin
        hazard = ~half_first[use_half];
      end
    end
  end

  assign issue_compare = phase == PHASE_COMPARE & ~hazard & (credit_free | ~half_last[use_half]);
  assign issue_rescue = phase == PHASE_RESCUE & ~skip_rescue & credit_free;
  assign issue_end = phase == PHASE_END & credit_free;
  assign issue = issue_compare | issue_rescue | issue_end;
  assign rescue_reads_mate1 = rescue_index[5:0] < half_base[use_half] | half_size[use_half] == '0;
  assign compare_reads_mate1 = issue_compare & previous_valid | issue_rescue & rescue_reads_mate1;

  // load side decisions
  logic                       fill_free;
  logic                       load_needed;
  logic                       issue_load;
  logic                       start_job;
  logic [3:0]                 start_grant;
  logic [1:0]                 start_slot;
  logic                       allocate;
  logic [6:0]                 remaining;
  logic                       allocate_last;
  logic [SIZE_BITS-1:0]       allocate_size;

  assign fill_free = half_state[fill_half] == HALF_FREE;
  assign load_needed = half_state[fill_half] == HALF_LOADING & half_loaded[fill_half] != half_size[fill_half];
  assign issue_load = load_needed & ~compare_reads_mate1;

  always_comb begin
    start_grant = '0;
    for (int n = 3; n >= 0; n--) begin
      logic [1:0] slot;
      slot = job_first + 2'(n);
      if (slot_waiting[slot]) begin
        start_grant = 4'b0001 << slot;
      end
    end
    start_slot = '0;
    for (int k = 0; k < 4; k++) begin
      if (start_grant[k]) begin
        start_slot = 2'(k);
      end
    end
  end

  // a pair is taken into the job registers one cycle before its first group
  assign start_job = ~job_open & (|slot_waiting);
  assign allocate = fill_free & job_open;
  assign remaining = job_count1 - job_base;
  assign allocate_last = job_count0 == 7'd0 | remaining <= 7'(COMPARATORS);
  assign allocate_size = job_count0 == 7'd0 ? '0 : remaining < 7'(COMPARATORS) ? SIZE_BITS'(remaining) : SIZE_BITS'(COMPARATORS);
  assign slot_take = start_job ? start_grant : 4'b0000;

  // halves still read by operations in flight
  always_comb begin
    half_in_use = '0;
    for (int s = 0; s < 3; s++) begin
      if (stage_valid[s] && stage_operation[s] != END_OF_PAIR) begin
        half_in_use[stage_half[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state <= {HALF_FREE, HALF_FREE};
      fill_half <= 1'b0;
      job_open <= 1'b0;
      job_base <= '0;
      job_first <= '0;
      use_half <= 1'b0;
      phase <= PHASE_IDLE;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_RETIRED && !half_in_use[h]) begin
          half_state[h] <= HALF_FREE;
        end
      end

      // group allocation and loads
      if (start_job) begin
        job_open <= 1'b1;
        job_slot <= start_slot;
        job_base <= '0;
        job_count0 <= slot_count0[start_slot];
        job_count1 <= slot_count1[start_slot];
        job_first <= start_slot + 2'd1;
      end
      if (allocate) begin
        half_state[fill_half] <= allocate_size == '0 ? HALF_LOADED : HALF_LOADING;
        half_slot[fill_half] <= job_slot;
        half_base[fill_half] <= job_base[5:0];
        half_size[fill_half] <= allocate_size;
        half_loaded[fill_half] <= '0;
        half_last[fill_half] <= allocate_last;
        half_first[fill_half] <= job_base == 7'd0;
        half_count0[fill_half] <= job_count0;
        half_count1[fill_half] <= job_count1;
        job_open <= ~allocate_last;
        job_base <= job_base + 7'(COMPARATORS);
        if (allocate_size == '0) begin
          fill_half <= ~fill_half;
        end
      end
      if (issue_load) begin
        half_loaded[fill_half] <= half_loaded[fill_half] + 1'b1;
        if (half_loaded[fill_half] + 1'b1 == half_size[fill_half]) begin
          half_state[fill_half] <= HALF_LOADED;
          fill_half <= ~fill_half;
        end
      end

      // comparison sequence
      case (phase)
        PHASE_IDLE: begin
          if (half_state[use_half] == HALF_LOADED) begin
            half_state[use_half] <= HALF_ACTIVE;
            phase <= mate0_count != 7'd0 ? PHASE_COMPARE : mate1_count != 7'd0 ? PHASE_RESCUE : PHASE_END;
          end
        end
        PHASE_COMPARE: begin
          if (issue_compare && compare_final) begin
            if (half_last[use_half]) begin
              phase <= mate1_count != 7'd0 ? PHASE_RESCUE : PHASE_END;
            end else begin
              half_state[use_half] <= HALF_RETIRED;
              use_half <= ~use_half;
              phase <= PHASE_IDLE;
            end
          end
        end
        PHASE_RESCUE: begin
          if ((issue_rescue || skip_rescue) && rescue_final) begin
            phase <= PHASE_END;
          end
        end
        default: begin
          if (issue_end) begin
            half_state[use_half] <= HALF_RETIRED;
            use_half <= ~use_half;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      compare_index <= '0;
    end else if (issue_compare) begin
      compare_index <= compare_index + 7'd1;
    end
    if (phase != PHASE_RESCUE) begin
      rescue_index <= '0;
    end else if (issue_rescue || skip_rescue) begin
      rescue_index <= rescue_index + 7'd1;
    end
  end

  // operation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      load_stage_valid <= '0;
      load_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], issue};
      load_stage_valid <= {load_stage_valid[0], issue_load};
      load_valid <= load_stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 7; s++) begin
      stage_operation[s] <= stage_operation[s-1];
      stage_slot[s] <= stage_slot[s-1];
      stage_half[s] <= stage_half[s-1];
      stage_last[s] <= stage_last[s-1];
      stage_index[s] <= stage_index[s-1];
      stage_base[s] <= stage_base[s-1];
      stage_size[s] <= stage_size[s-1];
      stage_previous_valid[s] <= stage_previous_valid[s-1];
      stage_previous_index[s] <= stage_previous_index[s-1];
    end
    stage_operation[0] <= issue_compare ? COMPARE : issue_rescue ? RESCUE : END_OF_PAIR;
    stage_slot[0] <= current_slot;
    stage_half[0] <= use_half;
    stage_last[0] <= half_last[use_half];
    stage_index[0] <= issue_compare ? compare_index[5:0] : rescue_index[5:0];
    stage_base[0] <= half_base[use_half];
    stage_size[0] <= half_size[use_half];
    stage_previous_valid[0] <= previous_valid;
    stage_previous_index[0] <= result_index[compare_index[5:0]];

    load_stage_half <= {load_stage_half[0], fill_half};
    load_stage_entry <= {load_stage_entry[0], ENTRY_BITS'(half_loaded[fill_half])};
    load_half <= load_stage_half[1];
    load_entry <= load_stage_entry[1];
  end

  // memory reads, one cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mate0_read <= 1'b0;
      mate1_read <= 1'b0;
    end else begin
      mate0_read <= issue_compare;
      mate1_read <= compare_reads_mate1 | issue_load;
    end
  end

  always_ff @(posedge clk) begin
    mate0_read_address <= {current_slot, compare_index[5:0]};
    if (issue_compare && previous_valid) begin
      mate1_read_address <= {current_slot, result_index[compare_index[5:0]]};
    end else if (issue_rescue && rescue_reads_mate1) begin
      mate1_read_address <= {current_slot, rescue_index[5:0]};
    end else begin
      mate1_read_address <= {half_slot[fill_half], 6'(half_base[fill_half] + 6'(half_loaded[fill_half]))};
    end
  end

  // results, partners and credits at the last stage
  logic rescue_partnered;
  logic rescue_dropped;
  logic record_issue;

  // a rescue looks up its partner flag one stage early, with the partner found in the same cycle passed on
  always_ff @(posedge clk) begin
    if (stage_valid[6] && stage_operation[6] == END_OF_PAIR) begin
      rescue_partnered <= 1'b0;
    end else begin
      rescue_partnered <= partnered[stage_index[5]] | stage_valid[6] & stage_operation[6] == COMPARE & stage_last[6] & partner_valid & partner_index == stage_index[5];
    end
  end

  assign rescue_dropped = stage_valid[6] & stage_operation[6] == RESCUE & rescue_partnered;
  assign record_write = stage_valid[6] & (stage_operation[6] == COMPARE & stage_last[6] | stage_operation[6] == RESCUE & ~rescue_partnered | stage_operation[6] == END_OF_PAIR);
  assign record_issue = issue_compare & half_last[use_half] | issue_rescue | issue_end;

  always_ff @(posedge clk) begin
    if (stage_valid[6] && stage_operation[6] == COMPARE && !stage_last[6]) begin
      result_valid[stage_index[6]] <= partner_valid;
      result_index[stage_index[6]] <= partner_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partnered <= '0;
      pairs_sent <= '0;
      credits <= CREDIT_BITS'(RECORD_CREDITS);
      slot_release <= '0;
    end else begin
      slot_release <= '0;
      if (stage_valid[6] && stage_operation[6] == COMPARE && stage_last[6] && partner_valid) begin
        partnered[partner_index] <= 1'b1;
        pairs_sent <= pairs_sent + 7'd1;
      end
      if (stage_valid[6] && stage_operation[6] == END_OF_PAIR) begin
        partnered <= '0;
        pairs_sent <= '0;
        slot_release[stage_slot[6]] <= 1'b1;
      end
      credits <= credits - CREDIT_BITS'(record_issue) + CREDIT_BITS'(record_credit) + CREDIT_BITS'(rescue_dropped);
    end
  end

endmodule
