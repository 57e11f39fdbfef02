module scp_lane_walker (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         start,
  input  logic [59:0]  settings,
  input  logic         hit_overflow,
  output logic         busy,

  input  logic         hold,
  input  logic         stream_valid,
  input  logic         stream_end,
  input  logic [57:0]  stream_data,

  output logic         push,
  output logic [127:0] push_record,
  output logic         chain_drop
);

  // pair settings
  logic [7:0]  tag;
  logic [15:0] gap;
  logic [35:0] window;
  logic        hits_lost;

  always_ff @(posedge clk) begin
    if (start) begin
      tag <= settings[59:52];
      gap <= settings[51:36];
      window <= settings[35:0];
      hits_lost <= hit_overflow;
    end
  end

  // sorted hit, held in the merge output register
  logic        hit_valid;
  logic        hit_end;
  logic        hit_strand;
  logic [32:0] hit_key;
  logic [7:0]  hit_length;
  logic [15:0] hit_offset;

  assign hit_valid = stream_valid && !stream_end;
  assign hit_end = stream_valid && stream_end;
  assign hit_strand = stream_data[57];
  assign hit_key = stream_data[56:24];
  assign hit_length = stream_data[23:16];
  assign hit_offset = stream_data[15:0];

  // join test against the previous hit
  logic        previous_valid;
  logic        previous_strand;
  logic [33:0] previous_limit;
  logic        joins;

  assign joins = previous_valid && (previous_strand == hit_strand) && ({1'b0, hit_key} <= previous_limit);

  // hit extents
  logic [32:0] diagonal;
  logic [31:0] reference;
  logic [32:0] reference_end;
  logic [16:0] read_end;

  assign diagonal = {~hit_key[32], hit_key[31:0]};
  assign reference = hit_key[31:0] + {16'd0, hit_offset};
  assign reference_end = diagonal + {17'd0, hit_offset} + {25'd0, hit_length};
  assign read_end = {1'b0, hit_offset} + {9'd0, hit_length};

  // extent register
  logic        extent_valid;
  logic        extent_end;
  logic        extent_join;
  logic        extent_strand;
  logic [31:0] extent_reference;
  logic [32:0] extent_reference_end;
  logic [15:0] extent_offset;
  logic [16:0] extent_read_end;
  logic [7:0]  extent_length;

  // chain being built
  logic        chain_valid;
  logic        chain_strand;
  logic [31:0] chain_reference_start;
  logic [32:0] chain_reference_end;
  logic [15:0] chain_read_start;
  logic [16:0] chain_read_end;
  logic [14:0] chain_score;
  logic [6:0]  chain_hits;

  logic        end_pending;
  logic [6:0]  chains_sent;
  logic        chains_lost;

  logic        emit_chain;
  logic        emit_end;

  assign emit_chain = !hold && chain_valid && ((extent_valid && !extent_join) || extent_end);
  assign emit_end = !hold && ((extent_end && !chain_valid) || end_pending);
  assign push = (emit_chain && !chains_sent[6]) || emit_end;
  assign chain_drop = emit_chain && chains_sent[6];

  always_comb begin
    if (emit_end) begin
      push_record = {1'b1, tag, chains_sent, hits_lost, chains_lost, window, 74'd0};
    end else begin
      push_record = {1'b0, tag, chain_strand, chain_reference_start, chain_reference_end[31:0],
                     chain_read_start, chain_read_end[15:0], chain_score, chain_hits};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      previous_valid <= 1'b0;
      extent_valid <= 1'b0;
      extent_end <= 1'b0;
      chain_valid <= 1'b0;
      end_pending <= 1'b0;
      chains_sent <= 7'd0;
      chains_lost <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (emit_end) begin
        busy <= 1'b0;
      end
      if (!hold) begin
        if (hit_valid) begin
          previous_valid <= 1'b1;
        end else if (hit_end) begin
          previous_valid <= 1'b0;
        end
        extent_valid <= hit_valid;
        extent_end <= hit_end;
        if (extent_valid && !extent_join) begin
          chain_valid <= 1'b1;
        end else if (extent_end) begin
          chain_valid <= 1'b0;
        end
        end_pending <= extent_end && chain_valid;
        if (emit_end) begin
          chains_sent <= 7'd0;
          chains_lost <= 1'b0;
        end else if (emit_chain) begin
          if (chains_sent[6]) begin
            chains_lost <= 1'b1;
          end else begin
            chains_sent <= chains_sent + 7'd1;
          end
        end
      end
    end

    if (!hold) begin
      if (hit_valid) begin
        previous_strand <= hit_strand;
        previous_limit <= {1'b0, hit_key} + {18'd0, gap};
      end

      extent_join <= joins;
      extent_strand <= hit_strand;
      extent_reference <= reference;
      extent_reference_end <= reference_end;
      extent_offset <= hit_offset;
      extent_read_end <= read_end;
      extent_length <= hit_length;

      // chain fields
      if (extent_valid) begin
        if (extent_join) begin
          if (extent_reference < chain_reference_start) begin
            chain_reference_start <= extent_reference;
          end
          if (extent_reference_end > chain_reference_end) begin
            chain_reference_end <= extent_reference_end;
          end
          if (extent_offset < chain_read_start) begin
            chain_read_start <= extent_offset;
          end
          if (extent_read_end > chain_read_end) begin
            chain_read_end <= extent_read_end;
          end
          chain_score <= chain_score + {7'd0, extent_length};
          chain_hits <= chain_hits + 7'd1;
        end else begin
          chain_strand <= extent_strand;
          chain_reference_start <= extent_reference;
          chain_reference_end <= extent_reference_end;
          chain_read_start <= extent_offset;
          chain_read_end <= extent_read_end;
          chain_score <= {7'd0, extent_length};
          chain_hits <= 7'd0;
        end
      end
    end
  end

endmodule
