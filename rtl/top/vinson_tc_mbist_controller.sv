module vinson_tc_mbist_controller
  import vinson_tc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  // broadcast to the slices
  output logic              bist_drain,
  input  logic [3:0]        bist_idle,
  output logic              bist_select,
  output logic              bist_clear,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_invert,
  output logic              bist_checker,
  input  logic [MACROS-1:0] bist_fail,

  // result
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] fail_map,
  output logic [5:0]        first_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    RUN,
    FLUSH,
    DESELECT,
    WALK
  } state_t;

  // March C- elements: w0 up, (r0,w1) up, (r1,w0) up, (r0,w1) down,
  // (r1,w0) down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t            state;
  logic [2:0]        element;
  logic [7:0]        step;
  logic              second;
  logic              background;
  logic [2:0]        wait_count;
  logic              all_idle;
  logic              none_idle;
  logic              slices_left;
  logic [MACROS-1:0] fail_in;
  logic              fail_found;

  logic              two_ops;
  logic              descending;
  logic              op_write;
  logic              op_invert;
  logic              element_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      none_idle <= 1'b0;
    end else begin
      all_idle <= bist_idle == 4'b1111;
      none_idle <= bist_idle == 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    fail_in <= bist_fail;
  end

  // operation of the current step
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || second;
  assign op_invert = (element == 3'd2 || element == 3'd4) ^ (second && two_ops);
  assign element_end = !two_ops || second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      step <= 8'd0;
      second <= 1'b0;
      background <= 1'b0;
      wait_count <= 3'd0;
      slices_left <= 1'b0;
      bist_drain <= 1'b0;
      bist_select <= 1'b0;
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_invert <= 1'b0;
      bist_checker <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_map <= '0;
      first_fail <= 6'd0;
      fail_found <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      wait_count <= wait_count + 3'd1;

      unique case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            bist_drain <= 1'b1;
            slices_left <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            fail_map <= '0;
            first_fail <= 6'd0;
            fail_found <= 1'b0;
          end
        end

        // The select rises only once every slice has drained. A slice still waiting after the
        // previous run's walk also reads idle, so every slice must first be seen to leave.
        DRAIN: begin
          if (none_idle) begin
            slices_left <= 1'b1;
          end
          if (all_idle && slices_left) begin
            state <= SETTLE;
            bist_select <= 1'b1;
            bist_clear <= 1'b1;
            wait_count <= 3'd0;
          end
        end

        // the sticky fail flags clear while the select settles
        SETTLE: begin
          bist_clear <= 1'b1;
          if (wait_count == 3'd3) begin
            state <= RUN;
            element <= 3'd0;
            step <= 8'd0;
            second <= 1'b0;
            background <= 1'b0;
            bist_clear <= 1'b0;
          end
        end

        RUN: begin
          bist_ce <= 1'b1;
          bist_we <= op_write;
          bist_addr <= descending ? ~step : step;
          bist_invert <= op_invert;
          bist_checker <= background;
          second <= two_ops && !second;
          if (element_end) begin
            step <= step + 8'd1;
            if (step == 8'd255) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                element <= 3'd0;
                background <= 1'b1;
                if (background) begin
                  state <= FLUSH;
                  wait_count <= 3'd0;
                end
              end
            end
          end
        end

        // the last compares land in the collars two cycles after the read
        FLUSH: begin
          if (wait_count == 3'd6) begin
            state <= DESELECT;
            fail_map <= fail_in;
            pass <= fail_in == '0;
            bist_select <= 1'b0;
          end
        end

        // done waits until every slice has walked its tags invalid after the run
        DESELECT: begin
          if (none_idle) begin
            state <= WALK;
          end
        end

        WALK: begin
          if (all_idle) begin
            state <= IDLE;
            bist_drain <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // first failing macro: the lowest index among those that failed first
      if ((state == RUN || state == FLUSH) && !fail_found && fail_in != '0) begin
        fail_found <= 1'b1;
        for (int m = MACROS - 1; m >= 0; m--) begin
          if (fail_in[m]) begin
            first_fail <= 6'(m);
          end
        end
      end
    end
  end

  assign busy = state != IDLE;

  // the select is left untimed, so it may change only while every macro is idle
  select_changes_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    bist_select == $past(bist_select)
    || (bist_idle == 4'b1111 && $past(bist_idle) == 4'b1111 && !bist_ce && !$past(bist_ce)));

endmodule
