// AHB-Lite slave with the control and status registers.
module rmdec_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        run,            // RUN for the core, one cycle after the register
  output logic [1:0]  code_r,         // CODE as it was when RUN last rose
  output logic [3:0]  code_m,
  input  logic        core_busy,      // core BUSY after its synchronizer
  input  logic        core_in_reset,  // rst_n seen low
  input  logic        done_event,     // pulse for each decoded codeword
  input  logic [16:0] done_metric     // stable while done_event is seen
);

  localparam logic [2:0] REG_CTRL   = 3'd0;
  localparam logic [2:0] REG_CODE   = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_COUNT  = 3'd3;
  localparam logic [2:0] REG_METRIC = 3'd4;
  localparam logic [2:0] REG_NONE   = 3'd7;

  // REGISTERS
  logic        run_q;
  logic [2:0]  irq_enable_q;             // CORE_RESET_IE, ERROR_IE, DONE_IE
  logic [1:0]  code_r_q;
  logic [3:0]  code_m_q;
  logic        done_q;
  logic        error_q;
  logic        core_reset_q;
  logic [31:0] count_q;
  logic [16:0] metric_q;
  logic [3:0]  stop_hold_q;              // BUSY after RUN falls, until the core's BUSY has crossed
  logic        irq_q;
  logic [31:0] hrdata_q;

  // Data phase of a write
  logic        write_pending_q;
  logic [2:0]  write_reg_q;

  // ADDRESS PHASE
  logic       access;
  logic [2:0] addr_reg;

  assign access = hsel && hready && htrans[1];

  always_comb begin
    if ((haddr[11:5] == 7'd0) && (haddr[4:2] <= REG_METRIC)) begin
      addr_reg = haddr[4:2];
    end else begin
      addr_reg = REG_NONE;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pending_q <= 1'b0;
      write_reg_q <= REG_NONE;
    end else begin
      write_pending_q <= access && hwrite;
      write_reg_q <= (access && hwrite) ? addr_reg : REG_NONE;
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_code;
  logic write_status;

  assign write_ctrl = write_pending_q && (write_reg_q == REG_CTRL);
  assign write_code = write_pending_q && (write_reg_q == REG_CODE);
  assign write_status = write_pending_q && (write_reg_q == REG_STATUS);

  // NEXT REGISTER VALUES
  logic        busy;
  logic        code_supported;
  logic        error_event;
  logic        run_next;
  logic [2:0]  irq_enable_next;
  logic [1:0]  code_r_next;
  logic [3:0]  code_m_next;
  logic        done_next;
  logic        error_next;
  logic        core_reset_next;
  logic [31:0] count_next;
  logic [16:0] metric_next;

  // RUN and a short hold after it falls count as busy. A run too short for the
  // core's BUSY to cross back would otherwise let a new rise of RUN load the
  // core's copy of CODE while the core may still take the old one.
  assign busy = core_busy || run_q || (stop_hold_q != 4'd0);
  assign code_supported = (code_m_q >= 4'd6) && (code_m_q <= 4'd10);
  assign error_event = write_ctrl && hwdata[0] && !busy && !code_supported;

  always_comb begin
    run_next = run_q;
    if (write_ctrl) begin
      if (!hwdata[0]) begin
        run_next = 1'b0;
      end else if (!busy) begin
        run_next = code_supported;
      end
    end
  end

  assign irq_enable_next = write_ctrl ? hwdata[3:1] : irq_enable_q;
  assign code_r_next = (write_code && !busy) ? hwdata[1:0] : code_r_q;
  assign code_m_next = (write_code && !busy) ? hwdata[11:8] : code_m_q;

  // Set wins over a clear in the same cycle.
  assign done_next = (done_q && !(write_status && hwdata[1])) || done_event;
  assign error_next = (error_q && !(write_status && hwdata[2])) || error_event;
  assign core_reset_next = (core_reset_q && !(write_status && hwdata[3])) || core_in_reset;

  assign count_next = count_q + {31'd0, done_event};
  assign metric_next = done_event ? done_metric : metric_q;

  // REGISTER UPDATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      run_q <= 1'b0;
      irq_enable_q <= 3'd0;
      code_r_q <= 2'd3;
      code_m_q <= 4'd10;
      done_q <= 1'b0;
      error_q <= 1'b0;
      core_reset_q <= 1'b0;
      count_q <= 32'd0;
      metric_q <= 17'd0;
      stop_hold_q <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      run_q <= run_next;
      irq_enable_q <= irq_enable_next;
      code_r_q <= code_r_next;
      code_m_q <= code_m_next;
      done_q <= done_next;
      error_q <= error_next;
      core_reset_q <= core_reset_next;
      count_q <= count_next;
      metric_q <= metric_next;
      irq_q <= (done_q && irq_enable_q[0]) || (error_q && irq_enable_q[1]) || (core_reset_q && irq_enable_q[2]);
      if (run_q) begin
        stop_hold_q <= 4'd15;
      end else if (stop_hold_q != 4'd0) begin
        stop_hold_q <= stop_hold_q - 4'd1;
      end
    end
  end

  // CODE FOR THE CORE
  // The core takes CODE at the rise of its synchronized RUN, and again when a core
  // reset ends with RUN at 1. It reads code_r_run_q and code_m_run_q, a copy of CODE
  // loaded at the edge at which run_q rises and cleared by no reset, so that a
  // fabric reset leaves the code that was selected when RUN rose. RUN goes to the
  // core from run_send_q, one cycle after run_q, so that the copy is loaded and
  // settled before the core can see RUN rise. A fabric reset that meets the edge at
  // which RUN rises holds run_send_q at 0 over the next edge, since it lasts at
  // least 8 cycles, so a copy torn by that reset is never sent.
  //
  // The load is decided from start_write_q and start_ready_q, which hold the write
  // decode and the start condition of this cycle as plain registers that no reset
  // clears. A fabric reset reaches the load only through core_busy, which it sets,
  // so it can end a load but never make one. Outside a fabric reset and the two
  // cycles after it, in which core_busy is 1, code_load equals the rise of run_q.
  logic       start_write_q;             // a write to CTRL is in its data phase
  logic       start_ready_q;             // RUN, the hold after it and CODE allow a start
  logic       code_load;
  logic       run_send_q;
  logic [1:0] code_r_run_q;
  logic [3:0] code_m_run_q;

  always_ff @(posedge hclk) begin
    start_write_q <= access && hwrite && (addr_reg == REG_CTRL);
    start_ready_q <= !run_next && !run_q && (stop_hold_q <= 4'd1)
                     && (code_m_next >= 4'd6) && (code_m_next <= 4'd10);
  end

  assign code_load = start_write_q && hwdata[0] && start_ready_q && !core_busy;

  always_ff @(posedge hclk) begin
    if (code_load) begin
      code_r_run_q <= code_r_q;
      code_m_run_q <= code_m_q;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      run_send_q <= 1'b0;
    end else begin
      run_send_q <= run_q;
    end
  end

  // READ DATA
  // A read whose address phase is the data phase of a write to the same register
  // returns the value that the write leaves, events of that cycle included.
  logic [31:0] read_now;
  logic [31:0] read_after_write;
  logic        forward;

  always_comb begin
    case (addr_reg)
      REG_CTRL:   read_now = {28'd0, irq_enable_q, run_q};
      REG_CODE:   read_now = {20'd0, code_m_q, 6'd0, code_r_q};
      REG_STATUS: read_now = {28'd0, core_reset_q, error_q, done_q, busy};
      REG_COUNT:  read_now = count_q;
      REG_METRIC: read_now = {15'd0, metric_q};
      default:    read_now = 32'd0;
    endcase
  end

  always_comb begin
    case (addr_reg)
      REG_CTRL:   read_after_write = {28'd0, irq_enable_next, run_next};
      REG_CODE:   read_after_write = {20'd0, code_m_next, 6'd0, code_r_next};
      REG_STATUS: read_after_write = {28'd0, core_reset_next, error_next, done_next, busy};
      REG_COUNT:  read_after_write = count_next;
      REG_METRIC: read_after_write = {15'd0, metric_next};
      default:    read_after_write = 32'd0;
    endcase
  end

  assign forward = write_pending_q && (write_reg_q == addr_reg);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= 32'd0;
    end else if (access && !hwrite) begin
      hrdata_q <= forward ? read_after_write : read_now;
    end
  end

  // OUTPUTS
  assign hrdata = hrdata_q;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign irq = irq_q;

  assign run = run_send_q;
  assign code_r = code_r_run_q;
  assign code_m = code_m_run_q;

  // UNUSED
  // Every access is taken as a word access, and bursts need nothing special.
  logic unused_inputs;

  assign unused_inputs = ^{haddr[1:0], htrans[0], hsize, hburst, hprot, hwdata[31:12], hwdata[7:4]};

endmodule
