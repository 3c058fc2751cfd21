module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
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
  import vinson_tc_tb_pkg::*;

  // inputs are driven and outputs sampled at the falling edge, half a cycle from the slave's edge
  bit hold_ready;
  assign hready = hreadyout && !hold_ready;

  task automatic idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = $urandom();
    hwrite = 1'($urandom());
    hsize = 3'b010;
  endtask

  task automatic address_phase(ahb_command_t command);
    hsel = command.select;
    htrans = command.trans;
    haddr = {20'($urandom()), command.offset};
    hwrite = command.write;
    hsize = command.size;
    hburst = 3'($urandom());
    hprot = 4'($urandom());
  endtask

  task automatic finish(ahb_command_t command, logic [31:0] data, bit refused);
    ahb_read_data = data;
    if (refused != command.refused) begin
      error($sformatf("AHB %s at %h: %s", command.write ? "write" : "read", command.offset,
                      refused ? "ERROR response" : "not refused"));
    end else if (command.check && !refused && data !== command.expected) begin
      error($sformatf("register %h reads %h, expected %h", command.offset, data, command.expected));
    end
  endtask

  task automatic transfer(ahb_command_t command);
    address_phase(command);
    while (!(hreadyout && !hold_ready)) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    idle();
    hwdata = command.write ? command.data : $urandom();
    if (hreadyout && !hresp) begin
      finish(command, hrdata, 1'b0);
    end else if (!hreadyout && hresp) begin
      @(negedge hclk);
      if (!(hreadyout && hresp)) begin
        error($sformatf("AHB ERROR at %h not completed in its second cycle", command.offset));
      end
      finish(command, hrdata, 1'b1);
    end else begin
      error($sformatf("AHB response at %h: hreadyout %b hresp %b, expected a zero-wait OKAY or an ERROR",
                      command.offset, hreadyout, hresp));
      while (!hreadyout) begin
        @(negedge hclk);
      end
      finish(command, hrdata, hresp);
    end
  endtask

  // a refused read held in its address phase by a low ahb_hready must not be answered early
  task automatic waited(ahb_command_t command);
    address_phase(command);
    hold_ready = 1'b1;
    @(negedge hclk);
    hold_ready = 1'b0;
    if (!hreadyout || hresp) begin
      error("the slave took a transfer while ahb_hready was low");
    end
    @(negedge hclk);
    idle();
    if (hreadyout || !hresp) begin
      error("no ERROR for a refused transfer after a low ahb_hready");
    end
    @(negedge hclk);
    if (!hreadyout || !hresp) begin
      error("ERROR after a low ahb_hready not completed in its second cycle");
    end
  endtask

  function automatic bit okay(ahb_command_t command);
    if (hreadyout && !hresp) begin
      return 1'b1;
    end
    error($sformatf("AHB %s at %h in a restart chain: hreadyout %b hresp %b, expected a zero-wait OKAY",
                    command.write ? "write" : "read", command.offset, hreadyout, hresp));
    return 1'b0;
  endfunction

  // MBIST starts with no idle cycle between transfers. Each run writes COMMAND and then reads
  // MBIST_STATUS in every following transfer until it returns the expected value. The read data is
  // sampled at the falling edge that also drives the next address phase, so the next run's write
  // can follow the done read directly, or after its own count of idle cycles. A run that is not done
  // within the limit in clk cycles ends the chain.
  task automatic restart(ahb_command_t chain);
    ahb_command_t write_command;
    ahb_command_t read_command;
    restart_t record;
    logic [31:0] data;
    write_command = chain;
    write_command.kind = AHB_TRANSFER;
    write_command.trans = 2'b10;
    read_command = write_command;
    read_command.write = 1'b0;
    read_command.offset = MBIST_STATUS;
    for (int run = 0; run < int'(chain.runs); run++) begin
      if (run > 0) begin
        repeat (int'(chain.gaps[4 * run +: 4])) begin
          idle();
          @(negedge hclk);
        end
      end
      address_phase(write_command);
      record = '0;
      record.written = 64'(cycle);
      @(negedge hclk);
      hwdata = chain.data;
      void'(okay(write_command));
      address_phase(read_command);
      forever begin
        @(negedge hclk);
        hwdata = $urandom();
        data = hrdata;
        if (!okay(read_command) || data == chain.expected || cycle - longint'(record.written) > longint'(chain.limit)) begin
          break;
        end
        if (data != 32'h0000_0001) begin
          record.odd_reads++;
          record.odd_value = data;
        end
        address_phase(read_command);
      end
      record.seen = 64'(cycle);
      record.status = data;
      restarts.push_back(record);
      if (data != chain.expected) begin
        break;
      end
    end
    idle();
  endtask

  initial begin
    ahb_command_t command;
    hold_ready = 1'b0;
    hburst = 3'b000;
    hprot = 4'b0000;
    hwdata = '0;
    idle();
    forever begin
      @(negedge hclk);
      if (ahb_queue.size() > 0) begin
        command = ahb_queue.pop_front();
        case (command.kind)
          AHB_TRANSFER: transfer(command);
          AHB_WAITED: waited(command);
          AHB_RESTART: restart(command);
          default: begin
            address_phase(command);
            @(negedge hclk);
            idle();
            hwdata = command.data;
          end
        endcase
        ahb_completed++;
      end
    end
  end

endmodule
