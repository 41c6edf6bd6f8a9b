// AHB-Lite master for the equalizer testbench
`timescale 1ns/1ps
module veq_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import veq_tb_pkg::*;

  real drive_delay = 0.15;
  int wait_limit = 400;

  // Start with the bus idle
  initial begin
    hsel = 1'b0;
    haddr = 32'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hwdata = 32'h0;
  end

  task automatic drive_address(ahb_transfer_t t, bit present);
    if (present) begin
      hsel = t.select;
      haddr = t.address;
      htrans = t.trans;
      hwrite = t.write;
      hsize = t.size;
    end else begin
      hsel = random_word() % 4 == 0;
      haddr = random_word();
      htrans = IDLE;
      hwrite = random_word() % 2;
      hsize = 3'(random_word());
    end
    hburst = 3'(random_word());
    hprot = 4'(random_word());
  endtask

  // Run transfers back to back, each address phase in the previous data phase
  task automatic serve(ref ahb_transfer_t list [$], input bit now);
    int next;
    int data;
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] read_data;
    next = 0;
    data = -1;
    error_first = 1'b0;
    if (!now) begin
      @(posedge hclk);
      #(drive_delay);
    end
    if (next < list.size())
      list[next].started = $realtime;
    drive_address(next < list.size() ? list[next] : ahb_single(0, 0, 0), next < list.size());
    hwdata = random_word();
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (!hresetn) begin
        if (data >= 0)
          list[data].dropped = 1'b1;
        for (int i = next; i < list.size(); i++)
          list[i].dropped = 1'b1;
        @(posedge hclk);
        #(drive_delay);
        drive_address(ahb_single(0, 0, 0), 1'b0);
        break;
      end
      if (data >= 0) begin
        if (!ready) begin
          list[data].waits++;
          if (error_first)
            fail($sformatf("AHB 0x%08h: hreadyout low in the second cycle of ERROR", list[data].address));
          error_first = response;
          if (!ahb_is_transfer(list[data]))
            fail($sformatf("AHB: wait state after an IDLE, BUSY or unselected transfer (htrans %0d hsel %0d)",
                           list[data].trans, list[data].select));
          if (list[data].waits > wait_limit) begin
            fail($sformatf("AHB 0x%08h: no response after %0d wait states", list[data].address, list[data].waits));
            list[data].dropped = 1'b1;
            list[data].error = 1'b1;
            data = -1;
            error_first = 1'b0;
          end
        end else begin
          if (response && !error_first)
            fail($sformatf("AHB 0x%08h: ERROR response without its first cycle", list[data].address));
          if (!response && error_first)
            fail($sformatf("AHB 0x%08h: ERROR response withdrawn in its second cycle", list[data].address));
          if (!ahb_is_transfer(list[data]) && response)
            fail($sformatf("AHB: ERROR for an IDLE, BUSY or unselected transfer (htrans %0d)", list[data].trans));
          list[data].error = response;
          list[data].rdata = read_data;
          list[data].finished = $realtime;
          error_first = 1'b0;
        end
      end else if (!ready) begin
        fail("AHB: hreadyout low with no transfer in its data phase");
      end
      @(posedge hclk);
      if (ready || data < 0) begin
        if (next < list.size()) begin
          data = next;
          next++;
        end else begin
          data = -1;
        end
      end
      #(drive_delay);
      if (next < list.size() && list[next].started == 0.0)
        list[next].started = $realtime;
      drive_address(next < list.size() ? list[next] : ahb_single(0, 0, 0), next < list.size());
      hwdata = data >= 0 && list[data].write ? list[data].wdata : random_word();
      if (data < 0 && next >= list.size())
        break;
    end
  endtask

  // Hand a list to the one process that drives the bus. The simulator inlines a task at
  // every call, so keeping the transfer loop in one place keeps the bench small.
  ahb_transfer_t pending_list [$];
  bit pending_now;
  bit pending = 1'b0;

  initial forever begin
    wait (pending);
    serve(pending_list, pending_now);
    pending = 1'b0;
  end

  task automatic run(ref ahb_transfer_t list [$], input bit now);
    pending_list = list;
    pending_now = now;
    pending = 1'b1;
    wait (!pending);
    list = pending_list;
  endtask

  task automatic access(input logic [31:0] address, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    ahb_transfer_t list [$];
    list.push_back(ahb_single(address, write, wdata));
    run(list, 1'b0);
    rdata = list[0].rdata;
    error = list[0].error || list[0].dropped;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
