// ============================================================================
// tb_ahb_master.sv   pipelined AHB-Lite master
// ============================================================================

`timescale 1ns/1ps

package tb_ahb_pkg;
  import tb_pkg::*;

  class tb_ahb_master;

    virtual tb_ahb_bus bus;
    ahb_transfer_t     transfers [$];

    function new(virtual tb_ahb_bus b);
      bus = b;
    endfunction

    // -----------------------------------------------------------------------
    // Queue and pipelined run
    // -----------------------------------------------------------------------

    function void clear();
      transfers.delete();
    endfunction

    function void push(bit write, logic [11:0] address, logic [31:0] wdata,
                       logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit select = 1'b1);
      ahb_transfer_t t;
      t.write = write;
      t.address = address;
      t.size = size;
      t.trans = trans;
      t.select = select;
      t.wdata = wdata;
      t.rdata = '0;
      t.error = 1'b0;
      t.waits = 0;
      t.in_reset = 1'b0;
      t.done_ns = 0.0;
      t.stall = 0;
      t.late = 0;
      t.filler_set = 1'b0;
      t.filler = '0;
      transfers.push_back(t);
    endfunction

    task drive_address(int index, bit shown_idle = 1'b0);
      if (index < transfers.size() && shown_idle) begin
        bus.HSEL   = 1'b1;
        bus.HADDR  = 12'($urandom);
        bus.HTRANS = 2'b00;
        bus.HWRITE = !transfers[index].write;
        bus.HSIZE  = 3'd2;
      end
      else if (index < transfers.size()) begin
        bus.HSEL   = transfers[index].select;
        bus.HADDR  = transfers[index].address;
        bus.HTRANS = transfers[index].trans;
        bus.HWRITE = transfers[index].write;
        bus.HSIZE  = transfers[index].size;
        bus.other_stall = transfers[index].stall;
      end
      else begin
        bus.HSEL   = 1'b0;
        bus.HTRANS = 2'b00;
        bus.HWRITE = 1'b0;
        bus.HADDR  = 12'($urandom);
        bus.HSIZE  = 3'd2;
      end
    endtask

    // Address phase of transfer k overlaps the data phase of transfer k - 1.
    // While HREADY is 0 (a wait state of either slave, or the first cycle of
    // an ERROR) the next address phase is held. A late transfer is driven as
    // an IDLE and turns into itself 3 ns into its late-th address cycle, so
    // it must follow a transfer whose data phase has late - 1 wait states
    // or more.
    // Responses are sampled at the falling edge and the bus is driven just
    // after the rising edge, so no result depends on the order of processes
    // at an edge.  With from_edge the caller has just seen an HCLK edge, and
    // the first address phase is sampled at the next one.
    task run(bit from_edge = 1'b0);
      int          address_index;
      int          data_index;
      int          idle_cycles;
      bit          ready;
      bit          response;
      logic [31:0] data;
      address_index = 0;
      data_index = -1;
      idle_cycles = 0;
      if (!from_edge)
        @(posedge bus.HCLK);
      #0.2;
      drive_address(0, transfers.size() > 0 && transfers[0].late > 0);
      forever begin
        @(negedge bus.HCLK);
        ready = bus.HREADY;
        response = bus.master_HRESP;
        data = bus.master_HRDATA;
        if (data_index >= 0) begin
          if (!ready) begin
            if (response)
              transfers[data_index].error = 1'b1;
            else
              transfers[data_index].waits++;
          end
          else begin
            transfers[data_index].rdata = data;
            transfers[data_index].error |= response;
            transfers[data_index].in_reset = !bus.HRESETn;
            transfers[data_index].done_ns = $realtime;
          end
        end
        if (address_index < transfers.size() && transfers[address_index].late > 0 &&
            idle_cycles >= 0 && ready)
          fail($sformatf("bench: late transfer %0d met HREADY at 1 while still IDLE", address_index));
        @(posedge bus.HCLK);
        if (ready) begin
          data_index = (address_index < transfers.size()) ? address_index : -1;
          #0.2;
          if (data_index >= 0 && transfers[data_index].write)
            bus.HWDATA = transfers[data_index].wdata;
          else if (data_index >= 0 && transfers[data_index].filler_set)
            bus.HWDATA = transfers[data_index].filler;
          else if (data_index >= 0)
            bus.HWDATA = 32'($urandom);
          address_index++;
          idle_cycles = 0;
          drive_address(address_index,
                        address_index < transfers.size() && transfers[address_index].late > 0);
          if (data_index < 0)
            break;
        end
        if (address_index < transfers.size() && transfers[address_index].late > 0 &&
            idle_cycles >= 0) begin
          idle_cycles++;
          if (idle_cycles >= transfers[address_index].late) begin
            #2.8;
            drive_address(address_index);
            idle_cycles = -1;
          end
        end
      end
    endtask

    // -----------------------------------------------------------------------
    // Single transfers
    // -----------------------------------------------------------------------

    task write(logic [11:0] address, logic [31:0] data, output bit error);
      clear();
      push(1'b1, address, data);
      run();
      error = transfers[0].error;
    endtask

    task read(logic [11:0] address, output logic [31:0] data, output bit error);
      clear();
      push(1'b0, address, '0);
      run();
      data = transfers[0].rdata;
      error = transfers[0].error;
    endtask

    // Mapped accesses expect OKAY, a write with no wait state and a read
    // with exactly one
    task write_ok(logic [11:0] address, logic [31:0] data);
      bit error;
      write(address, data, error);
      if (error || transfers[0].waits != 0)
        fail($sformatf("write of 0x%03h: error %0d, %0d wait states", address, error,
                       transfers[0].waits));
    endtask

    task read_ok(logic [11:0] address, output logic [31:0] data);
      bit error;
      read(address, data, error);
      if (error || transfers[0].waits != 1)
        fail($sformatf("read of 0x%03h: error %0d, %0d wait states", address, error,
                       transfers[0].waits));
    endtask

  endclass

endpackage
