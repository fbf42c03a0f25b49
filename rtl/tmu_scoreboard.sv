module tmu_scoreboard #(
  parameter int SEGMENTS = 64,
  localparam int SEG_BITS = $clog2(SEGMENTS),
  localparam int SLOTS = 1024 / SEGMENTS,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int ROWS = SLOTS / 4,
  localparam int ROW_BITS = SLOT_BITS - 2,
  localparam int MAP_BITS = 1 + ROW_BITS + ROWS,
  localparam int COUNT_BITS = SLOT_BITS + 1,
  localparam int ORDER_BITS = SLOTS * SLOT_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // append request from the classifier
  input  logic                    append_valid,
  input  logic [SEG_BITS-1:0]     append_segment,
  input  logic [3:0]              append_hash,
  input  logic [11:0]             append_arrival,
  input  logic [1:0]              append_era,
  input  logic                    era_pulse,
  input  logic [63:0]             append_word,
  output logic                    append_reserved,
  output logic [SLOT_BITS-1:0]    append_slot,

  // decision of a lookup, registered
  input  logic [SEG_BITS-1:0]     decided_next_segment,
  input  logic                    decided_update,
  input  logic [SEG_BITS-1:0]     decided_segment,
  input  logic                    decided_remove,
  input  logic [SLOT_BITS-1:0]    decided_slot,
  input  logic                    decided_rebuild,
  input  logic [15:0]             decided_bitmap,

  // summary read ports
  input  logic [SLOTS-1:0]        append_read_valid,
  input  logic [ORDER_BITS-1:0]   append_read_order,
  input  logic [COUNT_BITS-1:0]   append_read_count,
  input  logic [15:0]             append_read_bitmap,

  input  logic [SLOTS-1:0]        decided_read_valid,
  input  logic [ORDER_BITS-1:0]   decided_read_order,
  input  logic [COUNT_BITS-1:0]   decided_read_count,
  input  logic [15:0]             decided_read_bitmap,

  // summary write ports, registered
  output logic                    decided_write,
  output logic [SEGMENTS-1:0]     decided_write_select,
  output logic [SLOTS-1:0]        decided_write_valid,
  output logic [ORDER_BITS-1:0]   decided_write_order,
  output logic [COUNT_BITS-1:0]   decided_write_count,
  output logic [15:0]             decided_write_bitmap,

  output logic                    append_write,
  output logic [SEGMENTS-1:0]     append_write_select,
  output logic [SEG_BITS-1:0]     append_write_segment,
  output logic [SEG_BITS-1:0]     append_issue_segment,
  output logic [SLOTS-1:0]        append_write_valid,
  output logic [ORDER_BITS-1:0]   append_write_order,
  output logic [COUNT_BITS-1:0]   append_write_count,
  output logic [15:0]             append_write_bitmap,
  output logic [MAP_BITS-1:0]     append_write_map,
  output logic [3:0]              append_write_hash,

  output logic                    stamp_write,
  output logic [SEG_BITS-1:0]     stamp_segment,
  output logic [SLOT_BITS-1:0]    stamp_slot,
  output logic [11:0]             stamp_arrival,
  output logic [1:0]              stamp_era,

  // memory port
  input  logic                    read_request,
  input  logic [7:0]              read_row,
  output logic                    read_granted,
  input  logic [1:0]              inject_mode,
  input  logic [5:0]              inject_index,
  output logic                    inject_done,
  output logic                    access_read,
  output logic                    access_write,
  output logic [1:0]              access_bank,
  output logic [7:0]              access_row,
  output logic [63:0]             access_data
);

  // new state of the two engines' segments, written to the summary a cycle later
  logic [SLOTS-1:0]      decided_result_valid;
  logic [ORDER_BITS-1:0] decided_result_order;
  logic [COUNT_BITS-1:0] decided_result_count;
  logic [15:0]           decided_result_bitmap;
  logic                  append_result;
  logic [SLOTS-1:0]      append_result_valid;
  logic [ORDER_BITS-1:0] append_result_order;
  logic [COUNT_BITS-1:0] append_result_count;
  logic [15:0]           append_result_bitmap;
  logic [SEG_BITS-1:0]   decided_write_segment;

  // both engines work from registered copies of their segment, read a cycle ahead; the summary lags the engines
  // by two edges, so the results of this cycle and the registered writes are forwarded, newest first. The append
  // engine's own result is not forwarded to its copy: its header leaves with the reservation, and the next one
  // reads two edges later at the earliest.
  logic [SLOTS-1:0]      append_snapshot_valid;
  logic [ORDER_BITS-1:0] append_snapshot_order;
  logic [COUNT_BITS-1:0] append_snapshot_count;
  logic [15:0]           append_snapshot_bitmap;
  logic [SLOTS-1:0]      decided_snapshot_valid;
  logic [ORDER_BITS-1:0] decided_snapshot_order;
  logic [COUNT_BITS-1:0] decided_snapshot_count;
  logic [15:0]           decided_snapshot_bitmap;

  logic [COUNT_BITS-1:0] append_count_next;
  logic [SLOTS-1:0]      append_snapshot_last;

  always_comb begin
    if (decided_update & (decided_segment == append_segment)) begin
      append_count_next = decided_result_count;
    end else if (decided_write & (decided_write_segment == append_segment)) begin
      append_count_next = decided_write_count;
    end else if (append_write & (append_write_segment == append_segment)) begin
      append_count_next = append_write_count;
    end else begin
      append_count_next = append_read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (decided_update & (decided_segment == append_segment)) begin
      append_snapshot_valid <= decided_result_valid;
      append_snapshot_order <= decided_result_order;
      append_snapshot_bitmap <= decided_result_bitmap;
    end else if (decided_write & (decided_write_segment == append_segment)) begin
      append_snapshot_valid <= decided_write_valid;
      append_snapshot_order <= decided_write_order;
      append_snapshot_bitmap <= decided_write_bitmap;
    end else if (append_write & (append_write_segment == append_segment)) begin
      append_snapshot_valid <= append_write_valid;
      append_snapshot_order <= append_write_order;
      append_snapshot_bitmap <= append_write_bitmap;
    end else begin
      append_snapshot_valid <= append_read_valid;
      append_snapshot_order <= append_read_order;
      append_snapshot_bitmap <= append_read_bitmap;
    end
  end

  // the count and a one-hot of the youngest entry's position, none when empty
  always_ff @(posedge clk) begin
    append_snapshot_count <= append_count_next;
    append_snapshot_last <= (append_count_next == '0) ? '0 : (SLOTS'(1) << (append_count_next[SLOT_BITS-1:0] - SLOT_BITS'(1)));
  end

  always_ff @(posedge clk) begin
    if (decided_update & (decided_segment == decided_next_segment)) begin
      decided_snapshot_valid <= decided_result_valid;
      decided_snapshot_order <= decided_result_order;
      decided_snapshot_count <= decided_result_count;
      decided_snapshot_bitmap <= decided_result_bitmap;
    end else if (append_result & (append_segment == decided_next_segment)) begin
      decided_snapshot_valid <= append_result_valid;
      decided_snapshot_order <= append_result_order;
      decided_snapshot_count <= append_result_count;
      decided_snapshot_bitmap <= append_result_bitmap;
    end else if (decided_write & (decided_write_segment == decided_next_segment)) begin
      decided_snapshot_valid <= decided_write_valid;
      decided_snapshot_order <= decided_write_order;
      decided_snapshot_count <= decided_write_count;
      decided_snapshot_bitmap <= decided_write_bitmap;
    end else if (append_write & (append_write_segment == decided_next_segment)) begin
      decided_snapshot_valid <= append_write_valid;
      decided_snapshot_order <= append_write_order;
      decided_snapshot_count <= append_write_count;
      decided_snapshot_bitmap <= append_write_bitmap;
    end else begin
      decided_snapshot_valid <= decided_read_valid;
      decided_snapshot_order <= decided_read_order;
      decided_snapshot_count <= decided_read_count;
      decided_snapshot_bitmap <= decided_read_bitmap;
    end
  end

  // append engine: a slot in the row of the youngest entry, else the lowest free slot; the pick in every row and
  // the lowest free slot come from flops, and the youngest entry's row only chooses among them
  logic                      full;
  logic [SLOTS-1:0]          free;
  logic [ROWS-1:0]           youngest_row;
  logic [ROWS-1:0]           row_free;
  logic [ROWS-1:0][1:0]      row_pick;
  logic [SLOT_BITS-1:0]      lowest_free;
  logic [ROW_BITS-1:0]       chosen_row;
  logic [1:0]                chosen_pick;
  logic                      in_row;
  logic [SLOT_BITS-1:0]      choice;
  logic                      same_segment;

  assign full = append_snapshot_count == COUNT_BITS'(SLOTS);
  assign free = ~append_snapshot_valid;

  always_comb begin
    youngest_row = '0;
    for (int position = 0; position < SLOTS; position++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (append_snapshot_order[position*SLOT_BITS+2 +: ROW_BITS] == ROW_BITS'(row)) begin
          youngest_row[row] = youngest_row[row] | append_snapshot_last[position];
        end
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      row_free[row] = free[row*4 +: 4] != 4'd0;
      if (free[row*4]) begin
        row_pick[row] = 2'd0;
      end else if (free[row*4+1]) begin
        row_pick[row] = 2'd1;
      end else if (free[row*4+2]) begin
        row_pick[row] = 2'd2;
      end else begin
        row_pick[row] = 2'd3;
      end
    end
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        lowest_free = SLOT_BITS'(slot);
      end
    end
    chosen_row = '0;
    chosen_pick = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (youngest_row[row]) begin
        chosen_row = chosen_row | ROW_BITS'(row);
        chosen_pick = chosen_pick | row_pick[row];
      end
    end
  end

  assign in_row = (youngest_row & row_free) != '0;
  assign choice = in_row ? {chosen_row, chosen_pick} : lowest_free;

  assign append_reserved = append_valid & ~full;
  assign append_slot = choice;

  always_comb begin
    append_result_order = append_snapshot_order;
    for (int position = 0; position < SLOTS; position++) begin
      if (append_snapshot_count[SLOT_BITS-1:0] == SLOT_BITS'(position)) begin
        append_result_order[position*SLOT_BITS +: SLOT_BITS] = choice;
      end
    end
  end

  assign append_result = append_reserved;
  assign append_result_valid = append_snapshot_valid | (SLOTS'(1) << choice);
  assign append_result_count = append_snapshot_count + COUNT_BITS'(1);
  assign append_result_bitmap = append_snapshot_bitmap | (16'd1 << append_hash);

  // stamps follow one cycle after the reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_write <= 1'b0;
    end else begin
      stamp_write <= append_reserved;
    end
  end

  always_ff @(posedge clk) begin
    stamp_segment <= append_segment;
    stamp_slot <= choice;
    stamp_arrival <= append_arrival;
    stamp_era <= (era_pulse & (append_era != 2'd3)) ? append_era + 2'd1 : append_era;
  end

  // decision engine: removal closes the gap in the queue order
  logic [SLOTS-1:0]      position_hit;
  logic [SLOTS-1:0]      at_or_after;
  logic [ORDER_BITS-1:0] closed_order;
  logic [COUNT_BITS-1:0] remaining;
  logic [SLOTS-1:0]      remaining_valid;
  logic [15:0]           kept_bitmap;
  logic [15:0]           pending_tag;

  assign same_segment = append_reserved & decided_update & (append_segment == decided_segment);

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      position_hit[position] = decided_snapshot_order[position*SLOT_BITS +: SLOT_BITS] == decided_slot;
    end
    for (int position = 0; position < SLOTS; position++) begin
      at_or_after[position] = (position_hit & ((SLOTS'(2) << position) - SLOTS'(1))) != '0;
    end
  end

  always_comb begin
    closed_order = decided_snapshot_order;
    if (decided_remove) begin
      for (int position = 0; position < SLOTS - 1; position++) begin
        if (at_or_after[position]) begin
          closed_order[position*SLOT_BITS +: SLOT_BITS] = decided_snapshot_order[(position+1)*SLOT_BITS +: SLOT_BITS];
        end
      end
    end
  end

  assign remaining = decided_remove ? decided_snapshot_count - COUNT_BITS'(1) : decided_snapshot_count;
  assign remaining_valid = decided_remove ? decided_snapshot_valid & ~(SLOTS'(1) << decided_slot) : decided_snapshot_valid;
  // the rebuilt bitmap holds the appends up to the cycle before the select; the one of the select cycle is in
  // the write register now
  assign kept_bitmap = decided_rebuild ? decided_bitmap | pending_tag : decided_snapshot_bitmap;
  assign pending_tag = (append_write & (append_write_segment == decided_segment)) ? (16'd1 << append_write_hash) : 16'd0;

  always_comb begin
    decided_result_order = closed_order;
    decided_result_valid = remaining_valid;
    decided_result_count = remaining;
    decided_result_bitmap = (remaining == '0) ? 16'd0 : kept_bitmap;
    if (same_segment) begin
      for (int position = 0; position < SLOTS; position++) begin
        if (remaining[SLOT_BITS-1:0] == SLOT_BITS'(position)) begin
          decided_result_order[position*SLOT_BITS +: SLOT_BITS] = choice;
        end
      end
      decided_result_valid = remaining_valid | (SLOTS'(1) << choice);
      decided_result_count = remaining + COUNT_BITS'(1);
      decided_result_bitmap = ((remaining == '0) ? 16'd0 : kept_bitmap) | (16'd1 << append_hash);
    end
  end

  // write registers: the new state and a one-hot segment enable for each engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_write <= 1'b0;
      decided_write_select <= '0;
      append_write <= 1'b0;
      append_write_select <= '0;
    end else begin
      decided_write <= decided_update;
      decided_write_select <= decided_update ? (SEGMENTS'(1) << decided_segment) : '0;
      append_write <= append_result;
      append_write_select <= append_result ? (SEGMENTS'(1) << append_segment) : '0;
    end
  end

  // row map of the registered append, for a lookup issue in the cycle before it lands
  logic [ROWS-1:0] append_write_rows;

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    assign append_write_rows[row] = append_write_valid[row*4 +: 4] != 4'd0;
  end

  assign append_write_map = {1'b1, append_write_order[SLOT_BITS-1:2], append_write_rows};

  // the lookup's issue compares the registered append's segment in its map path, so it has a copy of its own,
  // kept apart from the other by its reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_issue_segment <= '0;
    end else begin
      append_issue_segment <= append_segment;
    end
  end

  // the data registers load every cycle and count only with their write flag
  always_ff @(posedge clk) begin
    decided_write_segment <= decided_segment;
    decided_write_valid <= decided_result_valid;
    decided_write_order <= decided_result_order;
    decided_write_count <= decided_result_count;
    decided_write_bitmap <= decided_result_bitmap;
  end

  always_ff @(posedge clk) begin
    append_write_segment <= append_segment;
    append_write_hash <= append_hash;
    append_write_valid <= append_result_valid;
    append_write_order <= append_result_order;
    append_write_count <= append_result_count;
    append_write_bitmap <= append_result_bitmap;
  end

  // memory port: the write of a reservation wins the next cycle
  logic                 write_pending;
  logic [SEG_BITS-1:0]  write_segment;
  logic [SLOT_BITS-1:0] write_slot;
  logic [63:0]          inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= append_reserved;
    end
  end

  always_ff @(posedge clk) begin
    write_segment <= append_segment;
    write_slot <= choice;
  end

  always_comb begin
    inject_mask = '0;
    if (inject_mode == 2'd1) begin
      inject_mask = 64'd1 << inject_index;
    end else if (inject_mode == 2'd2) begin
      inject_mask = (64'd1 << inject_index) | (64'd1 << (inject_index + 6'd1));
    end
  end

  assign inject_done = write_pending & ((inject_mode == 2'd1) | (inject_mode == 2'd2));
  assign read_granted = read_request & ~write_pending;
  assign access_write = write_pending;
  assign access_read = read_granted;
  assign access_bank = write_slot[1:0];
  assign access_row = write_pending ? {write_segment, write_slot[SLOT_BITS-1:2]} : read_row;
  assign access_data = append_word ^ inject_mask;

endmodule
