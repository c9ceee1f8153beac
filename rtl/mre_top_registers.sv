// Core-side registers, counters and station set-up of the register ring.
module mre_top_registers
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        access,
  input  logic [40:0] access_word,        // write, index, data
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic [5:0]  link_id,
  input  logic        foreign_pulse,
  input  logic        malformed_pulse,
  input  logic [3:0]  bank_drop,
  input  logic        gq_dropped_pulse,
  input  logic        transfer_pulse,
  input  logic [10:0] gft_head,

  output logic [3:0]  setup_valid,
  output bank_setup_t setup_data,
  input  logic [3:0]  setup_ack
);

  // ACCESS FIELDS
  logic        access_write;
  logic [7:0]  access_index;
  logic [31:0] access_data;

  assign {access_write, access_index, access_data} = access_word;

  // SET-UP FIELDS
  logic [11:0] setup_start_sn;
  logic [10:0] setup_offset;
  logic [3:0]  setup_tid;
  logic [5:0]  setup_station;
  logic        setup_active;

  // COUNTERS
  // Each counter is kept in two halves of 16 bits. The carry out of the lower half is registered,
  // and the upper half takes it a cycle later from a register that holds its value plus one. A read
  // in that cycle takes the same register, so no carry runs through all 32 bits and every read is
  // exact.
  localparam int COUNTERS = 5;
  localparam int FOREIGN_COUNT = 0;
  localparam int MALFORMED_COUNT = 1;
  localparam int DROPPED_COUNT = 2;
  localparam int GQ_DROPPED_COUNT = 3;
  localparam int DESCRIPTOR_COUNT = 4;

  logic [2:0]  drop_sum;
  logic [2:0]  count_step [COUNTERS];
  logic [31:0] count_value [COUNTERS];

  assign count_step[FOREIGN_COUNT]    = 3'(foreign_pulse);
  assign count_step[MALFORMED_COUNT]  = 3'(malformed_pulse);
  assign count_step[DROPPED_COUNT]    = drop_sum;
  assign count_step[GQ_DROPPED_COUNT] = 3'(gq_dropped_pulse);
  assign count_step[DESCRIPTOR_COUNT] = 3'(transfer_pulse);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_sum <= 3'd0;
    end else begin
      drop_sum <= 3'(bank_drop[0]) + 3'(bank_drop[1]) + 3'(bank_drop[2]) + 3'(bank_drop[3]);
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : counter
    logic [15:0] lower;
    logic [15:0] upper;
    logic [15:0] upper_plus_one;
    logic        carry;
    logic [16:0] lower_sum;

    assign lower_sum = {1'b0, lower} + 17'(count_step[c]);
    assign count_value[c] = {carry ? upper_plus_one : upper, lower};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lower          <= 16'd0;
        carry          <= 1'b0;
        upper          <= 16'd0;
        upper_plus_one <= 16'd1;
      end else begin
        lower <= lower_sum[15:0];
        carry <= lower_sum[16];
        if (carry) begin
          upper          <= upper_plus_one;
          upper_plus_one <= upper_plus_one + 16'd1;
        end
      end
    end
  end

  // READ VALUE
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  always_comb begin
    read_value = 32'd0;
    known = 1'b1;
    writable = 1'b0;
    case (access_index)
      REG_ID: begin
        read_value = ENGINE_ID;
      end
      REG_CONFIG: begin
        read_value = {26'd0, link_id};
        writable = 1'b1;
      end
      REG_SETUP_DATA: begin
        read_value = {5'd0, setup_tid, setup_offset, setup_start_sn};
        writable = 1'b1;
      end
      REG_SETUP_GO: begin
        writable = 1'b1;
      end
      REG_BA_FOREIGN: begin
        read_value = count_value[FOREIGN_COUNT];
      end
      REG_BA_MALFORMED: begin
        read_value = count_value[MALFORMED_COUNT];
      end
      REG_BA_DROPPED: begin
        read_value = count_value[DROPPED_COUNT];
      end
      REG_GQ_DROPPED: begin
        read_value = count_value[GQ_DROPPED_COUNT];
      end
      REG_GFT_HEAD: begin
        read_value = {21'd0, gft_head};
      end
      REG_DESCRIPTORS: begin
        read_value = count_value[DESCRIPTOR_COUNT];
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // WRITES AND SET-UP
  logic        setup_go;
  logic        setup_waiting;
  logic [1:0]  setup_bank;
  logic [3:0]  setup_ack_register;
  logic        direct_response;

  assign setup_go = access & access_write & (access_index == REG_SETUP_GO);
  assign direct_response = access & !setup_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_id             <= 6'd0;
      setup_start_sn      <= 12'd0;
      setup_offset        <= 11'd0;
      setup_tid           <= 4'd0;
      setup_valid         <= 4'd0;
      setup_waiting       <= 1'b0;
      setup_ack_register  <= 4'd0;
      response            <= 1'b0;
    end else begin
      if (access && access_write && access_index == REG_CONFIG) begin
        link_id <= access_data[5:0];
      end
      if (access && access_write && access_index == REG_SETUP_DATA) begin
        setup_start_sn <= access_data[11:0];
        setup_offset   <= access_data[22:12];
        setup_tid      <= access_data[26:23];
      end
      setup_valid        <= {4{setup_go}} & (4'd1 << access_data[1:0]);
      setup_ack_register <= setup_ack;
      if (setup_go) begin
        setup_waiting <= 1'b1;
      end else if (setup_ack_register[setup_bank]) begin
        setup_waiting <= 1'b0;
      end
      response <= direct_response | (setup_waiting & setup_ack_register[setup_bank]);
    end
  end

  always_comb begin
    setup_data.active   = setup_active;
    setup_data.tid      = setup_tid;
    setup_data.offset   = setup_offset;
    setup_data.start_sn = setup_start_sn;
    setup_data.station  = setup_station;
  end

  always_ff @(posedge clk) begin
    if (setup_go) begin
      setup_station <= access_data[7:2];
      setup_active  <= access_data[8];
      setup_bank    <= access_data[1:0];
    end
    if (direct_response) begin
      response_error <= access_write ? !writable : !known;
      response_data  <= access_write ? access_data : read_value;
    end else if (setup_go) begin
      response_error <= 1'b0;
      response_data  <= access_data;
    end
  end

endmodule
