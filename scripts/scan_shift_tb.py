import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--extra", type=int, default=256)
args = parser.parse_args()

report = json.load(open(args.chains))
top = report["top"]
chains = report["chains"]
count = len(chains)
lengths = [entry["flops"] for entry in chains]
inverting = [1 if entry["inverting"] else 0 for entry in chains]
cycles = max(lengths) + args.extra

connections = []
for name, (direction, width) in sorted(report["ports"].items()):
    if name in ("clk", "scan_en", "scan_in", "scan_out"):
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        connections.append(f"    .{name}({width}'d0)")
    else:
        connections.append(f"    .{name}()")

bench = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int ALTERNATING = 64;
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(value) for value in lengths)}}};
  localparam bit INVERTING [CHAINS] = '{{{", ".join(str(value) for value in inverting)}}};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 clk = ~clk;

  // shift, and sample each output just after the falling edge, where a
  // lockup latch at the end of a chain has opened
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[t][k] = t < ALTERNATING ? t[0] ^ k[0] : 1'($urandom);
      end
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      #2;
      seen[t] = scan_out;
      scan_in = sent[t];
    end
    check();
  end

  function automatic int measured_length(int k);
    for (int d = 0; d < CYCLES - ALTERNATING; d++) begin
      bit match = 1'b1;
      for (int t = d; t < CYCLES && match; t++) begin
        match = seen[t][k] == (sent[t-d][k] ^ INVERTING[k]);
      end
      if (match) begin
        return d;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int errors = 0;
      int first = -1;
      int checked = 0;
      int measured;
      for (int t = LENGTH[k]; t < CYCLES; t++) begin
        checked++;
        if (seen[t][k] !== (sent[t-LENGTH[k]][k] ^ INVERTING[k])) begin
          errors++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      measured = measured_length(k);
      $display("chain %2d: length %5d, %s, measured %5d, %0d bits checked, %0d mismatches%s",
               k, LENGTH[k], INVERTING[k] ? "inverting" : "not inverting", measured, checked, errors,
               first >= 0 ? $sformatf(" (first at cycle %0d)", first) : "");
      if (errors != 0 || measured != LENGTH[k]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  endtask

endmodule
"""
open(args.output, "w").write(bench)
