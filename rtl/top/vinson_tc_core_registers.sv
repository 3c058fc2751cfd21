module vinson_tc_core_registers
  import vinson_tc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              handshake_rst_n,

  // configuration transfer from hclk
  input  logic              config_request,
  output logic              config_acknowledge,
  input  logic              config_enable,
  input  logic [3:0]        config_sparse_enable,
  input  logic [115:0]      config_sparse_base,
  input  logic [115:0]      config_sparse_limit,
  input  logic [7:0]        config_generation,
  input  logic              config_invalidate,
  input  logic              config_mbist,

  // configuration held in the core
  output logic              enable,
  output logic [3:0]        sparse_enable,
  output logic [115:0]      sparse_base,
  output logic [115:0]      sparse_limit,
  output logic              configured,
  output logic              invalidate_start,
  output logic              mbist_start,

  // core state
  input  logic              link_active,
  input  logic [3:0]        slice_invalidate_busy,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic [5:0]        mbist_first,
  input  logic [MACROS-1:0] mbist_map,
  input  logic [3:0]        stat_hit,
  input  logic [3:0]        stat_miss,
  input  logic              stray,

  // status transfer to hclk
  output logic              status_request,
  input  logic              status_acknowledge,
  output logic              status_link_active,
  output logic              status_configured,
  output logic [7:0]        status_generation,
  output logic              status_invalidate_busy,
  output logic              status_mbist_busy,
  output logic              status_mbist_done,
  output logic              status_mbist_pass,
  output logic [5:0]        status_mbist_first,
  output logic [MACROS-1:0] status_mbist_map,
  output logic [31:0]       status_hit,
  output logic [31:0]       status_miss,
  output logic [31:0]       status_stray
);

  logic        request_seen;
  logic        capture;
  logic [7:0]  generation;
  logic        invalidate_command;
  logic        invalidate_waiting;
  logic [1:0]  invalidate_recent;
  logic [3:0]  slice_busy;
  logic        invalidate_busy;
  logic        mbist_command;
  logic        mbist_waiting;
  logic        mbist_status_busy;

  logic [3:0]  hit_in;
  logic [3:0]  miss_in;
  logic        stray_in;
  logic [2:0]  hit_added;
  logic [2:0]  miss_added;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] stray_count;

  logic        acknowledge_seen;
  logic        launch;

  // configuration capture; the handshake itself runs on the fabric reset so
  // that a core reset never cuts a transfer in half
  synchronizer u_config_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (config_request),
    .q     (request_seen)
  );

  assign capture = request_seen != config_acknowledge;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      sparse_enable <= 4'b0000;
      sparse_base <= '0;
      sparse_limit <= '0;
      generation <= 8'd0;
      configured <= 1'b0;
    end else if (capture) begin
      enable <= config_enable;
      sparse_enable <= config_sparse_enable;
      sparse_base <= config_sparse_base;
      sparse_limit <= config_sparse_limit;
      generation <= config_generation;
      configured <= 1'b1;
    end
  end

  // commands, each in exactly one transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_command <= 1'b0;
      mbist_command <= 1'b0;
    end else begin
      invalidate_command <= capture & config_invalidate;
      mbist_command <= capture & config_mbist;
    end
  end

  // A start that finds a run still going waits for it to end. Only a fabric reset that cut into the run
  // lets software write one, and the status then shows busy until the later run is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_waiting <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_waiting <= (mbist_command | mbist_waiting) & mbist_busy;
      mbist_start <= (mbist_command | mbist_waiting) & ~mbist_busy;
    end
  end

  assign mbist_status_busy = mbist_command | mbist_waiting | mbist_start | mbist_busy;

  // invalidate-all waits for a running MBIST, and counts as busy from the
  // command until the slices' own busy flags have had time to rise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_waiting <= 1'b0;
      invalidate_start <= 1'b0;
      invalidate_recent <= 2'd0;
      slice_busy <= 4'b0000;
    end else begin
      invalidate_waiting <= (invalidate_command | invalidate_waiting) & mbist_busy;
      invalidate_start <= (invalidate_command | invalidate_waiting) & ~mbist_busy;
      if (invalidate_start) begin
        invalidate_recent <= 2'd3;
      end else if (invalidate_recent != 2'd0) begin
        invalidate_recent <= invalidate_recent - 2'd1;
      end
      slice_busy <= slice_invalidate_busy;
    end
  end

  assign invalidate_busy = invalidate_command | invalidate_waiting | invalidate_start | (invalidate_recent != 2'd0) | (slice_busy != 4'b0000);

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_in <= 4'b0000;
      miss_in <= 4'b0000;
      stray_in <= 1'b0;
    end else begin
      hit_in <= stat_hit;
      miss_in <= stat_miss;
      stray_in <= stray;
    end
  end

  assign hit_added = 3'(hit_in[0]) + 3'(hit_in[1]) + 3'(hit_in[2]) + 3'(hit_in[3]);
  assign miss_added = 3'(miss_in[0]) + 3'(miss_in[1]) + 3'(miss_in[2]) + 3'(miss_in[3]);

  vinson_tc_counter u_hit_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .add   (hit_added),
    .count (hit_count)
  );

  vinson_tc_counter u_miss_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .add   (miss_added),
    .count (miss_count)
  );

  vinson_tc_counter u_stray_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .add   ({2'b00, stray_in}),
    .count (stray_count)
  );

  // status snapshot, launched whenever the previous one has been taken
  synchronizer u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_seen)
  );

  assign launch = acknowledge_seen == status_request;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      status_request <= 1'b0;
    end else if (launch) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      status_link_active <= link_active;
      status_configured <= configured;
      status_generation <= generation;
      status_invalidate_busy <= invalidate_busy;
      status_mbist_busy <= mbist_status_busy;
      status_mbist_done <= mbist_done;
      status_mbist_pass <= mbist_pass;
      status_mbist_first <= mbist_first;
      status_mbist_map <= mbist_map;
      status_hit <= hit_count;
      status_miss <= miss_count;
      status_stray <= stray_count;
    end
  end

endmodule
