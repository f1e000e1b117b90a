// AHB-Lite master for the register block, one transfer at a time
module mdu_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import mdu_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 400;

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_ADDRESS,
    MASTER_DATA
  } master_state_t;

  // request from the bench
  bit          request_pending;
  bit          request_write;
  bit          request_address_only;
  bit          request_pipelined;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  longint      request_start_cycle;

  // result
  int          completed;
  logic [31:0] read_data;
  bit          error;
  bit          timed_out;
  bit          aborted;
  int          pipelined_taken;
  int          answered_waits;
  longint      fab_cycle;
  longint      address_cycle;

  // clk cycles in which the last data phase began and ended
  longint      data_start_cycle;
  longint      data_end_cycle;

  // pin values for the next cycle, driven on the falling edge
  logic        next_hsel;
  logic [11:0] next_haddr;
  logic [1:0]  next_htrans;
  logic        next_hwrite;
  logic [2:0]  next_hsize;
  logic [31:0] next_hwdata;

  // bus from a fall of fab_rst_n on
  reset_data_t reset_data;

  master_state_t state;
  bit          data_phase;
  bit          error_first;
  int          waits;
  bit          pipelined_issued;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    next_hsel = 1'b0;
    next_haddr = '0;
    next_htrans = IDLE;
    next_hwrite = 1'b0;
    next_hsize = 3'd2;
    next_hwdata = '0;
    request_pending = 1'b0;
    request_write = 1'b0;
    request_address_only = 1'b0;
    request_pipelined = 1'b0;
    request_address = '0;
    request_data = '0;
    request_size = 3'd2;
    request_start_cycle = 0;
    completed = 0;
    read_data = '0;
    error = 1'b0;
    timed_out = 1'b0;
    aborted = 1'b0;
    pipelined_taken = 0;
    answered_waits = 0;
    fab_cycle = 0;
    address_cycle = 0;
    data_start_cycle = -1;
    data_end_cycle = -1;
    state = MASTER_IDLE;
    data_phase = 1'b0;
    error_first = 1'b0;
    waits = 0;
    pipelined_issued = 1'b0;
    reset_data = RESET_DATA_KEPT;
  end

  function automatic logic [31:0] other_data();
    logic [31:0] value;
    do value = $urandom(); while (value[27:0] == request_data[27:0]);
    return value;
  endfunction

  // A master on the fabric reset drops its transfer at the fall of the pin, without waiting for fab_clk. It then
  // drives HTRANS IDLE and stops driving the write's data.
  always @(negedge fab_rst_n) begin
    if (reset_data != RESET_DATA_KEPT) begin
      next_hsel = 1'b0;
      next_htrans = IDLE;
      next_hwrite = 1'b0;
      next_hwdata = reset_data == RESET_DATA_ZERO ? 32'h0 : other_data();
      hsel <= next_hsel;
      htrans <= next_htrans;
      hwrite <= next_hwrite;
      hwdata <= next_hwdata;
    end
  end

  // A fabric reset drops the transfer under way, since the master shares that reset.
  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    if (state != MASTER_DATA) data_phase = 1'b0;
    case (state)
      MASTER_IDLE: begin
        if (request_pending && fab_cycle >= request_start_cycle && (fab_rst_n || reset_data == RESET_DATA_KEPT)) begin
          request_pending = 1'b0;
          next_hsel = 1'b1;
          next_htrans = NONSEQ;
          next_haddr = request_address;
          next_hwrite = request_write;
          next_hsize = request_size;
          state = MASTER_ADDRESS;
        end
      end
      MASTER_ADDRESS: begin
        address_cycle = fab_cycle;
        next_hsel = 1'b0;
        next_htrans = IDLE;
        next_hwrite = 1'b0;
        next_hwdata = request_write ? request_data : 32'h0;
        error_first = 1'b0;
        waits = 0;
        aborted = 1'b0;
        timed_out = 1'b0;
        if (request_address_only) begin
          state = MASTER_IDLE;
          completed++;
        end else begin
          state = MASTER_DATA;
          data_phase = 1'b1;
          data_start_cycle = cycle;
        end
      end
      default: begin
        if (!fab_rst_n) begin
          aborted = 1'b1;
          data_phase = 1'b0;
          pipelined_issued = 1'b0;
          next_hsel = 1'b0;
          next_htrans = IDLE;
          state = MASTER_IDLE;
          completed++;
        end else if (hreadyout) begin
          read_data = hrdata;
          error = hresp;
          answered_waits = waits;
          data_end_cycle = cycle;
          if (hresp && !error_first)
            report_error($sformatf("AHB 0x%03h: ERROR response without its first cycle", request_address));
          if (!hresp && error_first)
            report_error($sformatf("AHB 0x%03h: first ERROR cycle followed by OKAY", request_address));
          next_hwdata = 32'h0;
          state = MASTER_IDLE;
          completed++;

          // A pipelined address phase is sampled with the end of this data phase.
          if (pipelined_issued) begin
            pipelined_issued = 1'b0;
            pipelined_taken++;
            address_cycle = fab_cycle;
            data_start_cycle = cycle;
            next_hsel = 1'b0;
            next_htrans = IDLE;
            next_hwrite = 1'b0;
            next_hwdata = request_write ? request_data : 32'h0;
            error_first = 1'b0;
            waits = 0;
            state = MASTER_DATA;
            data_phase = 1'b1;
          end
        end else begin
          if (hresp) error_first = 1'b1;

          // The next address phase may overlap a data phase that is still waiting, but not an ERROR response.
          if (request_pending && request_pipelined && !pipelined_issued && !hresp) begin
            request_pending = 1'b0;
            next_hsel = 1'b1;
            next_htrans = NONSEQ;
            next_haddr = request_address;
            next_hwrite = request_write;
            next_hsize = request_size;
            pipelined_issued = 1'b1;
          end
          waits++;
          if (waits > WAIT_LIMIT) begin
            report_error($sformatf("AHB 0x%03h: no response within %0d fab_clk cycles", request_address,
                                   WAIT_LIMIT));
            timed_out = 1'b1;
            state = MASTER_IDLE;
            completed++;
          end
        end
      end
    endcase
  end

  always @(negedge fab_clk) begin
    if (!fab_rst_n && reset_data != RESET_DATA_KEPT) begin
      next_hsel = 1'b0;
      next_htrans = IDLE;
      next_hwrite = 1'b0;
      next_hwdata = reset_data == RESET_DATA_ZERO ? 32'h0 : other_data();
    end
    hsel <= next_hsel;
    haddr <= next_haddr;
    htrans <= next_htrans;
    hwrite <= next_hwrite;
    hsize <= next_hsize;
    hwdata <= next_hwdata;
  end

endmodule
