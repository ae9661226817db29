`timescale 1ns/1ps

package daphne_ahb_pkg;

  import daphne_tb_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  class ahb_master;

    localparam int TRANSFER_TIMEOUT = 4000;   // hclk cycles

    port_state ports;
    bit checks_on = 0;
    bit outside_reset = 0;                // this master keeps running through hresetn

    // TRANSFER TABLE
    logic        transfer_write [int];
    logic [15:0] transfer_address [int];
    logic [31:0] transfer_data [int];
    logic [2:0]  transfer_size [int];
    logic        transfer_select [int];
    bit          transfer_done [int];
    logic [31:0] transfer_rdata [int];
    int          transfer_resp [int];
    longint      transfer_address_cycle [int];
    int          queue [$];
    int          next_id = 0;

    // BUS STATE
    longint      cycle = 0;
    bit          address_valid = 0;
    int          address_id;
    bit          data_valid = 0;
    int          data_id;
    bit          data_ours = 0;          // data phase belongs to this slave
    bit          data_idle_ours = 0;     // idle transfer addressed to this slave
    bit          error_first_seen = 0;
    int          other_wait_percent = 0;
    longint      finished_address_cycle;  // address phase of the transfer that finish returned last

    function new(port_state bus);
      ports = bus;
    endfunction

    function automatic void bus_fail(string reason);
      $display("BENCH FAIL ahb: %s (hclk cycle %0d, time %0t)", reason, cycle, $time);
      $fatal(1);
    endfunction

    // One hclk edge of the bus, called at every rising hclk.
    function automatic void bus_edge();
      cycle++;
      if (!ports.hresetn && !outside_reset) begin
        if (address_valid)
          finish_transfer(address_id, '0, RESP_ABORTED);
        if (data_valid)
          finish_transfer(data_id, '0, RESP_ABORTED);
        while (queue.size() > 0)
          finish_transfer(queue.pop_front(), '0, RESP_ABORTED);
        address_valid = 0;
        data_valid = 0;
        data_ours = 0;
        data_idle_ours = 0;
        error_first_seen = 0;
        ports.ahb_hsel = 0;
        ports.ahb_htrans = 2'b00;
        ports.ahb_haddr = '0;
        ports.ahb_hwrite = 0;
        ports.ahb_hsize = 3'd2;
        ports.other_phase = 0;
        ports.other_ready = 1;
        return;
      end

      if (ports.ahb_hready === 1'b1) begin
        if (data_valid && data_ours && checks_on && ports.ahb_hresp && !error_first_seen)
          bus_fail("ERROR response without its first cycle");
        if (data_idle_ours && checks_on && ports.ahb_hresp)
          bus_fail("ERROR response to an idle transfer");
        if (data_valid)
          finish_transfer(data_id, ports.ahb_hrdata, ports.ahb_hresp ? RESP_ERROR : RESP_OKAY);
        error_first_seen = 0;
        data_idle_ours = 0;
        if (address_valid) begin
          data_valid = 1;
          data_id = address_id;
          data_ours = transfer_select[address_id];
          ports.ahb_hwdata = transfer_write[address_id] ? transfer_data[address_id] : $urandom();
          transfer_address_cycle[address_id] = cycle;
        end else begin
          data_valid = 0;
          data_ours = 0;
          data_idle_ours = ports.ahb_hsel;
        end
        ports.other_phase = data_valid && !data_ours;
        present_next();
      end else begin
        if (data_idle_ours && checks_on)
          bus_fail("wait state on an idle transfer");
        if (data_valid && data_ours && ports.ahb_hresp) begin
          if (error_first_seen && checks_on)
            bus_fail("ERROR response held low for more than one cycle");
          error_first_seen = 1;
          // The master drops the transfer behind an ERROR and offers it again later.
          if (address_valid) begin
            queue.push_front(address_id);
            address_valid = 0;
            ports.ahb_htrans = 2'b00;
          end
        end else if (data_valid && data_ours && error_first_seen && checks_on) begin
          bus_fail("ERROR response changed to a wait state");
        end
      end

      // Another slave stretches its own data phases.
      if (other_wait_percent > 0)
        ports.other_ready = ($urandom_range(99, 0) >= other_wait_percent);
      else
        ports.other_ready = 1;
    endfunction

    function automatic void present_next();
      if (queue.size() > 0) begin
        int id;
        id = queue.pop_front();
        address_valid = 1;
        address_id = id;
        ports.ahb_hsel = transfer_select[id];
        ports.ahb_haddr = transfer_address[id];
        ports.ahb_htrans = 2'b10;
        ports.ahb_hwrite = transfer_write[id];
        ports.ahb_hsize = transfer_size[id];
      end else begin
        address_valid = 0;
        ports.ahb_htrans = 2'b00;
        ports.ahb_hsel = ($urandom_range(3, 0) == 0);
        ports.ahb_haddr = 16'($urandom());
        ports.ahb_hwrite = 1'($urandom_range(1, 0));
      end
    endfunction

    function automatic void finish_transfer(int id, logic [31:0] rdata, int resp);
      transfer_rdata[id] = rdata;
      transfer_resp[id] = resp;
      transfer_done[id] = 1;
    endfunction

    // CALLER TASKS
    function automatic int post(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, bit selected);
      int id;
      id = next_id;
      next_id++;
      transfer_write[id] = write;
      transfer_address[id] = address;
      transfer_data[id] = data;
      transfer_size[id] = size;
      transfer_select[id] = selected;
      transfer_done[id] = 0;
      transfer_address_cycle[id] = -1;
      queue.push_back(id);
      return id;
    endfunction

    task automatic finish(input int id, output logic [31:0] rdata, output int resp);
      int waited;
      waited = 0;
      while (!transfer_done[id]) begin
        @(ports.hclk_edge);
        waited++;
        if (waited > TRANSFER_TIMEOUT)
          bus_fail($sformatf("transfer %0d to 0x%04h never completed", id, transfer_address[id]));
      end
      rdata = transfer_rdata[id];
      resp = transfer_resp[id];
      finished_address_cycle = transfer_address_cycle[id];
      transfer_write.delete(id);
      transfer_address.delete(id);
      transfer_data.delete(id);
      transfer_size.delete(id);
      transfer_select.delete(id);
      transfer_done.delete(id);
      transfer_rdata.delete(id);
      transfer_resp.delete(id);
      transfer_address_cycle.delete(id);
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data, output int resp);
      logic [31:0] unused;
      finish(post(1, address, data, 3'd2, 1), unused, resp);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output int resp);
      finish(post(0, address, '0, 3'd2, 1), data, resp);
    endtask

    function automatic longint address_cycle(int id);
      return transfer_address_cycle.exists(id) ? transfer_address_cycle[id] : -1;
    endfunction

  endclass

endpackage
