module villena_tmu #(
  parameter int SEGMENTS = 64
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,

  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [95:0]  lkp_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SEG_BITS = $clog2(SEGMENTS);
  localparam int SLOTS = 1024 / SEGMENTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ROWS = SLOTS / 4;
  localparam int ROW_BITS = SLOT_BITS - 2;
  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int ORDER_BITS = SLOTS * SLOT_BITS;

  // resets, each synchronized into both domains
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_in_ring_n;
  logic ring_reset_in_core_n;
  logic core_handshake_n;
  logic ring_handshake_n;

  tmu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  tmu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  tmu_reset_sync u_core_reset_in_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_in_ring_n)
  );

  tmu_reset_sync u_ring_reset_in_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_in_core_n)
  );

  assign core_handshake_n = core_reset_n & ring_reset_in_core_n;
  assign ring_handshake_n = ring_reset_n & core_reset_in_ring_n;

  // registers and ring
  logic [511:0] bin_table;
  logic [1:0]   inject_mode;
  logic [5:0]   inject_index;
  logic         inject_done;
  logic [2:0]   corrected_increment;
  logic         uncorrectable_increment;
  logic         dropped_increment;
  logic         request_toggle;
  logic         request_write;
  logic [7:0]   request_address;
  logic [15:0]  request_data;
  logic         acknowledge_toggle;
  logic [15:0]  acknowledge_data;
  logic         ring_valid;

  tmu_ring u_ring (
    .clk                (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .handshake_rst_n    (ring_handshake_n),
    .in_valid           (ring_in_valid),
    .in_data            (ring_in_data),
    .out_valid          (ring_valid),
    .out_data           (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  tmu_regs #(
    .SEGMENTS (SEGMENTS)
  ) u_regs (
    .clk                     (core_clk),
    .core_rst_n              (core_reset_n),
    .handshake_rst_n         (core_handshake_n),
    .request_toggle          (request_toggle),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .acknowledge_toggle      (acknowledge_toggle),
    .acknowledge_data        (acknowledge_data),
    .bin_table               (bin_table),
    .inject_mode             (inject_mode),
    .inject_index            (inject_index),
    .inject_done             (inject_done),
    .corrected_increment     (corrected_increment),
    .uncorrectable_increment (uncorrectable_increment),
    .dropped_increment       (dropped_increment)
  );

  // header classifier
  logic                append_valid;
  logic [SEG_BITS-1:0] append_segment;
  logic [SEGMENTS-1:0] append_select;
  logic [3:0]          append_hash;
  logic [11:0]         append_arrival;
  logic [1:0]          append_era;
  logic                append_reserved;
  logic [SLOT_BITS-1:0] append_slot;
  logic [63:0]         append_word;
  logic [11:0]         arrival_now;
  logic                era_pulse;
  logic                append_first;
  logic                arrival_step;
  logic                held_valid;
  logic [SEG_BITS-1:0] held_segment;
  logic [SEGMENTS-1:0] held_select;
  logic [56:0]         held_envelope;
  logic                held_pinned;
  logic                held_consume;
  logic                header_ready;

  tmu_classifier #(
    .SEGMENTS (SEGMENTS)
  ) u_classifier (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (header_ready),
    .hdr_envelope      (hdr_data[56:0]),
    .bin_table         (bin_table),
    .append_valid      (append_valid),
    .append_segment    (append_segment),
    .append_select     (append_select),
    .append_hash       (append_hash),
    .append_arrival    (append_arrival),
    .append_era        (append_era),
    .append_reserved   (append_reserved),
    .append_word       (append_word),
    .arrival_now       (arrival_now),
    .era_pulse         (era_pulse),
    .append_first      (append_first),
    .arrival_step      (arrival_step),
    .held_valid        (held_valid),
    .held_segment      (held_segment),
    .held_select       (held_select),
    .held_envelope     (held_envelope),
    .held_pinned       (held_pinned),
    .held_consume      (held_consume),
    .dropped_increment (dropped_increment)
  );

  // summary array and scoreboard
  logic                   decided_update;
  logic [SEG_BITS-1:0]    decided_segment;
  logic                   decided_remove;
  logic [SLOT_BITS-1:0]   decided_slot;
  logic                   decided_rebuild;
  logic [15:0]            decided_bitmap;

  logic [SLOTS-1:0]       append_read_valid;
  logic [ORDER_BITS-1:0]  append_read_order;
  logic [COUNT_BITS-1:0]  append_read_count;
  logic [15:0]            append_read_bitmap;
  logic [SEGMENTS-1:0]    decided_next_select;
  logic [SLOTS-1:0]       decided_read_valid;
  logic [ORDER_BITS-1:0]  decided_read_order;
  logic [COUNT_BITS-1:0]  decided_read_count;
  logic [15:0]            decided_read_bitmap;
  logic                   lookup_issue;
  logic [SEGMENTS-1:0]    lookup_issue_select;
  logic [SLOTS-1:0]       lookup_read_valid;
  logic [ORDER_BITS-1:0]  lookup_read_order;
  logic [SEGMENTS*(1+ROW_BITS+ROWS)-1:0] row_maps;

  logic                   decided_write;
  logic [SEGMENTS-1:0]    decided_write_select;
  logic [SLOTS-1:0]       decided_write_valid;
  logic [ORDER_BITS-1:0]  decided_write_order;
  logic [COUNT_BITS-1:0]  decided_write_count;
  logic [15:0]            decided_write_bitmap;
  logic                   append_write;
  logic [SEGMENTS-1:0]    append_write_select;
  logic [SEG_BITS-1:0]    append_write_segment;
  logic [SEG_BITS-1:0]    append_issue_segment;
  logic [1+ROW_BITS+ROWS-1:0] append_write_map;
  logic [3:0]             append_write_hash;
  logic [SLOTS-1:0]       append_write_valid;
  logic [ORDER_BITS-1:0]  append_write_order;
  logic [COUNT_BITS-1:0]  append_write_count;
  logic [15:0]            append_write_bitmap;
  logic                   stamp_write;
  logic [SEG_BITS-1:0]    stamp_segment;
  logic                   ages_settled;
  logic [SEG_BITS-1:0]    decided_next_segment;
  logic [SLOT_BITS-1:0]   stamp_slot;
  logic [11:0]            stamp_arrival;
  logic [1:0]             stamp_era;

  logic [SEGMENTS-1:0]    occupied;
  logic [SEGMENTS*16-1:0] bitmaps;
  logic [SEGMENTS*12-1:0] head_ages;

  logic                   read_request;
  logic [7:0]             read_row;
  logic                   read_granted;
  logic                   access_read;
  logic                   access_write;
  logic [1:0]             access_bank;
  logic [7:0]             access_row;
  logic [63:0]            access_data;

  tmu_summary #(
    .SEGMENTS (SEGMENTS)
  ) u_summary (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_en),
    .decided_write        (decided_write),
    .decided_select       (decided_write_select),
    .decided_valid        (decided_write_valid),
    .decided_order        (decided_write_order),
    .decided_count        (decided_write_count),
    .decided_bitmap       (decided_write_bitmap),
    .append_write         (append_write),
    .append_select        (append_write_select),
    .append_valid         (append_write_valid),
    .append_order         (append_write_order),
    .append_count         (append_write_count),
    .append_bitmap        (append_write_bitmap),
    .stamp_write          (stamp_write),
    .stamp_segment        (stamp_segment),
    .stamp_slot           (stamp_slot),
    .stamp_arrival        (stamp_arrival),
    .stamp_era            (stamp_era),
    .era_pulse            (era_pulse),
    .arrival_now          (arrival_now),
    .arrival_step         (arrival_step),
    .append_read_select   (append_select),
    .append_read_valid    (append_read_valid),
    .append_read_order    (append_read_order),
    .append_read_count    (append_read_count),
    .append_read_bitmap   (append_read_bitmap),
    .decided_read_select  (decided_next_select),
    .decided_read_valid   (decided_read_valid),
    .decided_read_order   (decided_read_order),
    .decided_read_count   (decided_read_count),
    .decided_read_bitmap  (decided_read_bitmap),
    .lookup_issue         (lookup_issue),
    .lookup_issue_select  (lookup_issue_select),
    .lookup_read_valid    (lookup_read_valid),
    .lookup_read_order    (lookup_read_order),
    .row_maps             (row_maps),
    .occupied             (occupied),
    .bitmaps              (bitmaps),
    .head_ages            (head_ages),
    .ages_settled         (ages_settled)
  );

  tmu_scoreboard #(
    .SEGMENTS (SEGMENTS)
  ) u_scoreboard (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .append_valid         (append_valid),
    .append_segment       (append_segment),
    .append_hash          (append_hash),
    .append_arrival       (append_arrival),
    .append_era           (append_era),
    .era_pulse            (era_pulse),
    .append_word          (append_word),
    .append_reserved      (append_reserved),
    .append_slot          (append_slot),
    .decided_next_segment (decided_next_segment),
    .decided_update       (decided_update),
    .decided_segment      (decided_segment),
    .decided_remove       (decided_remove),
    .decided_slot         (decided_slot),
    .decided_rebuild      (decided_rebuild),
    .decided_bitmap       (decided_bitmap),
    .append_read_valid    (append_read_valid),
    .append_read_order    (append_read_order),
    .append_read_count    (append_read_count),
    .append_read_bitmap   (append_read_bitmap),
    .decided_read_valid   (decided_read_valid),
    .decided_read_order   (decided_read_order),
    .decided_read_count   (decided_read_count),
    .decided_read_bitmap  (decided_read_bitmap),
    .decided_write        (decided_write),
    .decided_write_select (decided_write_select),
    .decided_write_valid  (decided_write_valid),
    .decided_write_order  (decided_write_order),
    .decided_write_count  (decided_write_count),
    .decided_write_bitmap (decided_write_bitmap),
    .append_write         (append_write),
    .append_write_select  (append_write_select),
    .append_write_segment (append_write_segment),
    .append_issue_segment (append_issue_segment),
    .append_write_valid   (append_write_valid),
    .append_write_order   (append_write_order),
    .append_write_count   (append_write_count),
    .append_write_bitmap  (append_write_bitmap),
    .append_write_map     (append_write_map),
    .append_write_hash    (append_write_hash),
    .stamp_write          (stamp_write),
    .stamp_segment        (stamp_segment),
    .stamp_slot           (stamp_slot),
    .stamp_arrival        (stamp_arrival),
    .stamp_era            (stamp_era),
    .read_request         (read_request),
    .read_row             (read_row),
    .read_granted         (read_granted),
    .inject_mode          (inject_mode),
    .inject_index         (inject_index),
    .inject_done          (inject_done),
    .access_read          (access_read),
    .access_write         (access_write),
    .access_bank          (access_bank),
    .access_row           (access_row),
    .access_data          (access_data)
  );

  // min-stamp tree
  logic                tree_start;
  logic [SEGMENTS-1:0] tree_candidates;
  logic                tree_done;
  logic                tree_found;
  logic [SEG_BITS-1:0] tree_winner;
  logic [SEGMENTS-1:0] tree_winner_select;

  tmu_min_tree #(
    .SEGMENTS (SEGMENTS)
  ) u_min_tree (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_en),
    .start         (tree_start),
    .candidates    (tree_candidates),
    .ages          (head_ages),
    .done          (tree_done),
    .found         (tree_found),
    .winner        (tree_winner),
    .winner_select (tree_winner_select)
  );

  // memory banks and compare lanes
  logic [4:0]  key_communicator;
  logic [19:0] key_source;
  logic [31:0] key_tag;
  logic        key_compare_source;
  logic        key_compare_tag;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_match;
  logic [3:0]  lane_uncorrectable;
  logic [3:0]  lane_corrected;
  logic [79:0] lane_source;
  logic [15:0] lane_hash;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic        read_valid;
    logic [63:0] read_data;

    tmu_bank #(
      .BANK (bank)
    ) u_bank (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .access_read  (access_read),
      .access_write (access_write),
      .access_bank  (access_bank),
      .access_row   (access_row),
      .access_data  (access_data),
      .read_valid   (read_valid),
      .read_data    (read_data)
    );

    tmu_compare_lane u_lane (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .read_valid       (read_valid),
      .read_data        (read_data),
      .key_communicator (key_communicator),
      .key_source       (key_source),
      .key_tag          (key_tag),
      .compare_source   (key_compare_source),
      .compare_tag      (key_compare_tag),
      .scan_enable      (scan_en),
      .entry_valid      (lane_valid[bank]),
      .match            (lane_match[bank]),
      .uncorrectable    (lane_uncorrectable[bank]),
      .corrected        (lane_corrected[bank]),
      .entry_source     (lane_source[bank*20 +: 20]),
      .entry_hash       (lane_hash[bank*4 +: 4])
    );
  end

  // lookup sequencer and results
  logic        result_push;
  logic [63:0] result_data;
  logic [2:0]  result_count;
  logic        lookup_ready;
  logic        result_valid;

  tmu_lookup #(
    .SEGMENTS (SEGMENTS)
  ) u_lookup (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_enable             (scan_en),
    .lkp_valid               (lkp_valid),
    .lkp_ready               (lookup_ready),
    .lkp_fields              (lkp_data[90:0]),
    .bin_table               (bin_table),
    .lookup_issue            (lookup_issue),
    .lookup_issue_select     (lookup_issue_select),
    .lookup_read_valid       (lookup_read_valid),
    .lookup_read_order       (lookup_read_order),
    .row_maps                (row_maps),
    .append_write            (append_write),
    .append_write_segment    (append_write_segment),
    .append_issue_segment    (append_issue_segment),
    .append_write_map        (append_write_map),
    .occupied                (occupied),
    .bitmaps                 (bitmaps),
    .ages_settled            (ages_settled),
    .tree_start              (tree_start),
    .tree_candidates         (tree_candidates),
    .tree_done               (tree_done),
    .tree_found              (tree_found),
    .tree_winner             (tree_winner),
    .tree_winner_select      (tree_winner_select),
    .held_valid              (held_valid),
    .held_segment            (held_segment),
    .held_select             (held_select),
    .held_envelope           (held_envelope),
    .held_pinned             (held_pinned),
    .held_consume            (held_consume),
    .append_first            (append_first),
    .append_write_hash       (append_write_hash),
    .read_request            (read_request),
    .read_row                (read_row),
    .read_granted            (read_granted),
    .key_communicator        (key_communicator),
    .key_source              (key_source),
    .key_tag                 (key_tag),
    .key_compare_source      (key_compare_source),
    .key_compare_tag         (key_compare_tag),
    .lane_valid              (lane_valid),
    .lane_match              (lane_match),
    .lane_uncorrectable      (lane_uncorrectable),
    .lane_corrected          (lane_corrected),
    .lane_source             (lane_source),
    .lane_hash               (lane_hash),
    .decided_next_segment    (decided_next_segment),
    .decided_next_select     (decided_next_select),
    .decided_update          (decided_update),
    .decided_segment         (decided_segment),
    .decided_remove          (decided_remove),
    .decided_slot            (decided_slot),
    .decided_rebuild         (decided_rebuild),
    .decided_bitmap          (decided_bitmap),
    .result_push             (result_push),
    .result_data             (result_data),
    .result_count            (result_count),
    .corrected_increment     (corrected_increment),
    .uncorrectable_increment (uncorrectable_increment)
  );

  tmu_result_queue u_results (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_enable (scan_en),
    .push        (result_push),
    .push_data   (result_data),
    .count       (result_count),
    .res_valid   (result_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // no handshake completes at the first edge of a reset, so the valid and ready outputs pass the raw reset
  assign hdr_ready = header_ready & core_rst_n;
  assign lkp_ready = lookup_ready & core_rst_n;
  assign res_valid = result_valid & core_rst_n;
  assign ring_out_valid = ring_valid & ring_rst_n;

  // the flow stitches the chains
  assign scan_out = 16'd0;

endmodule
