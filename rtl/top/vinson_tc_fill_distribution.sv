module vinson_tc_fill_distribution (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_active,

  // requests leaving, which open their ids
  input  logic         request_valid,
  input  logic [3:0]   request_id,

  // L2 pins
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_sector,
  input  logic         l2_fill_last,
  input  logic [24:0]  l2_fill_meta,
  input  logic [255:0] l2_fill_data,
  output logic         l2_fill_credit,

  // beats to the slices
  output logic [3:0]   fill_valid,
  output logic [1:0]   fill_entry,
  output logic [1:0]   fill_sector,
  output logic         fill_last,
  output logic [24:0]  fill_meta,
  output logic [255:0] fill_data,

  output logic         stray
);

  localparam int BEATS = 2;
  localparam int CREDITS = 8;
  localparam int WIDTH = 288;

  logic             beat_valid;
  logic [WIDTH-1:0] beat;
  logic [3:0]       beat_id;
  logic             beat_last;
  logic             taken;
  logic             write;

  logic [15:0]      open;

  logic [BEATS-1:0][WIDTH-1:0] store;
  logic [BEATS-1:0] entry_clock;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             pop;
  logic [WIDTH-1:0] head;

  logic             was_active;
  logic [3:0]       owed;
  logic             send;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat <= {l2_fill_id, l2_fill_sector, l2_fill_last, l2_fill_meta, l2_fill_data};
  end

  assign beat_id = beat[287:284];
  assign beat_last = beat[281];

  // open ids: a beat is kept only while the link is up and its id is open
  assign taken = beat_valid & link_active;
  assign write = taken & open[beat_id];
  assign stray = taken & ~open[beat_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 16'h0000;
    end else begin
      if (write && beat_last) begin
        open[beat_id] <= 1'b0;
      end
      if (request_valid) begin
        open[request_id] <= 1'b1;
      end
    end
  end

  // fill buffer: slices take a beat in the cycle it arrives, so the buffer
  // never holds more than one beat and two entries cover the eight credits
  for (genvar i = 0; i < BEATS; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_pointer == 1'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      data <= beat;
    end

    assign store[i] = data;
  end

  assign pop = count != 2'd0;
  assign head = store[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(write) - 2'(pop);
    end
  end

  // distribution register, routed by the id's slice bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fill_valid[s] <= pop && head[287:286] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= head[285:284];
    fill_sector <= head[283:282];
    fill_last <= head[281];
    fill_meta <= head[280:256];
    fill_data <= head[255:0];
  end

  // fill credits: eight when the link comes up, then one per beat that
  // leaves the buffer and one per stray dropped
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      was_active <= 1'b0;
      owed <= 4'd0;
    end else begin
      was_active <= 1'b1;
      if (!was_active) begin
        owed <= 4'(CREDITS);
      end else begin
        owed <= owed + 4'(pop) + 4'(stray) - 4'(send);
      end
    end
  end

  assign send = owed != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= send;
    end
  end

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && count == 2'(BEATS) && !pop));

  credits_within_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    owed <= 4'(CREDITS));

endmodule
