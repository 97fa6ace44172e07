s/^  always_ff @(posedge clk_core_root) begin$/  always_comb begin/
s/^  always_ff @(posedge hclk_root) begin$/  always_comb begin/
