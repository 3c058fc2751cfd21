module vinson_tc_slice
  import vinson_tc_pkg::*;
  import slice_types_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // request from the crossbar
  input  logic                         req_valid,
  input  logic [30:0]                  req_line,
  input  logic [1:0]                   req_port,
  input  logic [3:0]                   req_mask,
  input  logic                         req_sparse,
  output logic                         req_ready,

  // return
  output logic                         rsp_valid,
  output logic [255:0]                 rsp_data,
  output logic [1:0]                   rsp_port,
  output logic [1:0]                   rsp_sector,
  output logic                         rsp_last,

  // miss request to the spine queue
  output logic                         miss_valid,
  output logic [1:0]                   miss_entry,
  output logic [30:0]                  miss_line,
  output logic [3:0]                   miss_mask,

  // fill beat from the fill distribution
  input  logic                         fill_valid,
  input  logic [1:0]                   fill_entry,
  input  logic [1:0]                   fill_sector,
  input  logic                         fill_last,
  input  logic [24:0]                  fill_meta,
  input  logic [255:0]                 fill_data,

  // invalidate-all
  input  logic                         inval_start,
  output logic                         inval_busy,

  // statistics pulses
  output logic                         stat_hit,
  output logic                         stat_miss,

  // MBIST broadcast from the controller
  input  logic                         bist_drain,
  output logic                         bist_idle,
  input  logic                         bist_select,
  input  logic                         bist_clear,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_invert,
  input  logic                         bist_checker,
  output logic [MACROS_PER_SLICE-1:0]  bist_fail,

  // test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic        reset_n;

  // input buffer
  logic        open;
  logic        head_valid;
  logic [30:0] head_line;
  logic [1:0]  head_port;
  logic [3:0]  head_mask;
  logic        head_sparse;
  logic        head_pop;
  logic        input_empty;

  // tag stage
  logic        walk_write;
  logic [4:0]  walk_set;
  logic        free_all;
  logic        alloc_valid;
  logic [1:0]  alloc_entry;
  logic [30:0] alloc_line;
  logic [1:0]  alloc_way;
  logic [3:0]  alloc_mask;
  logic        alloc_smiss;
  logic [7:0]  alloc_old_head;
  logic [1:0]  alloc_old_sector;
  logic [3:0]  alloc_old_mask;
  logic        merge_valid;
  logic [1:0]  merge_entry;
  logic [3:0]  merge_mask;
  logic [31:0] res_segments;
  logic [2:0]  take_count;
  logic        evict_valid;
  logic [2:0]  evict_segments;
  logic [2:0]  hq_count;
  logic [1:0]  push_count;
  logic        push_bypass;
  hq_entry_t   push0;
  hq_entry_t   push1;
  hq_entry_t   bypass_entry;
  logic        tag_busy;
  logic        bist_reset;
  logic        bist_select_q;
  logic        bist_clear_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_invert_q;
  logic        bist_checker_q;

  // miss entries
  logic [3:0]  entry_free;
  logic [3:0]  entry_unsent;
  logic        cpl_valid;
  logic [1:0]  cpl_entry;
  logic [4:0]  cpl_set;
  logic [1:0]  cpl_way;
  logic [45:0] cpl_word;
  logic [7:0]  cpl_head;
  logic        cpl_compressed;
  logic [1:0]  cpl_count;
  logic [1:0]  cpl_head_sector;
  logic [3:0]  cpl_sectors;
  logic        return_valid;
  logic [7:0]  return_segment;
  logic        miss_idle;

  // free pool and reclaim
  logic [2:0]  cand_count;
  logic [31:0] cand_segments;
  logic [8:0]  free_count;
  logic [8:0]  reclaim_pending;
  logic        free_valid;
  logic [7:0]  free_segment;
  logic        capture_valid;
  logic [1:0]  capture_entry;
  logic [1:0]  capture_slot;
  logic [7:0]  capture_segment;
  logic        capture_done;
  logic        reclaim_idle;

  // data stage
  logic         dq_valid;
  logic         dq_ready;
  logic         dq_evict;
  logic [1:0]   dq_port;
  logic [3:0]   dq_mask;
  logic         dq_compressed;
  logic [7:0]   dq_head_segment;
  logic [1:0]   dq_head_sector;
  logic [1:0]   dq_segment_count;
  logic [3:0]   dq_sector_mask;
  logic         dq_fetch;
  logic [1:0]   dq_entry;
  logic         held_valid;
  logic [3:0]   held_mask;
  logic         held_compressed;
  logic [7:0]   held_head;
  logic [1:0]   held_head_sector;
  logic         remap_valid;
  logic [7:0]   remap_head;
  logic [1:0]   remap_sector;
  logic         rc_valid;
  logic [7:0]   rc_segment;
  logic         fw_valid;
  logic [7:0]   fw_segment;
  logic [255:0] fw_data;
  logic         fw_side_we;
  logic [31:0]  fw_side;
  logic         fs_valid;
  logic [7:0]   fs_segment;
  logic [31:0]  fs_side;
  logic         ds_idle;

  // The reset is registered once more at the slice pin, so that its fan-out to every register of the slice
  // has a whole cycle. Straight from the pin it had what the spine's side of the path leaves, and missed
  // setup on the free-segment bitmap. The slice therefore enters and leaves reset a cycle after the spine.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The MBIST broadcast is registered at the slice's pins. Straight from the spine, its wires ended on the
  // tag macros, which are clocked ahead of the registers, and missed the period in the flat mbist run.
  // The collar select is registered with it, so that the collars and the slice control take it in the same
  // cycle and its fan-out is a timed path inside the slice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_select_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
    end else begin
      bist_select_q <= bist_select;
      bist_clear_q <= bist_clear;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_invert_q <= bist_invert;
    bist_checker_q <= bist_checker;
  end

  assign bist_reset = bist_clear_q || !reset_n;

  slice_input_buffer u_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .req_valid   (req_valid),
    .req_line    (req_line),
    .req_port    (req_port),
    .req_mask    (req_mask),
    .req_sparse  (req_sparse),
    .req_ready   (req_ready),
    .open        (open),
    .head_valid  (head_valid),
    .head_line   (head_line),
    .head_port   (head_port),
    .head_mask   (head_mask),
    .head_sparse (head_sparse),
    .head_pop    (head_pop),
    .empty       (input_empty)
  );

  slice_control u_control (
    .clk         (clk),
    .rst_n       (reset_n),
    .inval_start (inval_start),
    .inval_busy  (inval_busy),
    .bist_drain  (bist_drain),
    .bist_select (bist_select_q),
    .bist_idle   (bist_idle),
    .drained     (input_empty && !tag_busy && hq_count == 3'd0 && miss_idle && reclaim_idle && ds_idle),
    .open        (open),
    .walk_write  (walk_write),
    .walk_set    (walk_set),
    .free_all    (free_all)
  );

  slice_tag_stage u_tag (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_port        (head_port),
    .head_mask        (head_mask),
    .head_sparse      (head_sparse),
    .head_pop         (head_pop),
    .walk_write       (walk_write),
    .walk_set         (walk_set),
    .cpl_valid        (cpl_valid),
    .cpl_set          (cpl_set),
    .cpl_way          (cpl_way),
    .cpl_word         (cpl_word),
    .entry_free       (entry_free),
    .entry_unsent     (entry_unsent),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_line       (alloc_line),
    .alloc_way        (alloc_way),
    .alloc_mask       (alloc_mask),
    .alloc_smiss      (alloc_smiss),
    .alloc_old_head   (alloc_old_head),
    .alloc_old_sector (alloc_old_sector),
    .alloc_old_mask   (alloc_old_mask),
    .merge_valid      (merge_valid),
    .merge_entry      (merge_entry),
    .merge_mask       (merge_mask),
    .res_segments     (res_segments),
    .cand_count       (cand_count),
    .cand_segments    (cand_segments),
    .free_count       (free_count),
    .reclaim_pending  (reclaim_pending),
    .take_count       (take_count),
    .evict_valid      (evict_valid),
    .evict_segments   (evict_segments),
    .hq_count         (hq_count),
    .push_count       (push_count),
    .push_bypass      (push_bypass),
    .push0            (push0),
    .push1            (push1),
    .bypass_entry     (bypass_entry),
    .stat_hit         (stat_hit),
    .stat_miss        (stat_miss),
    .busy             (tag_busy),
    .bist_select      (bist_select_q),
    .bist_clear       (bist_reset),
    .bist_ce          (bist_ce_q),
    .bist_we          (bist_we_q),
    .bist_addr        (bist_addr_q),
    .bist_invert      (bist_invert_q),
    .bist_checker     (bist_checker_q),
    .bist_fail        (bist_fail[3:0])
  );

  slice_hit_queue u_hit_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .push_count       (push_count),
    .push_bypass      (push_bypass),
    .push0            (push0),
    .push1            (push1),
    .bypass_entry     (bypass_entry),
    .count            (hq_count),
    .cpl_valid        (cpl_valid),
    .cpl_entry        (cpl_entry),
    .cpl_head         (cpl_head),
    .cpl_compressed   (cpl_compressed),
    .cpl_count        (cpl_count),
    .cpl_head_sector  (cpl_head_sector),
    .cpl_sectors      (cpl_sectors),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_evict         (dq_evict),
    .dq_port          (dq_port),
    .dq_mask          (dq_mask),
    .dq_compressed    (dq_compressed),
    .dq_head_segment  (dq_head_segment),
    .dq_head_sector   (dq_head_sector),
    .dq_segment_count (dq_segment_count),
    .dq_sector_mask   (dq_sector_mask),
    .dq_fetch         (dq_fetch),
    .dq_entry         (dq_entry),
    .held_valid       (held_valid),
    .held_mask        (held_mask),
    .held_compressed  (held_compressed),
    .held_head        (held_head),
    .held_head_sector (held_head_sector),
    .remap_valid      (remap_valid),
    .remap_head       (remap_head),
    .remap_sector     (remap_sector)
  );

  slice_miss_entries u_miss (
    .clk              (clk),
    .rst_n            (reset_n),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_line       (alloc_line),
    .alloc_way        (alloc_way),
    .alloc_mask       (alloc_mask),
    .alloc_smiss      (alloc_smiss),
    .alloc_old_head   (alloc_old_head),
    .alloc_old_sector (alloc_old_sector),
    .alloc_old_mask   (alloc_old_mask),
    .merge_valid      (merge_valid),
    .merge_entry      (merge_entry),
    .merge_mask       (merge_mask),
    .res_segments     (res_segments),
    .entry_free       (entry_free),
    .entry_unsent     (entry_unsent),
    .miss_valid       (miss_valid),
    .miss_entry       (miss_entry),
    .miss_line        (miss_line),
    .miss_mask        (miss_mask),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_sector      (fill_sector),
    .fill_last        (fill_last),
    .fill_meta        (fill_meta),
    .fill_data        (fill_data),
    .fw_valid         (fw_valid),
    .fw_segment       (fw_segment),
    .fw_data          (fw_data),
    .fw_side_we       (fw_side_we),
    .fw_side          (fw_side),
    .fs_valid         (fs_valid),
    .fs_segment       (fs_segment),
    .fs_side          (fs_side),
    .capture_valid    (capture_valid),
    .capture_entry    (capture_entry),
    .capture_slot     (capture_slot),
    .capture_segment  (capture_segment),
    .capture_done     (capture_done),
    .cpl_valid        (cpl_valid),
    .cpl_entry        (cpl_entry),
    .cpl_set          (cpl_set),
    .cpl_way          (cpl_way),
    .cpl_word         (cpl_word),
    .cpl_head         (cpl_head),
    .cpl_compressed   (cpl_compressed),
    .cpl_count        (cpl_count),
    .cpl_head_sector  (cpl_head_sector),
    .cpl_sectors      (cpl_sectors),
    .return_valid     (return_valid),
    .return_segment   (return_segment),
    .idle             (miss_idle)
  );

  slice_free_pool u_pool (
    .clk             (clk),
    .rst_n           (reset_n),
    .free_all        (free_all),
    .take_count      (take_count),
    .cand_count      (cand_count),
    .cand_segments   (cand_segments),
    .free_count      (free_count),
    .reclaim_valid   (free_valid),
    .reclaim_segment (free_segment),
    .return_valid    (return_valid),
    .return_segment  (return_segment)
  );

  slice_reclaim u_reclaim (
    .clk              (clk),
    .rst_n            (reset_n),
    .walk_push        (dq_valid && dq_ready && dq_evict),
    .walk_fetch       (dq_fetch),
    .walk_entry       (dq_entry),
    .walk_compressed  (dq_compressed),
    .walk_count       (dq_segment_count),
    .walk_head_sector (dq_head_sector),
    .walk_sectors     (dq_sector_mask),
    .rc_valid         (rc_valid),
    .rc_segment       (rc_segment),
    .free_valid       (free_valid),
    .free_segment     (free_segment),
    .capture_valid    (capture_valid),
    .capture_entry    (capture_entry),
    .capture_slot     (capture_slot),
    .capture_segment  (capture_segment),
    .capture_done     (capture_done),
    .evict_valid      (evict_valid),
    .evict_segments   (evict_segments),
    .pending          (reclaim_pending),
    .idle             (reclaim_idle)
  );

  slice_data_stage #(
    .DECODE_TEXELS (DECODE_TEXELS)
  ) u_data (
    .clk              (clk),
    .rst_n            (reset_n),
    .dq_valid         (dq_valid),
    .dq_ready         (dq_ready),
    .dq_evict         (dq_evict),
    .dq_port          (dq_port),
    .dq_mask          (dq_mask),
    .dq_compressed    (dq_compressed),
    .dq_head_segment  (dq_head_segment),
    .dq_head_sector   (dq_head_sector),
    .dq_segment_count (dq_segment_count),
    .dq_sector_mask   (dq_sector_mask),
    .held_valid       (held_valid),
    .held_mask        (held_mask),
    .held_compressed  (held_compressed),
    .held_head        (held_head),
    .held_head_sector (held_head_sector),
    .remap_valid      (remap_valid),
    .remap_head       (remap_head),
    .remap_sector     (remap_sector),
    .rc_valid         (rc_valid),
    .rc_segment       (rc_segment),
    .fw_valid         (fw_valid),
    .fw_segment       (fw_segment),
    .fw_data          (fw_data),
    .fw_side_we       (fw_side_we),
    .fw_side          (fw_side),
    .fs_valid         (fs_valid),
    .fs_segment       (fs_segment),
    .fs_side          (fs_side),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_port         (rsp_port),
    .rsp_sector       (rsp_sector),
    .rsp_last         (rsp_last),
    .ds_idle          (ds_idle),
    .bist_select      (bist_select_q),
    .bist_clear       (bist_clear_q),
    .bist_ce          (bist_ce_q),
    .bist_we          (bist_we_q),
    .bist_addr        (bist_addr_q),
    .bist_invert      (bist_invert_q),
    .bist_checker     (bist_checker_q),
    .bist_fail        (bist_fail[8:4]),
    .scan_en          (scan_en)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
