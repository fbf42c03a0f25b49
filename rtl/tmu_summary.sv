module tmu_summary #(
  parameter int SEGMENTS = 64,
  localparam int SEG_BITS = $clog2(SEGMENTS),
  localparam int SLOTS = 1024 / SEGMENTS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int ROWS = SLOTS / 4,
  localparam int ROW_BITS = SLOT_BITS - 2,
  localparam int COUNT_BITS = SLOT_BITS + 1,
  localparam int ORDER_BITS = SLOTS * SLOT_BITS,
  localparam int GROUPS = SEGMENTS / 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,

  // decision update, with a same-segment append folded in
  input  logic                    decided_write,
  input  logic [SEGMENTS-1:0]     decided_select,
  input  logic [SLOTS-1:0]        decided_valid,
  input  logic [ORDER_BITS-1:0]   decided_order,
  input  logic [COUNT_BITS-1:0]   decided_count,
  input  logic [15:0]             decided_bitmap,

  // append update
  input  logic                    append_write,
  input  logic [SEGMENTS-1:0]     append_select,
  input  logic [SLOTS-1:0]        append_valid,
  input  logic [ORDER_BITS-1:0]   append_order,
  input  logic [COUNT_BITS-1:0]   append_count,
  input  logic [15:0]             append_bitmap,

  // arrival stamp of the appended slot
  input  logic                    stamp_write,
  input  logic [SEG_BITS-1:0]     stamp_segment,
  input  logic [SLOT_BITS-1:0]    stamp_slot,
  input  logic [11:0]             stamp_arrival,
  input  logic [1:0]              stamp_era,
  input  logic                    era_pulse,
  input  logic [11:0]             arrival_now,
  input  logic                    arrival_step,

  // read ports
  input  logic [SEGMENTS-1:0]     append_read_select,
  output logic [SLOTS-1:0]        append_read_valid,
  output logic [ORDER_BITS-1:0]   append_read_order,
  output logic [COUNT_BITS-1:0]   append_read_count,
  output logic [15:0]             append_read_bitmap,

  input  logic [SEGMENTS-1:0]     decided_read_select,
  output logic [SLOTS-1:0]        decided_read_valid,
  output logic [ORDER_BITS-1:0]   decided_read_order,
  output logic [COUNT_BITS-1:0]   decided_read_count,
  output logic [15:0]             decided_read_bitmap,

  input  logic                    lookup_issue,
  input  logic [SEGMENTS-1:0]     lookup_issue_select,
  output logic [SLOTS-1:0]        lookup_read_valid,
  output logic [ORDER_BITS-1:0]   lookup_read_order,
  output logic [SEGMENTS*(1+ROW_BITS+ROWS)-1:0] row_maps,

  // whole array, every cycle
  output logic [SEGMENTS-1:0]     occupied,
  output logic [SEGMENTS*16-1:0]  bitmaps,
  output logic [SEGMENTS*12-1:0]  head_ages,
  output logic                    ages_settled
);

  logic [SEGMENTS*12-1:0]         ages_next;
  logic [SEGMENTS*SLOTS-1:0]      all_valid;
  logic [SEGMENTS*ORDER_BITS-1:0] all_order;
  logic [SEGMENTS*COUNT_BITS-1:0] all_count;
  logic [SEGMENTS*16-1:0]         all_bitmap;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : gen_segment
    logic [SLOTS-1:0]      valid;
    logic [ORDER_BITS-1:0] order;
    logic [COUNT_BITS-1:0] count;
    logic [15:0]           bitmap;
    logic [SLOTS*12-1:0]   stamps;
    logic [SLOTS*2-1:0]    eras;
    logic take_decided;
    logic take_append;
    logic segment_enable;
    logic segment_clk;

    assign take_decided = decided_select[segment];
    assign take_append = append_select[segment] & ~take_decided;
    assign segment_enable = take_decided | take_append | ~rst_n;

    tmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_enable),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (!rst_n) begin
        valid <= '0;
        count <= '0;
        bitmap <= '0;
      end else if (take_decided) begin
        valid <= decided_valid;
        count <= decided_count;
        bitmap <= decided_bitmap;
      end else begin
        valid <= append_valid;
        count <= append_count;
        bitmap <= append_bitmap;
      end
    end

    always_ff @(posedge segment_clk) begin
      if (take_decided) begin
        order <= decided_order;
      end else begin
        order <= append_order;
      end
    end

    // per-slot arrival stamps
    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
      logic        stamp_enable;
      logic        stamp_clk;
      logic [11:0] stamp;
      logic [1:0]  era;

      assign stamp_enable = stamp_write & (stamp_segment == segment) & (stamp_slot == slot);

      tmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (stamp_enable),
        .test_enable (scan_enable),
        .gated_clk   (stamp_clk)
      );

      always_ff @(posedge stamp_clk) begin
        stamp <= stamp_arrival;
      end

      // an era counts the crossings of a multiple of 1,024 arrivals since the stamp, up to three
      logic [1:0] era_source;

      assign era_source = stamp_enable ? stamp_era : era;

      always_ff @(posedge clk) begin
        era <= (era_pulse & (era_source != 2'd3)) ? era_source + 2'd1 : era_source;
      end

      assign stamps[slot*12 +: 12] = stamp;
      assign eras[slot*2 +: 2] = era;
    end

    // age of the oldest entry, clamped at 2,048 arrivals
    logic [SLOT_BITS-1:0] head_slot;
    logic [11:0]          head_stamp;
    logic [1:0]           head_era;
    logic [11:0]          head_age;

    assign head_slot = order[SLOT_BITS-1:0];

    always_comb begin
      head_stamp = '0;
      head_era = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (head_slot == slot) begin
          head_stamp = head_stamp | stamps[slot*12 +: 12];
          head_era = head_era | eras[slot*2 +: 2];
        end
      end
    end

    assign head_age = arrival_now - head_stamp;
    assign all_valid[segment*SLOTS +: SLOTS] = valid;
    assign all_order[segment*ORDER_BITS +: ORDER_BITS] = order;
    assign all_count[segment*COUNT_BITS +: COUNT_BITS] = count;
    assign all_bitmap[segment*16 +: 16] = bitmap;
    assign occupied[segment] = count != '0;

    // row map for the lookup issue
    logic [ROWS-1:0] rows_held;

    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      assign rows_held[row] = valid[row*4 +: 4] != 4'd0;
    end

    assign row_maps[segment*(1+ROW_BITS+ROWS) +: (1+ROW_BITS+ROWS)] = {count != '0, order[SLOT_BITS-1:2], rows_held};
    assign bitmaps[segment*16 +: 16] = bitmap;
    assign ages_next[segment*12 +: 12] = ((head_era == 2'd3) | head_age[11]) ? 12'd2048 : {1'b0, head_age[10:0]};
  end

  // head ages for the tree, registered; they are a cycle behind whenever something changed at the last edge, and
  // a registered write lands at the next edge
  logic changed;

  always_ff @(posedge clk) begin
    head_ages <= ages_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b1;
    end else begin
      changed <= decided_write | append_write | stamp_write | era_pulse | arrival_step;
    end
  end

  assign ages_settled = ~changed & ~decided_write & ~append_write;

  // read ports
  // the engines' ports are selected by one-hot registers of their own
  always_comb begin
    append_read_valid = '0;
    append_read_order = '0;
    append_read_count = '0;
    append_read_bitmap = '0;
    decided_read_valid = '0;
    decided_read_order = '0;
    decided_read_count = '0;
    decided_read_bitmap = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (append_read_select[segment]) begin
        append_read_valid = append_read_valid | all_valid[segment*SLOTS +: SLOTS];
        append_read_order = append_read_order | all_order[segment*ORDER_BITS +: ORDER_BITS];
        append_read_count = append_read_count | all_count[segment*COUNT_BITS +: COUNT_BITS];
        append_read_bitmap = append_read_bitmap | all_bitmap[segment*16 +: 16];
      end
      if (decided_read_select[segment]) begin
        decided_read_valid = decided_read_valid | all_valid[segment*SLOTS +: SLOTS];
        decided_read_order = decided_read_order | all_order[segment*ORDER_BITS +: ORDER_BITS];
        decided_read_count = decided_read_count | all_count[segment*COUNT_BITS +: COUNT_BITS];
        decided_read_bitmap = decided_read_bitmap | all_bitmap[segment*16 +: 16];
      end
    end
  end

  // the lookup port reads in the two cycles after the issue: the segment within its group of eight, then the group
  logic [SEGMENTS-1:0]                lookup_select;
  logic [GROUPS-1:0]                  lookup_group;
  logic                               lookup_reading;
  logic                               group_clk;
  logic [GROUPS-1:0][SLOTS-1:0]       group_valid_next;
  logic [GROUPS-1:0][ORDER_BITS-1:0]  group_order_next;
  logic [GROUPS-1:0][SLOTS-1:0]       group_valid;
  logic [GROUPS-1:0][ORDER_BITS-1:0]  group_order;

  always_ff @(posedge clk) begin
    lookup_select <= lookup_issue_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_reading <= 1'b0;
    end else begin
      lookup_reading <= lookup_issue;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_valid_next[group] = '0;
      group_order_next[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if (lookup_select[group*8 + member]) begin
          group_valid_next[group] = group_valid_next[group] | all_valid[(group*8 + member)*SLOTS +: SLOTS];
          group_order_next[group] = group_order_next[group] | all_order[(group*8 + member)*ORDER_BITS +: ORDER_BITS];
        end
      end
    end
  end

  tmu_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (lookup_reading),
    .test_enable (scan_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_valid <= group_valid_next;
    group_order <= group_order_next;
    for (int group = 0; group < GROUPS; group++) begin
      lookup_group[group] <= lookup_select[group*8 +: 8] != 8'd0;
    end
  end

  always_comb begin
    lookup_read_valid = '0;
    lookup_read_order = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (lookup_group[group]) begin
        lookup_read_valid = lookup_read_valid | group_valid[group];
        lookup_read_order = lookup_read_order | group_order[group];
      end
    end
  end

endmodule
