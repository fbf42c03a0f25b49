// The classifier's era pulse against the compare that it replaces: bad is high in a cycle where era_pulse differs
// from arrival_step & (arrival_now[9:0] == 10'h3ff), the counter's step from a count whose low ten bits are all ones.
module crossing_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  input  logic [56:0]  hdr_envelope,
  input  logic [511:0] bin_table,
  input  logic         append_reserved,
  input  logic         held_pinned,
  input  logic         held_consume,
  output logic         bad
);
  logic [11:0] arrival_now;
  logic        era_pulse;
  logic        arrival_step;

  tmu_classifier u_classifier (
    .clk               (clk),
    .rst_n             (rst_n),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (),
    .hdr_envelope      (hdr_envelope),
    .bin_table         (bin_table),
    .append_valid      (),
    .append_segment    (),
    .append_select     (),
    .append_hash       (),
    .append_arrival    (),
    .append_era        (),
    .append_reserved   (append_reserved),
    .append_word       (),
    .arrival_now       (arrival_now),
    .era_pulse         (era_pulse),
    .append_first      (),
    .arrival_step      (arrival_step),
    .held_valid        (),
    .held_segment      (),
    .held_select       (),
    .held_envelope     (),
    .held_pinned       (held_pinned),
    .held_consume      (held_consume),
    .dropped_increment ()
  );

  assign bad = era_pulse != (arrival_step & (arrival_now[9:0] == 10'h3ff));
endmodule
