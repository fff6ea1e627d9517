module rmdec_stage_mem_checks (
  input logic clk,
  input logic rst_n,
  input logic pass_start,
  input logic prune_done
);

  // PRUNE AND PASS START
  // The pointer table takes a prune over a pass start in the same cycle, which would leave that
  // pass on the previous pass's selects and mask, so the sequencer must never ask for both.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && prune_done === 1'b1 && pass_start === 1'b1) begin
      $error("stage memory: pass start in a prune cycle");
    end
  end

endmodule

// A flat netlist has no stage memory instance, so the check binds only into RTL runs.
bind rmdec_stage_mem rmdec_stage_mem_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .pass_start (pass_start),
  .prune_done (prune_done)
);
