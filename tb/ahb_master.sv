`timescale 1ns / 1ps

module ahb_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    logic [1:0]  trans;
    int          address;
    bit          write;
    int          size;
    int          burst;
    int unsigned wdata;
    int          stretch;
    real         t_queue;
    real         t_accept;
    real         t_done;
    bit          accepted;
    bit          done;
    bit          error;
    int unsigned rdata;
  } transfer_t;

  transfer_t transfers[$];
  int next_address_phase;
  int address_phase;
  int data_phase;
  int protocol_errors;
  int reset_tail;
  int last_reset_tail;
  bit reset_window;
  bit previous_ready;
  bit previous_resp;
  int unsigned noise;
  event completed;

  // data phases of another slave on the same bus, which this master stretches itself
  logic other_phase;
  logic other_ready;
  int other_left;

  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
    next_address_phase = 0;
    address_phase = -1;
    data_phase = -1;
    protocol_errors = 0;
    reset_tail = 0;
    reset_window = 0;
    previous_ready = 1;
    previous_resp = 0;
    noise = 32'h1234_5678;
    other_phase = 0;
    other_ready = 1;
    other_left = 0;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("%t AHB protocol: %s", $realtime, text);
  endfunction

  function automatic int queue_transfer(logic [1:0] trans, int address, bit write, int size, int unsigned wdata,
                                        int burst = 0, int stretch = -1);
    transfer_t transfer;
    transfer.trans = trans;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.burst = burst;
    transfer.wdata = wdata;
    transfer.stretch = stretch;
    transfer.t_queue = $realtime;
    transfer.t_accept = 0.0;
    transfer.t_done = 0.0;
    transfer.accepted = 0;
    transfer.done = 0;
    transfer.error = 0;
    transfer.rdata = 0;
    transfers.push_back(transfer);
    return transfers.size() - 1;
  endfunction

  function automatic void complete(int id, bit error, int unsigned rdata);
    transfers[id].done = 1;
    transfers[id].error = error;
    transfers[id].rdata = rdata;
    transfers[id].t_done = $realtime;
  endfunction

  task automatic wait_done(int id);
    while (!transfers[id].done)
      @(completed);
  endtask

  task automatic read(int address, output int unsigned data, output bit error);
    int id;
    id = queue_transfer(NONSEQ, address, 0, 2, 0);
    wait_done(id);
    data = transfers[id].rdata;
    error = transfers[id].error;
  endtask

  task automatic write(int address, int unsigned data, output bit error);
    int id;
    id = queue_transfer(NONSEQ, address, 1, 2, data);
    wait_done(id);
    error = transfers[id].error;
  endtask

  always @(posedge clk) begin
    bit ready;
    bit resp;
    bit accept;
    ready = hready;
    resp = hresp;
    accept = 0;

    // response of the data phase
    if (other_phase) begin
      if (other_ready) begin
        complete(data_phase, 0, 0);
        data_phase = -1;
        accept = 1;
      end else begin
        other_left--;
        other_ready <= other_left <= 0;
      end
    end else if (!reset_n) begin
      if (ready || !resp)
        protocol_error("slave not at ERROR wait while the fabric reset is asserted");
      reset_window = 1;
      reset_tail = 0;
    end else if (reset_window) begin
      if (!ready && resp) begin
        reset_tail++;
        if (reset_tail > 3)
          protocol_error("fabric reset held too long after release");
      end else if (ready && resp) begin
        if (reset_tail < 2)
          protocol_error($sformatf("fabric reset ended after %0d cycles", reset_tail));
        reset_window = 0;
        last_reset_tail = reset_tail;
        if (data_phase >= 0) begin
          complete(data_phase, 1, hrdata);
          data_phase = -1;
        end
        accept = 1;
      end else begin
        protocol_error("no ERROR cycle at the end of the fabric reset");
        reset_window = 0;
        accept = ready;
      end
    end else begin
      if (ready && resp && !(!previous_ready && previous_resp))
        protocol_error("ERROR response without its first cycle");
      if (!previous_ready && previous_resp && !(ready && resp))
        protocol_error("ERROR response without its second cycle");
      if (data_phase < 0 && (!ready || resp))
        protocol_error("wait or ERROR with no transfer in its data phase");
      if (data_phase >= 0 && ready) begin
        if ((transfers[data_phase].trans == IDLE || transfers[data_phase].trans == BUSY) && resp)
          protocol_error("IDLE or BUSY not answered by OKAY");
        complete(data_phase, resp, hrdata);
        data_phase = -1;
      end else if (data_phase >= 0 && (transfers[data_phase].trans == IDLE || transfers[data_phase].trans == BUSY)) begin
        protocol_error("wait state on IDLE or BUSY");
      end
      accept = ready;
    end
    previous_ready = (reset_window || other_phase) ? 1'b1 : ready;
    previous_resp = (reset_window || other_phase) ? 1'b0 : resp;

    // address phase
    if (accept) begin
      if (address_phase >= 0) begin
        transfers[address_phase].accepted = 1;
        transfers[address_phase].t_accept = $realtime;
        data_phase = address_phase;
        hwdata <= transfers[address_phase].write ? transfers[address_phase].wdata : noise;
      end else begin
        hwdata <= noise;
      end
      if (address_phase >= 0 && transfers[address_phase].stretch >= 0) begin
        other_phase <= 1;
        other_left = transfers[address_phase].stretch;
        other_ready <= transfers[address_phase].stretch == 0;
      end else begin
        other_phase <= 0;
        other_ready <= 1;
      end
      noise = noise * 1103515245 + 12345;
      if (next_address_phase < transfers.size()) begin
        address_phase = next_address_phase;
        next_address_phase++;
        hsel <= transfers[address_phase].stretch < 0;
        haddr <= transfers[address_phase].address[15:0];
        htrans <= transfers[address_phase].trans;
        hwrite <= transfers[address_phase].write;
        hsize <= transfers[address_phase].size[2:0];
        hburst <= transfers[address_phase].burst[2:0];
        hprot <= noise[3:0];
      end else begin
        address_phase = -1;
        hsel <= 1;
        haddr <= noise[31:16];
        htrans <= IDLE;
        hwrite <= noise[8];
        hsize <= 3'd2;
        hburst <= 0;
        hprot <= 0;
      end
    end
    -> completed;
  end

endmodule
