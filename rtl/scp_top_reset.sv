module scp_top_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_rst_n,
  output logic register_rst_n
);

  logic rst_pin_n;

  // core reset
  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
  end

  scp_reset_pipeline #(
    .STAGES(2)
  ) u_core_pipeline (
    .clk(clk),
    .reset_in_n(rst_pin_n),
    .reset_out_n(core_rst_n)
  );

  // register port reset
  // the registers must hold their reset values from the second axi_clk edge
  // that samples s_axi_aresetn low, so the pin register drives them directly
  always_ff @(posedge axi_clk) begin
    register_rst_n <= s_axi_aresetn;
  end

endmodule
