module scp_pairing_intake (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       chain_valid,
  input  logic [3:0]       chain_last,
  input  logic [511:0]     chain_data,
  output logic [3:0]       chain_ready,

  input  logic             mate0_read,
  input  logic             mate1_read,
  output logic             mate0_write,
  output logic [7:0]       mate0_write_address,
  output logic [118:0]     mate0_write_data,
  output logic             mate1_write,
  output logic [7:0]       mate1_write_address,
  output logic [118:0]     mate1_write_data,

  input  logic [3:0]       slot_take,
  input  logic [3:0]       slot_release,
  output logic [3:0]       slot_waiting,
  output logic [3:0][6:0]  slot_count0,
  output logic [3:0][6:0]  slot_count1,
  output logic [3:0][7:0]  slot_tag,
  output logic [3:0][15:0] slot_insert_min,
  output logic [3:0][15:0] slot_insert_max,
  output logic [3:0][3:0]  slot_orientation,
  output logic [3:0][3:0]  slot_flags
);

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [3:0] grant;
    logic [1:0] lane;
    grant = '0;
    for (int n = 3; n >= 0; n--) begin
      lane = first + 2'(n);
      if (request[lane]) begin
        grant = 4'b0001 << lane;
      end
    end
    return grant;
  endfunction

  // memory word: hits minus one, read end, read start, score, reference end, reference start, strand
  function automatic logic [118:0] chain_word(input logic [118:0] data);
    return {data[6:0], data[37:22], data[53:38], data[21:7], data[85:54], data[117:86], data[118]};
  endfunction

  logic [3:0][1:0]         buffer_last;
  logic [3:0][1:0][127:0]  buffer_data;
  logic [3:0]              entry_valid;
  logic [3:0]              entry_last;
  logic [3:0][127:0]       entry_data;

  logic [3:0]         end_of_mate0;
  logic [3:0]         end_of_mate1;
  logic [3:0]         taken;
  logic [3:0]         slot_full;

  logic [1:0]         mate0_first;
  logic [1:0]         mate1_first;
  logic [3:0]         mate0_request;
  logic [3:0]         mate1_request;
  logic [3:0]         mate0_grant;
  logic [3:0]         mate1_grant;
  logic [3:0]         end_request;
  logic [3:0]         consume;

  // requests
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_full[k] = end_of_mate0[k] & end_of_mate1[k];
      end_request[k] = entry_valid[k] & entry_last[k] & ~slot_full[k];
      mate0_request[k] = entry_valid[k] & ~entry_last[k] & ~entry_data[k][119] & ~slot_full[k];
      mate1_request[k] = entry_valid[k] & ~entry_last[k] & entry_data[k][119] & ~slot_full[k];
    end
  end

  // write arbitration, comparator reads first
  assign mate0_grant = mate0_read ? 4'b0000 : round_robin(mate0_request, mate0_first);
  assign mate1_grant = mate1_read ? 4'b0000 : round_robin(mate1_request, mate1_first);
  assign consume = end_request | mate0_grant | mate1_grant;

  always_comb begin
    mate0_write_address = '0;
    mate0_write_data = '0;
    mate1_write_address = '0;
    mate1_write_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (mate0_grant[k]) begin
        mate0_write_address = {2'(k), slot_count0[k][5:0]};
        mate0_write_data = chain_word(entry_data[k][118:0]);
      end
      if (mate1_grant[k]) begin
        mate1_write_address = {2'(k), slot_count1[k][5:0]};
        mate1_write_data = chain_word(entry_data[k][118:0]);
      end
    end
  end

  assign mate0_write = |mate0_grant;
  assign mate1_write = |mate1_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mate0_first <= '0;
      mate1_first <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (mate0_grant[k]) begin
          mate0_first <= 2'(k + 1);
        end
        if (mate1_grant[k]) begin
          mate1_first <= 2'(k + 1);
        end
      end
    end
  end

  // two input registers per lane, written at the write pointer and read at the read pointer
  logic [3:0]            arrive;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0][1:0]       count;

  assign arrive = chain_valid & chain_ready;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (chain_ready[k]) begin
        buffer_last[k][write_pointer[k]] <= chain_last[k];
        buffer_data[k][write_pointer[k]] <= chain_data[128*k +: 128];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_valid[k] = count[k] != 2'd0;
      entry_last[k] = buffer_last[k][read_pointer[k]];
      entry_data[k] = buffer_data[k][read_pointer[k]];
    end
  end

  // a high ready promises a free register in the next cycle, so a transfer is never lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      chain_ready <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] count_next;
        logic       full_next;
        count_next = count[k] + 2'(arrive[k]) - 2'(consume[k]);
        full_next = ~slot_release[k] & (slot_full[k] | end_request[k] & (entry_data[k][119] ? end_of_mate0[k] : end_of_mate1[k]));
        write_pointer[k] <= write_pointer[k] ^ arrive[k];
        read_pointer[k] <= read_pointer[k] ^ consume[k];
        count[k] <= count_next;
        chain_ready[k] <= count_next != 2'd2 & ~full_next;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_of_mate0 <= '0;
      end_of_mate1 <= '0;
      taken <= '0;
      slot_count0 <= '0;
      slot_count1 <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (slot_release[k]) begin
          end_of_mate0[k] <= 1'b0;
          end_of_mate1[k] <= 1'b0;
          taken[k] <= 1'b0;
          slot_count0[k] <= '0;
          slot_count1[k] <= '0;
        end else begin
          if (slot_take[k]) begin
            taken[k] <= 1'b1;
          end
          if (end_request[k] & ~entry_data[k][119]) begin
            end_of_mate0[k] <= 1'b1;
          end
          if (end_request[k] & entry_data[k][119]) begin
            end_of_mate1[k] <= 1'b1;
          end
          if (mate0_grant[k]) begin
            slot_count0[k] <= slot_count0[k] + 7'd1;
          end
          if (mate1_grant[k]) begin
            slot_count1[k] <= slot_count1[k] + 7'd1;
          end
        end
      end
    end
  end

  // settings and flags from the end-of-mate transfers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (end_request[k] & ~entry_data[k][119]) begin
        slot_flags[k][3] <= entry_data[k][111];
        slot_flags[k][1] <= entry_data[k][110];
      end
      if (end_request[k] & entry_data[k][119]) begin
        slot_flags[k][2] <= entry_data[k][111];
        slot_flags[k][0] <= entry_data[k][110];
        slot_tag[k] <= entry_data[k][127:120];
        slot_insert_min[k] <= entry_data[k][109:94];
        slot_insert_max[k] <= entry_data[k][93:78];
        slot_orientation[k] <= entry_data[k][77:74];
      end
    end
  end

  assign slot_waiting = slot_full & ~taken;

endmodule
