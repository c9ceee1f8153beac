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

  localparam logic [5:0][63:0] MASK = '{   // stations whose index has bit b set
    {{32{1'b1}}, {32{1'b0}}},
    {2{32'hFFFF_0000}},
    {4{16'hFF00}},
    {8{8'hF0}},
    {16{4'hC}},
    {16{4'hA}}
  };

  logic [63:0] pending;
  logic [63:0] blocked;
  logic [63:0] candidates;
  logic [63:0] earlier;
  logic [63:0] lowest;
  logic [5:0]  chosen;

  // CANDIDATES
  always_comb begin
    blocked = {64{sent}} & (64'd1 << station);
    for (int i = 0; i < 4; i++) begin
      blocked = blocked | ({64{busy_valid[i]}} & (64'd1 << busy_station[i]));
    end
    candidates = pending & ~blocked;
  end

  // LOWEST CANDIDATE
  always_comb begin
    earlier = candidates << 1;
    earlier = earlier | (earlier << 1);
    earlier = earlier | (earlier << 2);
    earlier = earlier | (earlier << 4);
    earlier = earlier | (earlier << 8);
    earlier = earlier | (earlier << 16);
    earlier = earlier | (earlier << 32);
    lowest  = candidates & ~earlier;
    for (int b = 0; b < 6; b++) begin
      chosen[b] = (lowest & MASK[b]) != '0;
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
