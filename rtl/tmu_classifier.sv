module tmu_classifier #(
  parameter int SEGMENTS = 64,
  localparam int SEG_BITS = $clog2(SEGMENTS)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [56:0]         hdr_envelope,

  input  logic [511:0]        bin_table,

  output logic                append_valid,
  output logic [SEG_BITS-1:0] append_segment,
  output logic [SEGMENTS-1:0] append_select,
  output logic [3:0]          append_hash,
  output logic [11:0]         append_arrival,
  output logic [1:0]          append_era,
  input  logic                append_reserved,

  output logic [63:0]         append_word,
  output logic [11:0]         arrival_now,
  output logic                era_pulse,
  output logic                append_first,
  output logic                arrival_step,

  output logic                held_valid,
  output logic [SEG_BITS-1:0] held_segment,
  output logic [SEGMENTS-1:0] held_select,
  output logic [56:0]         held_envelope,
  input  logic                held_pinned,
  input  logic                held_consume,

  output logic                dropped_increment
);

  logic        header_valid;
  logic [56:0] header;
  logic        accept;

  logic        stage_valid;
  logic        stage_held;
  logic [SEG_BITS-1:0] stage_segment;
  logic [SEGMENTS-1:0] stage_select;
  logic [3:0]  stage_hash;
  logic [56:0] stage_envelope;
  logic [6:0]  stage_check;
  logic [11:0] stage_arrival;
  logic [1:0]  stage_era;

  logic [11:0] arrival_count;

  // boundary register
  assign accept = hdr_valid & hdr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      header <= hdr_envelope;
    end
  end

  // bin of the header
  logic [4:0]  communicator;
  logic [19:0] source;
  logic [31:0] tag;
  logic [15:0] bin_row;
  logic        bin_enable;
  logic [5:0]  bin_base;
  logic [2:0]  bin_log2;
  logic [4:0]  bin_shift;
  logic [19:0] shifted_source;
  logic [6:0]  bin_mask;
  logic [6:0]  bin_offset;
  logic [6:0]  segment_sum;
  logic [SEG_BITS-1:0] segment;
  logic [3:0]  hash;
  logic [6:0]  check;

  assign source = header[19:0];
  assign tag = header[51:20];
  assign communicator = header[56:52];
  assign bin_row = bin_table[communicator*16 +: 16];
  assign bin_enable = bin_row[15];
  assign bin_base = bin_row[14:9];
  assign bin_log2 = bin_row[8:6];
  assign bin_shift = bin_row[4:0];
  assign shifted_source = source >> bin_shift;
  assign bin_mask = (7'd1 << bin_log2) - 7'd1;
  assign bin_offset = shifted_source[6:0] & bin_mask;
  assign segment_sum = {1'b0, bin_base} + bin_offset;
  assign segment = segment_sum[SEG_BITS-1:0];
  assign hash = tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12] ^ tag[19:16] ^ tag[23:20] ^ tag[27:24] ^ tag[31:28];

  tmu_ecc_encode u_encode (
    .data  (header),
    .check (check)
  );

  // arrival numbering
  logic take;
  logic drop;
  logic stage_done;
  logic crossing;

  assign take = header_valid & bin_enable;
  assign drop = header_valid & ~bin_enable;

  // the counter steps a cycle after the header takes its number, from a flop, because the era pulse reaches every slot
  logic counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else begin
      counting <= take;
    end
  end

  // The crossing of a multiple of 1,024 arrivals comes from a flop too, set from the count that the next cycle
  // holds: it is high in the cycles in which the counter steps from a count whose low ten bits are all ones, as
  // counting & (arrival_count[9:0] == 10'h3ff) is, and it reaches the era registers of every slot without the
  // compare ahead of it.
  logic [9:0] count_next;
  logic       crossing_next;

  assign count_next = counting ? arrival_count[9:0] + 10'd1 : arrival_count[9:0];
  assign crossing_next = take & (count_next == 10'h3ff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossing <= 1'b0;
    end else begin
      crossing <= crossing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_count <= 12'd0;
    end else if (counting) begin
      arrival_count <= arrival_count + 12'd1;
    end
  end

  assign arrival_now = arrival_count;
  assign era_pulse = crossing;
  assign arrival_step = counting;
  assign dropped_increment = drop;

  // append stage and held header
  assign stage_done = append_reserved | held_consume;

  // the scoreboard reads the segment in the first cycle of the stage and reserves from the second
  logic stage_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ready <= 1'b0;
      stage_held <= 1'b0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_ready <= 1'b0;
      stage_held <= 1'b0;
    end else if (stage_done) begin
      stage_valid <= 1'b0;
      stage_ready <= 1'b0;
      stage_held <= 1'b0;
    end else if (stage_valid) begin
      stage_ready <= 1'b1;
      stage_held <= stage_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_segment <= segment;
      stage_select <= SEGMENTS'(1) << segment;
      stage_hash <= hash;
      stage_envelope <= header;
      stage_check <= check;
      stage_arrival <= arrival_count;
      stage_era <= 2'd0;
    end else if (stage_valid & crossing & (stage_era != 2'd3)) begin
      stage_era <= stage_era + 2'd1;
    end
  end

  // a pinned held header stays out of the store until the lookups that matched it have decided
  assign append_valid = stage_ready & ~(stage_held & held_pinned);
  assign append_first = stage_ready & ~stage_held;
  assign append_segment = stage_segment;
  assign append_select = stage_select;
  assign append_hash = stage_hash;
  assign append_arrival = stage_arrival;
  assign append_era = stage_era;

  assign held_valid = stage_held;
  assign held_segment = stage_segment;
  assign held_select = stage_select;
  assign held_envelope = stage_envelope;

  // write data, a cycle after the reservation; the stage keeps the header for two edges after it
  always_ff @(posedge clk) begin
    append_word <= {stage_check, stage_envelope};
  end

  // ready returns only once the header has left the classifier
  logic ready_next;

  assign ready_next = ~accept & ~header_valid & ~(stage_valid & ~stage_done) & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= ready_next;
    end
  end

endmodule
