module vinson_tc_ahb_registers
  import vinson_tc_pkg::*;
(
  input  logic              hclk,
  input  logic              rst_n,

  // AHB-Lite pins
  input  logic              ahb_hsel,
  input  logic [31:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  // configuration transfer to clk
  output logic              config_request,
  input  logic              config_acknowledge,
  output logic              config_enable,
  output logic [3:0]        config_sparse_enable,
  output logic [115:0]      config_sparse_base,
  output logic [115:0]      config_sparse_limit,
  output logic [7:0]        config_generation,
  output logic              config_invalidate,
  output logic              config_mbist,

  // status transfer from clk
  input  logic              status_request,
  output logic              status_acknowledge,
  input  logic              status_link_active,
  input  logic              status_configured,
  input  logic [7:0]        status_generation,
  input  logic              status_invalidate_busy,
  input  logic              status_mbist_busy,
  input  logic              status_mbist_done,
  input  logic              status_mbist_pass,
  input  logic [5:0]        status_mbist_first,
  input  logic [MACROS-1:0] status_mbist_map,
  input  logic [31:0]       status_hit,
  input  logic [31:0]       status_miss,
  input  logic [31:0]       status_stray
);

  localparam logic [31:0] ID = 32'h5654_0100;

  // word offsets
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_COMMAND = 5'd2;
  localparam logic [4:0] WORD_STATUS = 5'd3;
  localparam logic [4:0] WORD_SPARSE = 5'd4;
  localparam logic [4:0] WORD_MBIST_STATUS = 5'd16;
  localparam logic [4:0] WORD_MBIST_FAIL_LO = 5'd17;
  localparam logic [4:0] WORD_MBIST_FAIL_HI = 5'd18;
  localparam logic [4:0] WORD_HIT = 5'd20;
  localparam logic [4:0] WORD_MISS = 5'd21;
  localparam logic [4:0] WORD_STRAY = 5'd22;

  logic              taken;
  logic              bad;
  logic              write_pending;
  logic [4:0]        write_word;
  logic              write_ctrl;
  logic              write_command;
  logic [3:0]        write_base;
  logic [3:0]        write_limit;

  logic              ctrl;
  logic [3:0]        base_enable;
  logic [28:0]       base [4];
  logic [28:0]       limit [4];
  logic [7:0]        generation;
  logic              ctrl_next;
  logic [3:0]        base_enable_next;
  logic [28:0]       base_next [4];
  logic [28:0]       limit_next [4];
  logic [7:0]        generation_next;

  logic              acknowledge_seen;
  logic              launch;

  logic              status_seen;
  logic              capture;
  logic              fresh;
  logic              core_link_active;
  logic              core_configured;
  logic [7:0]        core_generation;
  logic              core_invalidate_busy;
  logic              core_mbist_busy;
  logic              core_mbist_done;
  logic              core_mbist_pass;
  logic [5:0]        core_mbist_first;
  logic [MACROS-1:0] core_mbist_map;
  logic [31:0]       core_hit;
  logic [31:0]       core_miss;
  logic [31:0]       core_stray;

  logic [1:0]        command_write;
  logic [1:0]        command_core_busy;
  logic [1:0]        pending;
  logic [1:0]        sent;
  logic [1:0]        waits [2];
  logic [1:0]        busy;
  logic [1:0]        busy_next;
  logic [1:0]        finish;

  logic              mbist_done;
  logic              mbist_pass;
  logic              mbist_fail;
  logic [5:0]        mbist_first;
  logic [MACROS-1:0] mbist_map;
  logic              mbist_done_next;
  logic              mbist_pass_next;
  logic              mbist_fail_next;
  logic [5:0]        mbist_first_next;
  logic [MACROS-1:0] mbist_map_next;

  logic              configured_next;
  logic [31:0]       read_value;

  // address phase
  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:0] > 12'h05C);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= 5'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_pending <= taken & ahb_hwrite & ~bad;
      write_word <= ahb_haddr[6:2];
      ahb_hreadyout <= ~(taken & bad);
      ahb_hresp <= (taken & bad) | ~ahb_hreadyout;
    end
  end

  // data phase writes
  assign write_ctrl = write_pending && write_word == WORD_CTRL;
  assign write_command = write_pending && write_word == WORD_COMMAND;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_base[n] = write_pending && write_word == WORD_SPARSE + 5'(2 * n);
      write_limit[n] = write_pending && write_word == WORD_SPARSE + 5'(2 * n + 1);
    end
  end

  always_comb begin
    ctrl_next = write_ctrl ? ahb_hwdata[0] : ctrl;
    for (int n = 0; n < 4; n++) begin
      base_enable_next[n] = write_base[n] ? ahb_hwdata[31] : base_enable[n];
      base_next[n] = write_base[n] ? ahb_hwdata[28:0] : base[n];
      limit_next[n] = write_limit[n] ? ahb_hwdata[28:0] : limit[n];
    end
    generation_next = generation + 8'(write_ctrl || write_base != 4'b0000 || write_limit != 4'b0000);
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ctrl <= 1'b0;
      base_enable <= 4'b0000;
      generation <= 8'd0;
      for (int n = 0; n < 4; n++) begin
        base[n] <= 29'd0;
        limit[n] <= 29'd0;
      end
    end else begin
      ctrl <= ctrl_next;
      base_enable <= base_enable_next;
      generation <= generation_next;
      for (int n = 0; n < 4; n++) begin
        base[n] <= base_next[n];
        limit[n] <= limit_next[n];
      end
    end
  end

  // configuration transfer: a new copy leaves as soon as the last one is
  // acknowledged, and the copy stays still until then
  synchronizer u_config_acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_seen)
  );

  assign launch = acknowledge_seen == config_request;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
    end else if (launch) begin
      config_request <= ~config_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      config_enable <= ctrl;
      config_sparse_enable <= base_enable;
      for (int n = 0; n < 4; n++) begin
        config_sparse_base[29*n +: 29] <= base[n];
        config_sparse_limit[29*n +: 29] <= limit[n];
      end
      config_generation <= generation;
      config_invalidate <= pending[0];
      config_mbist <= pending[1];
    end
  end

  // status capture
  synchronizer u_status_request_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_seen)
  );

  assign capture = status_seen != status_acknowledge;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      fresh <= 1'b0;
      core_link_active <= 1'b0;
      core_configured <= 1'b0;
      core_generation <= 8'd0;
      core_invalidate_busy <= 1'b0;
      core_mbist_busy <= 1'b0;
      core_mbist_done <= 1'b0;
      core_mbist_pass <= 1'b0;
      core_mbist_first <= 6'd0;
      core_mbist_map <= '0;
      core_hit <= 32'd0;
      core_miss <= 32'd0;
      core_stray <= 32'd0;
    end else begin
      status_acknowledge <= status_seen;
      fresh <= capture;
      if (capture) begin
        core_link_active <= status_link_active;
        core_configured <= status_configured;
        core_generation <= status_generation;
        core_invalidate_busy <= status_invalidate_busy;
        core_mbist_busy <= status_mbist_busy;
        core_mbist_done <= status_mbist_done;
        core_mbist_pass <= status_mbist_pass;
        core_mbist_first <= status_mbist_first;
        core_mbist_map <= status_mbist_map;
        core_hit <= status_hit;
        core_miss <= status_miss;
        core_stray <= status_stray;
      end
    end
  end

  // commands: busy rises with the write, and falls only on a snapshot that
  // the core took after it received the command. The first snapshot after
  // the acknowledge may have left the core before the command arrived, so
  // the second one is the first that counts.
  assign command_write = {write_command & ahb_hwdata[1], write_command & ahb_hwdata[0]};
  assign command_core_busy = {core_mbist_busy, core_invalidate_busy};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      finish[c] = fresh && busy[c] && !pending[c] && !sent[c] && waits[c] <= 2'd1 && !command_core_busy[c];
      busy_next[c] = command_write[c] | (busy[c] & ~finish[c]);
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      pending <= 2'b00;
      sent <= 2'b00;
      busy <= 2'b00;
      waits[0] <= 2'd0;
      waits[1] <= 2'd0;
    end else begin
      busy <= busy_next;
      for (int c = 0; c < 2; c++) begin
        pending[c] <= command_write[c] | (pending[c] & ~launch);
        if (launch) begin
          sent[c] <= pending[c];
        end
        if (launch && sent[c]) begin
          waits[c] <= 2'd2;
        end else if (fresh && waits[c] != 2'd0) begin
          waits[c] <= waits[c] - 2'd1;
        end
      end
    end
  end

  // MBIST result, cleared by the start and loaded when its busy bit falls
  always_comb begin
    mbist_done_next = mbist_done;
    mbist_pass_next = mbist_pass;
    mbist_fail_next = mbist_fail;
    mbist_first_next = mbist_first;
    mbist_map_next = mbist_map;
    if (command_write[1]) begin
      mbist_done_next = 1'b0;
      mbist_pass_next = 1'b0;
      mbist_fail_next = 1'b0;
    end else if (finish[1]) begin
      mbist_done_next = core_mbist_done;
      mbist_pass_next = core_mbist_done & core_mbist_pass;
      mbist_fail_next = core_mbist_done & ~core_mbist_pass;
      mbist_first_next = core_mbist_first;
      mbist_map_next = core_mbist_map;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_first <= 6'd0;
      mbist_map <= '0;
    end else begin
      mbist_done <= mbist_done_next;
      mbist_pass <= mbist_pass_next;
      mbist_fail <= mbist_fail_next;
      mbist_first <= mbist_first_next;
      mbist_map <= mbist_map_next;
    end
  end

  // the core holds the current configuration when its last copy carries
  // the generation of the latest register write
  assign configured_next = core_configured && core_generation == generation_next;

  // read data is taken at the end of the address phase, from the values that
  // the write in its data phase at the same time leaves behind
  always_comb begin
    read_value = 32'd0;
    unique case (ahb_haddr[6:2])
      WORD_ID: read_value = ID;
      WORD_CTRL: read_value = {31'd0, ctrl_next};
      WORD_STATUS: read_value = {28'd0, core_link_active, configured_next, busy_next[1], busy_next[0]};
      WORD_MBIST_STATUS: read_value = {18'd0, mbist_first_next, 4'd0, mbist_fail_next, mbist_pass_next, mbist_done_next, busy_next[1]};
      WORD_MBIST_FAIL_LO: read_value = mbist_map_next[31:0];
      WORD_MBIST_FAIL_HI: read_value = {28'd0, mbist_map_next[35:32]};
      WORD_HIT: read_value = core_hit;
      WORD_MISS: read_value = core_miss;
      WORD_STRAY: read_value = core_stray;
      default: begin
        for (int n = 0; n < 4; n++) begin
          if (ahb_haddr[6:2] == WORD_SPARSE + 5'(2 * n)) begin
            read_value = {base_enable_next[n], 2'b00, base_next[n]};
          end
          if (ahb_haddr[6:2] == WORD_SPARSE + 5'(2 * n + 1)) begin
            read_value = {3'b000, limit_next[n]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (taken && !ahb_hwrite && !bad) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
