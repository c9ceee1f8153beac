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
  logic [3:0]  drop_register;
  logic [2:0]  drop_sum;
  logic [31:0] foreign_count;
  logic [31:0] malformed_count;
  logic [31:0] dropped_count;
  logic [31:0] gq_dropped_count;
  logic [31:0] descriptor_count;

  assign drop_sum = 3'(drop_register[0]) + 3'(drop_register[1]) + 3'(drop_register[2]) + 3'(drop_register[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_register    <= 4'd0;
      foreign_count    <= 32'd0;
      malformed_count  <= 32'd0;
      dropped_count    <= 32'd0;
      gq_dropped_count <= 32'd0;
      descriptor_count <= 32'd0;
    end else begin
      drop_register    <= bank_drop;
      foreign_count    <= foreign_count + 32'(foreign_pulse);
      malformed_count  <= malformed_count + 32'(malformed_pulse);
      dropped_count    <= dropped_count + 32'(drop_sum);
      gq_dropped_count <= gq_dropped_count + 32'(gq_dropped_pulse);
      descriptor_count <= descriptor_count + 32'(transfer_pulse);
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
        read_value = foreign_count;
      end
      REG_BA_MALFORMED: begin
        read_value = malformed_count;
      end
      REG_BA_DROPPED: begin
        read_value = dropped_count;
      end
      REG_GQ_DROPPED: begin
        read_value = gq_dropped_count;
      end
      REG_GFT_HEAD: begin
        read_value = {21'd0, gft_head};
      end
      REG_DESCRIPTORS: begin
        read_value = descriptor_count;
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
      setup_valid        <= {4{setup_go}} & (4'd1 << access_data[7:6]);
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
      setup_station <= access_data[5:0];
      setup_active  <= access_data[8];
      setup_bank    <= access_data[7:6];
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
