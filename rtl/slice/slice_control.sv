module slice_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       inval_start,
  output logic       inval_busy,
  input  logic       bist_drain,
  input  logic       bist_select,
  output logic       bist_idle,

  // nothing left in flight anywhere in the slice
  input  logic       drained,

  output logic       open,
  output logic       walk_write,
  output logic [4:0] walk_set,
  output logic       free_all
);

  typedef enum logic [2:0] {
    STATE_WALK,
    STATE_RUN,
    STATE_DRAIN,
    STATE_HOLD,
    STATE_REOPEN
  } state_t;

  state_t state;
  logic   inval_pending;
  logic   inval_walk;
  logic   bist_walk;
  logic   select_seen;
  logic   select_last;

  // the tag macros keep their words through reset and MBIST, so every set
  // is written invalid before the slice takes a request
  assign walk_write = state == STATE_WALK;
  assign free_all = state == STATE_WALK && walk_set == 5'd31;
  assign open = state == STATE_RUN && !inval_pending && !bist_drain;
  // idle for MBIST: drained ahead of a run, or walked and waiting for the drain to end after it
  assign bist_idle = state == STATE_HOLD || state == STATE_REOPEN;
  assign inval_busy = inval_pending || inval_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_WALK;
      walk_set <= 5'd0;
      inval_pending <= 1'b0;
      inval_walk <= 1'b0;
      bist_walk <= 1'b0;
      select_seen <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_last <= bist_select;
      if (inval_start) begin
        inval_pending <= 1'b1;
      end
      case (state)
        STATE_WALK: begin
          walk_set <= walk_set + 5'd1;
          if (walk_set == 5'd31) begin
            inval_walk <= 1'b0;
            if (bist_walk) begin
              state <= STATE_REOPEN;
            end else begin
              state <= STATE_RUN;
            end
          end
        end
        STATE_RUN: begin
          if (inval_pending || bist_drain) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            if (bist_drain) begin
              state <= STATE_HOLD;
              select_seen <= 1'b0;
            end else begin
              state <= STATE_WALK;
              inval_walk <= inval_pending;
              inval_pending <= inval_start;
              bist_walk <= 1'b0;
            end
          end
        end
        STATE_HOLD: begin
          // the walk starts the cycle after select falls, with every macro
          // idle around the switch
          if (bist_select) begin
            select_seen <= 1'b1;
          end
          if (select_seen && select_last && !bist_select) begin
            state <= STATE_WALK;
            inval_walk <= inval_pending;
            inval_pending <= inval_start;
            bist_walk <= 1'b1;
          end
        end
        default: begin
          if (!bist_drain) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

endmodule
