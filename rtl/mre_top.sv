// Top level of the multicast retry engine with four station banks and the repacker.
module mre_top
  import mre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ba_valid,
  output logic         ba_ready,
  input  logic [289:0] ba_data,

  input  logic         gq_valid,
  output logic         gq_ready,
  input  logic [63:0]  gq_data,

  input  logic         sr_valid,
  output logic         sr_ready,
  input  logic [47:0]  sr_data,

  output logic         ds_valid,
  input  logic         ds_ready,
  output logic [95:0]  ds_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FAIL_LANES = 4;
  localparam int BANK_BEAT_W = LOCAL_W + 33 * FAIL_LANES;
  localparam int BEAT_W = STATION_W + 33 * FAIL_LANES;

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  mre_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (core_reset_n)
  );

  mre_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  // BLOCK-ACK INGEST
  logic        core_up;
  logic [5:0]  link_id;
  logic [3:0]  bank_ba_credit;
  logic [3:0]  route_valid;
  bank_ba_t    route_data;
  logic        foreign_pulse;
  logic        malformed_pulse;

  mre_top_ingest u_ingest (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .ba_valid        (ba_valid),
    .ba_ready        (ba_ready),
    .ba_data         (ba_data),
    .link_id         (link_id),
    .bank_credit     (bank_ba_credit),
    .core_up         (core_up),
    .route_valid     (route_valid),
    .route_data      (route_data),
    .foreign_pulse   (foreign_pulse),
    .malformed_pulse (malformed_pulse)
  );

  // GROUP-FRAME ENQUEUE AND TABLE
  logic        table_read;
  logic [10:0] table_read_frame;
  logic        table_enable;
  logic        table_write;
  logic [10:0] table_address;
  logic [38:0] table_write_data;
  logic [38:0] table_read_data;
  logic [10:0] gft_head;
  logic        gq_dropped_pulse;

  mre_top_enqueue u_enqueue (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .core_up          (core_up),
    .gq_valid         (gq_valid),
    .gq_ready         (gq_ready),
    .gq_data          (gq_data),
    .table_read       (table_read),
    .table_read_frame (table_read_frame),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .gft_head         (gft_head),
    .dropped_pulse    (gq_dropped_pulse)
  );

  mre_sram_2048x39 u_gft (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // SCHEDULER REQUEST
  logic        repacker_sr_valid;
  sr_word_t    repacker_sr_data;
  logic        repacker_sr_credit;

  mre_top_request u_request (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .core_up         (core_up),
    .sr_valid        (sr_valid),
    .sr_ready        (sr_ready),
    .sr_data         (sr_data),
    .repacker_credit (repacker_sr_credit),
    .request_valid   (repacker_sr_valid),
    .request_data    (repacker_sr_data)
  );

  // DESCRIPTOR STAGE
  logic        candidate_valid;
  logic [81:0] candidate_data;
  logic [1:0]  candidate_credit;
  logic        sent_valid;
  sent_t       sent_data;
  logic        transfer_pulse;

  mre_top_descriptor u_descriptor (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_credit (candidate_credit),
    .sent_valid       (sent_valid),
    .sent_data        (sent_data),
    .table_read       (table_read),
    .table_read_frame (table_read_frame),
    .table_read_data  (table_read_data),
    .ds_valid         (ds_valid),
    .ds_ready         (ds_ready),
    .ds_data          (ds_data),
    .transfer_pulse   (transfer_pulse)
  );

  // REGISTER RING
  logic        ring_request;
  logic [40:0] ring_request_word;
  logic        ring_response;
  logic        ring_response_error;
  logic [31:0] ring_response_data;
  logic        ring_idle;
  logic        core_access;
  logic [40:0] core_access_word;
  logic        core_response;
  logic        core_response_error;
  logic [31:0] core_response_data;

  mre_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .request_word   (ring_request_word),
    .response       (ring_response),
    .response_error (ring_response_error),
    .response_data  (ring_response_data),
    .crossing_idle  (ring_idle)
  );

  mre_top_crossing u_crossing (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .core_enable         (core_up),
    .ring_request        (ring_request),
    .ring_request_word   (ring_request_word),
    .ring_response       (ring_response),
    .ring_response_error (ring_response_error),
    .ring_response_data  (ring_response_data),
    .ring_idle           (ring_idle),
    .core_request        (core_access),
    .core_request_word   (core_access_word),
    .core_response       (core_response),
    .core_response_error (core_response_error),
    .core_response_data  (core_response_data)
  );

  logic [3:0]  bank_drop;
  logic [3:0]  setup_valid;
  bank_setup_t setup_data;
  logic [3:0]  setup_ack;

  mre_top_registers u_registers (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .access           (core_access),
    .access_word      (core_access_word),
    .response         (core_response),
    .response_error   (core_response_error),
    .response_data    (core_response_data),
    .link_id          (link_id),
    .foreign_pulse    (foreign_pulse),
    .malformed_pulse  (malformed_pulse),
    .bank_drop        (bank_drop),
    .gq_dropped_pulse (gq_dropped_pulse),
    .transfer_pulse   (transfer_pulse),
    .gft_head         (gft_head),
    .setup_valid      (setup_valid),
    .setup_data       (setup_data),
    .setup_ack        (setup_ack)
  );

  // SPINE BUSES
  // These run between partition registers, and the top adds only the bank number to the station of each beat.
  logic [3:0]             bank_fc_valid;
  logic [BANK_BEAT_W-1:0] bank_fc_data [4];
  logic [3:0]             bank_fc_credit;
  logic [3:0]             bank_rq_valid;
  logic [4*33-1:0]        bank_rq_data;
  logic [3:0]             bank_rq_credit;
  logic [3:0]             bank_wr_valid;
  logic [4*44-1:0]        bank_wr_data;
  logic [4*BEAT_W-1:0]    repacker_fc_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      repacker_fc_data[b*BEAT_W +: BEAT_W] = {bank_fc_data[b], 2'(b)};
    end
  end
  // BANK 0
  mre_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (),
    .ba_valid  (route_valid[0]),
    .ba_data   (route_data),
    .ba_credit (bank_ba_credit[0]),
    .su_valid  (setup_valid[0]),
    .su_data   (setup_data),
    .su_ack    (setup_ack[0]),
    .rq_valid  (bank_rq_valid[0]),
    .rq_data   (bank_rq_data[0*33 +: 33]),
    .rq_credit (bank_rq_credit[0]),
    .wr_valid  (bank_wr_valid[0]),
    .wr_data   (bank_wr_data[0*44 +: 44]),
    .fc_valid  (bank_fc_valid[0]),
    .fc_data   (bank_fc_data[0]),
    .fc_credit (bank_fc_credit[0]),
    .drop      (bank_drop[0])
  );
  // BANK 1
  mre_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (),
    .ba_valid  (route_valid[1]),
    .ba_data   (route_data),
    .ba_credit (bank_ba_credit[1]),
    .su_valid  (setup_valid[1]),
    .su_data   (setup_data),
    .su_ack    (setup_ack[1]),
    .rq_valid  (bank_rq_valid[1]),
    .rq_data   (bank_rq_data[1*33 +: 33]),
    .rq_credit (bank_rq_credit[1]),
    .wr_valid  (bank_wr_valid[1]),
    .wr_data   (bank_wr_data[1*44 +: 44]),
    .fc_valid  (bank_fc_valid[1]),
    .fc_data   (bank_fc_data[1]),
    .fc_credit (bank_fc_credit[1]),
    .drop      (bank_drop[1])
  );
  // BANK 2
  mre_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (),
    .ba_valid  (route_valid[2]),
    .ba_data   (route_data),
    .ba_credit (bank_ba_credit[2]),
    .su_valid  (setup_valid[2]),
    .su_data   (setup_data),
    .su_ack    (setup_ack[2]),
    .rq_valid  (bank_rq_valid[2]),
    .rq_data   (bank_rq_data[2*33 +: 33]),
    .rq_credit (bank_rq_credit[2]),
    .wr_valid  (bank_wr_valid[2]),
    .wr_data   (bank_wr_data[2*44 +: 44]),
    .fc_valid  (bank_fc_valid[2]),
    .fc_data   (bank_fc_data[2]),
    .fc_credit (bank_fc_credit[2]),
    .drop      (bank_drop[2])
  );
  // BANK 3
  mre_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (),
    .ba_valid  (route_valid[3]),
    .ba_data   (route_data),
    .ba_credit (bank_ba_credit[3]),
    .su_valid  (setup_valid[3]),
    .su_data   (setup_data),
    .su_ack    (setup_ack[3]),
    .rq_valid  (bank_rq_valid[3]),
    .rq_data   (bank_rq_data[3*33 +: 33]),
    .rq_credit (bank_rq_credit[3]),
    .wr_valid  (bank_wr_valid[3]),
    .wr_data   (bank_wr_data[3*44 +: 44]),
    .fc_valid  (bank_fc_valid[3]),
    .fc_data   (bank_fc_data[3]),
    .fc_credit (bank_fc_credit[3]),
    .drop      (bank_drop[3])
  );
  // REPACKER
  mre_repacker u_repacker (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (),
    .fc_valid  (bank_fc_valid),
    .fc_data   (repacker_fc_data),
    .fc_credit (bank_fc_credit),
    .rq_valid  (bank_rq_valid),
    .rq_data   (bank_rq_data),
    .rq_credit (bank_rq_credit),
    .wr_valid  (bank_wr_valid),
    .wr_data   (bank_wr_data),
    .sr_valid  (repacker_sr_valid),
    .sr_data   (repacker_sr_data),
    .sr_credit (repacker_sr_credit),
    .cd_valid  (candidate_valid),
    .cd_data   (candidate_data),
    .cd_credit (candidate_credit),
    .tx_valid  (sent_valid),
    .tx_data   (sent_data),
    .gft_head  (gft_head)
  );

endmodule
