// Four-phase request and acknowledge between the ring clock and the core clock.
module mre_top_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_enable,

  input  logic        ring_request,
  input  logic [40:0] ring_request_word,
  output logic        ring_response,
  output logic        ring_response_error,
  output logic [31:0] ring_response_data,
  output logic        ring_idle,

  output logic        core_request,
  output logic [40:0] core_request_word,
  input  logic        core_response,
  input  logic        core_response_error,
  input  logic [31:0] core_response_data
);

  // RING SIDE
  logic        request_level;
  logic        releasing;
  logic [40:0] request_hold;     // stable while request_level is high
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [32:0] response_hold;    // stable while acknowledge is high

  mre_sync #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  assign ring_idle = !request_level & !releasing & !acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_level <= 1'b0;
      releasing     <= 1'b0;
      ring_response <= 1'b0;
    end else begin
      request_level <= (ring_request & ring_idle) | (request_level & !acknowledge_ring);
      releasing     <= (request_level & acknowledge_ring) | (releasing & acknowledge_ring);
      ring_response <= request_level & acknowledge_ring;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_request && ring_idle) begin
      request_hold <= ring_request_word;
    end
    if (request_level && acknowledge_ring) begin
      {ring_response_error, ring_response_data} <= response_hold;
    end
  end

  // CORE SIDE
  logic request_core;
  logic accessing;
  logic abandoned;
  logic capture;

  mre_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_core)
  );

  assign capture = request_core & core_enable & !accessing & !acknowledge;

  // An access whose request fell before it finished (a ring reset) completes without an acknowledge, so a later request never gets its response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accessing    <= 1'b0;
      abandoned    <= 1'b0;
      acknowledge  <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_request <= capture;
      if (capture) begin
        accessing <= 1'b1;
        abandoned <= 1'b0;
      end else if (accessing) begin
        abandoned <= abandoned | !request_core;
        if (core_response) begin
          accessing   <= 1'b0;
          acknowledge <= !abandoned & request_core;
        end
      end else if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_request_word <= request_hold;
    end
    if (accessing && core_response) begin
      response_hold <= {core_response_error, core_response_data};
    end
  end

endmodule
