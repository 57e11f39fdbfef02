module scp_lane_output (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [1:0]        record_valid,
  input  logic [1:0][127:0] record,
  output logic [1:0]        record_pop,
  input  logic [1:0]        chain_drop,

  output logic              chain_valid,
  output logic              chain_last,
  output logic [127:0]      chain_data,
  input  logic              chain_ready,
  output logic [31:0]       chains_dropped
);

  // a mate whose end-of-mate has left waits for the other mate's, so that
  // all transfers of a pair come before those of the next pair
  logic [1:0] mate_done;
  logic [1:0] eligible;
  logic       select;
  logic       load;
  logic       selected_last;
  logic [1:0] dropped;

  assign eligible = record_valid & ~mate_done;
  assign select = !eligible[0];
  assign load = (eligible != 2'b00) && (!chain_valid || chain_ready);
  assign record_pop[0] = load && !select;
  assign record_pop[1] = load && select;
  assign selected_last = record[select][127];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_valid <= 1'b0;
      mate_done <= 2'b00;
      dropped <= 2'b00;
      chains_dropped <= 32'd0;
    end else begin
      if (load) begin
        chain_valid <= 1'b1;
      end else if (chain_ready) begin
        chain_valid <= 1'b0;
      end
      if (load && selected_last) begin
        if (mate_done[!select]) begin
          mate_done <= 2'b00;
        end else begin
          mate_done[select] <= 1'b1;
        end
      end
      dropped <= chain_drop;
      chains_dropped <= chains_dropped + {31'd0, dropped[0]} + {31'd0, dropped[1]};
    end
    if (load) begin
      chain_last <= selected_last;
      chain_data <= {record[select][126:119], select, record[select][118:0]};
    end
  end

endmodule
