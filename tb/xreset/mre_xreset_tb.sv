// Four-state reset check: no control output of mre_top is unknown once both resets have acted.
`timescale 1ns/1ps
module mre_xreset_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         ba_valid;
  logic [289:0] ba_data;
  logic         gq_valid;
  logic [63:0]  gq_data;
  logic         sr_valid;
  logic [47:0]  sr_data;
  logic         ds_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire          ba_ready;
  wire          gq_ready;
  wire          sr_ready;
  wire          ds_valid;
  wire  [95:0]  ds_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire  [7:0]   scan_out;

  int           unknown_cycles = 0;
  int           checked_cycles = 0;

  always #0.5208 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  mre_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ba_valid       (ba_valid),
    .ba_ready       (ba_ready),
    .ba_data        (ba_data),
    .gq_valid       (gq_valid),
    .gq_ready       (gq_ready),
    .gq_data        (gq_data),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .sr_data        (sr_data),
    .ds_valid       (ds_valid),
    .ds_ready       (ds_ready),
    .ds_data        (ds_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Data buses may stay unknown while their valid is low, so only the handshake outputs are judged.
  wire [4:0] control = {ba_ready, gq_ready, sr_ready, ds_valid, ring_out_valid};

  // STIMULUS
  // Data inputs stay unknown on purpose: only valids, ready and the test inputs are driven.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ba_valid = 1'b0;
    gq_valid = 1'b0;
    sr_valid = 1'b0;
    ds_ready = 1'b1;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    ba_data = 'x;
    gq_data = 'x;
    sr_data = 'x;
    ring_in_data = 'x;

    // minimum reset lengths
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // synchronizers, sweep and credits
    repeat (200) @(posedge clk);

    repeat (500) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("XRESET unknown control output at %0t: ba_ready=%b gq_ready=%b sr_ready=%b ds_valid=%b ring_out_valid=%b",
                   $time, ba_ready, gq_ready, sr_ready, ds_valid, ring_out_valid);
      end
    end

    if (unknown_cycles == 0 && checked_cycles == 500 && ba_ready === 1'b1 && gq_ready === 1'b1 && sr_ready === 1'b1)
      $display("XRESET PASS %0d cycles checked", checked_cycles);
    else
      $display("XRESET FAIL %0d of %0d cycles unknown, ba_ready=%b gq_ready=%b sr_ready=%b",
               unknown_cycles, checked_cycles, ba_ready, gq_ready, sr_ready);
    $finish;
  end

endmodule
