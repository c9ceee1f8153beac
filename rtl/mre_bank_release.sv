// Pending release beats of deactivated stations, each sent after the station's extracted runs.
module mre_bank_release (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           set,
  input  logic [5:0]     set_station,
  input  logic [3:0]     busy_valid,
  input  logic [3:0][5:0] busy_station,
  input  logic           sent,
  input  logic [5:0]     query_station,
  output logic           query_pending,
  output logic           ready,
  output logic [5:0]     station
);

  logic [63:0] pending;
  logic [63:0] blocked;
  logic [63:0] candidates;
  logic [63:0] earlier;
  logic [5:0]  chosen;

  // CANDIDATES
  always_comb begin
    blocked = '0;
    for (int i = 0; i < 4; i++) begin
      if (busy_valid[i]) begin
        blocked[busy_station[i]] = 1'b1;
      end
    end
    if (sent) begin
      blocked[station] = 1'b1;
    end
    candidates = pending & ~blocked;
  end

  // LOWEST CANDIDATE
  always_comb begin
    earlier = {candidates[62:0], 1'b0};
    for (int level = 0; level < 6; level++) begin
      for (int s = 0; s < 64; s++) begin
        if (((s >> level) & 1) == 1) begin
          earlier[s] = earlier[s] | earlier[((s >> level) << level) - 1];
        end
      end
    end
    chosen = '0;
    for (int s = 0; s < 64; s++) begin
      chosen = chosen | ({6{candidates[s] & ~earlier[s]}} & 6'(s));
    end
  end

  // PENDING STATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ready   <= 1'b0;
    end else begin
      if (sent) begin
        pending[station] <= 1'b0;
      end
      if (set) begin
        pending[set_station] <= 1'b1;
      end
      ready <= candidates != '0;
    end
  end

  always_ff @(posedge clk) begin
    station <= chosen;
  end

  assign query_pending = pending[query_station];

endmodule
