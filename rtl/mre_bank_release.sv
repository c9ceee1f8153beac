// Pending release beats of deactivated stations, each sent with the intake credit that run beats leave free.
module mre_bank_release (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           set,
  input  logic [5:0]     set_station,
  input  logic           sent,
  input  logic [5:0]     query_station,
  output logic           query_pending,
  output logic           ready,
  output logic [5:0]     station
);

  // stations whose index has bit b set
  localparam logic [63:0] MASK0 = {32{2'b10}};
  localparam logic [63:0] MASK1 = {16{4'b1100}};
  localparam logic [63:0] MASK2 = {8{8'hF0}};
  localparam logic [63:0] MASK3 = {4{16'hFF00}};
  localparam logic [63:0] MASK4 = {2{32'hFFFF_0000}};
  localparam logic [63:0] MASK5 = {{32{1'b1}}, {32{1'b0}}};

  logic [63:0] pending;
  logic [63:0] blocked;
  logic [63:0] candidates;
  logic [63:0] earlier;
  logic [63:0] lowest;
  logic [5:0]  chosen;

  // CANDIDATES
  // The station just sent still shows as pending for a cycle, so it is kept out of the next pick.
  assign blocked    = {64{sent}} & (64'd1 << station);
  assign candidates = pending & ~blocked;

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
    chosen[0] = (lowest & MASK0) != '0;
    chosen[1] = (lowest & MASK1) != '0;
    chosen[2] = (lowest & MASK2) != '0;
    chosen[3] = (lowest & MASK3) != '0;
    chosen[4] = (lowest & MASK4) != '0;
    chosen[5] = (lowest & MASK5) != '0;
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
