// Cycle counts of the workload for the power analysis, bound into the testbench.
module power_probe;

  localparam int BANKS = 8;
  localparam int LANDING = 3;                 // bank enable to rd_valid at the lanes

  longint cycles;
  longint state_cycles [8];
  longint run_cycles;
  longint lanes_busy_cycles;
  longint lanes_idle_in_flight;
  longint message_busy_cycles;
  longint core_busy_cycles;

  longint bank_enable;
  longint bank_write;
  longint bank_read;
  longint bank_write_valid [BANKS];
  longint bank_read_selected [BANKS];
  longint bank_read_used [BANKS];
  longint reads_landed;
  longint reads_used;
  longint landing_mismatch;
  longint replays;

  longint fb_enable [2];
  longint fb_write [2];
  longint re_enable [2];
  longint re_write [2];
  longint fb_beats_landed;
  longint fb_beats_used;

  logic [BANKS-1:0] selected_history [LANDING+1];
  logic             read_history [LANDING+1];
  logic [BANKS-1:0] valid_now;
  logic [BANKS-1:0] selected_now;

  initial begin
    cycles = 0;
    run_cycles = 0;
    lanes_busy_cycles = 0;
    lanes_idle_in_flight = 0;
    message_busy_cycles = 0;
    core_busy_cycles = 0;
    bank_enable = 0;
    bank_write = 0;
    bank_read = 0;
    reads_landed = 0;
    reads_used = 0;
    landing_mismatch = 0;
    replays = 0;
    fb_beats_landed = 0;
    fb_beats_used = 0;
    for (int i = 0; i < 8; i++) state_cycles[i] = 0;
    for (int p = 0; p < BANKS; p++) begin
      bank_write_valid[p] = 0;
      bank_read_selected[p] = 0;
      bank_read_used[p] = 0;
    end
    for (int m = 0; m < 2; m++) begin
      fb_enable[m] = 0;
      fb_write[m] = 0;
      re_enable[m] = 0;
      re_write[m] = 0;
    end
    for (int i = 0; i <= LANDING; i++) begin
      selected_history[i] = '0;
      read_history[i] = 1'b0;
    end
  end

  // PER CYCLE
  // Before the first prune of a codeword only slot 0 is valid, whatever the
  // pruner's registers still hold from the codeword before.
  always @(posedge rmdec_tb.dut.clk) begin
    cycles++;
    state_cycles[int'(rmdec_tb.dut.u_sequencer.state)]++;
    if (rmdec_tb.dut.run_core) run_cycles++;
    if (rmdec_tb.dut.u_lanes.lanes_busy) lanes_busy_cycles++;
    if (!rmdec_tb.dut.u_lanes.lanes_busy && rmdec_tb.dut.u_sequencer.state != 0) lanes_idle_in_flight++;
    if (rmdec_tb.dut.message_busy) message_busy_cycles++;
    if (rmdec_tb.dut.ingest_busy || rmdec_tb.dut.seq_busy || rmdec_tb.dut.message_busy) core_busy_cycles++;

    valid_now = rmdec_tb.dut.u_sequencer.first_leaf ? 8'h01 : rmdec_tb.dut.slot_valid;
    selected_now = '0;
    for (int q = 0; q < BANKS; q++) begin
      if (valid_now[q]) selected_now[rmdec_tb.dut.u_stage_mem.read_sel[q]] = 1'b1;
    end

    if (rmdec_tb.dut.u_stage_mem.bank_en) bank_enable++;
    if (rmdec_tb.dut.u_stage_mem.bank_en && rmdec_tb.dut.u_stage_mem.bank_we) bank_write++;
    if (rmdec_tb.dut.u_stage_mem.bank_en && !rmdec_tb.dut.u_stage_mem.bank_we) bank_read++;
    for (int p = 0; p < BANKS; p++) begin
      if (rmdec_tb.dut.u_stage_mem.bank_en && rmdec_tb.dut.u_stage_mem.bank_we && valid_now[p]) bank_write_valid[p]++;
      if (rmdec_tb.dut.u_stage_mem.bank_en && !rmdec_tb.dut.u_stage_mem.bank_we && selected_now[p]) bank_read_selected[p]++;
    end

    for (int i = LANDING; i > 0; i--) begin
      selected_history[i] = selected_history[i-1];
      read_history[i] = read_history[i-1];
    end
    selected_history[0] = selected_now;
    read_history[0] = rmdec_tb.dut.u_stage_mem.bank_en && !rmdec_tb.dut.u_stage_mem.bank_we;

    if (rmdec_tb.dut.u_stage_mem.rd_valid != read_history[LANDING]) landing_mismatch++;
    if (rmdec_tb.dut.u_lanes.replay) replays++;
    if (rmdec_tb.dut.u_lanes.pass_src == 2'd0 && rmdec_tb.dut.u_stage_mem.rd_valid) begin
      reads_landed++;
      if (rmdec_tb.dut.u_lanes.beat_valid) begin
        reads_used++;
        for (int p = 0; p < BANKS; p++) begin
          if (selected_history[LANDING][p]) bank_read_used[p]++;
        end
      end
    end
    if (rmdec_tb.dut.u_lanes.pass_src != 2'd0 && rmdec_tb.dut.u_lanes.landed) begin
      fb_beats_landed++;
      if (rmdec_tb.dut.u_lanes.beat_valid) fb_beats_used++;
    end

    if (rmdec_tb.dut.u_ingest.fb0_write || rmdec_tb.dut.u_ingest.fb0_read) fb_enable[0]++;
    if (rmdec_tb.dut.u_ingest.fb1_write || rmdec_tb.dut.u_ingest.fb1_read) fb_enable[1]++;
    if (rmdec_tb.dut.u_ingest.fb0_write) fb_write[0]++;
    if (rmdec_tb.dut.u_ingest.fb1_write) fb_write[1]++;
    for (int m = 0; m < 2; m++) begin
      if (rmdec_tb.dut.u_reencoder.mem_en[m]) re_enable[m]++;
      if (rmdec_tb.dut.u_reencoder.mem_en[m] && rmdec_tb.dut.u_reencoder.mem_we[m]) re_write[m]++;
    end
  end

  // REPORT
  final begin
    $display("PROBE cycles %0d", cycles);
    for (int i = 0; i < 8; i++) $display("PROBE state.%0d %0d", i, state_cycles[i]);
    $display("PROBE run %0d", run_cycles);
    $display("PROBE lanes_busy %0d", lanes_busy_cycles);
    $display("PROBE lanes_idle_in_flight %0d", lanes_idle_in_flight);
    $display("PROBE message_busy %0d", message_busy_cycles);
    $display("PROBE core_busy %0d", core_busy_cycles);
    $display("PROBE bank.enable %0d", bank_enable);
    $display("PROBE bank.write %0d", bank_write);
    $display("PROBE bank.read %0d", bank_read);
    for (int p = 0; p < BANKS; p++) begin
      $display("PROBE bank%0d.write_valid %0d", p, bank_write_valid[p]);
      $display("PROBE bank%0d.read_selected %0d", p, bank_read_selected[p]);
      $display("PROBE bank%0d.read_used %0d", p, bank_read_used[p]);
    end
    $display("PROBE reads.landed %0d", reads_landed);
    $display("PROBE reads.used %0d", reads_used);
    $display("PROBE reads.landing_mismatch %0d", landing_mismatch);
    $display("PROBE replays %0d", replays);
    $display("PROBE fb_beats.landed %0d", fb_beats_landed);
    $display("PROBE fb_beats.used %0d", fb_beats_used);
    for (int m = 0; m < 2; m++) begin
      $display("PROBE fb%0d.enable %0d", m, fb_enable[m]);
      $display("PROBE fb%0d.write %0d", m, fb_write[m]);
      $display("PROBE re%0d.enable %0d", m, re_enable[m]);
      $display("PROBE re%0d.write %0d", m, re_write[m]);
    end
  end

endmodule

bind rmdec_tb power_probe u_power_probe ();
