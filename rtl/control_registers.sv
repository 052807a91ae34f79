// AXI4-Lite register file on the control clock, with table load and readback.
module control_registers (
  input  logic        clock,
  input  logic        control_reset,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core status
  input  logic        core_in_reset,
  input  logic [31:0] dropped_beats,

  // Table access, one outstanding
  output logic        table_request,
  output logic        table_request_write,
  output logic [11:0] table_request_address,
  output logic [2:0]  table_request_partition,
  output logic [63:0] table_request_data,
  input  logic        table_done,
  input  logic        table_error,
  input  logic [63:0] table_read_data
);

  localparam logic [15:0] IDENTITY        = 16'h0000;
  localparam logic [15:0] STATUS          = 16'h0004;
  localparam logic [15:0] DROPPED_BEATS   = 16'h0008;
  localparam logic [15:0] TABLE_ADDRESS   = 16'h0010;
  localparam logic [15:0] TABLE_DATA_LOW  = 16'h0014;
  localparam logic [15:0] TABLE_DATA_HIGH = 16'h0018;
  localparam logic [15:0] TABLE_READ_LOW  = 16'h001C;
  localparam logic [15:0] TABLE_READ_HIGH = 16'h0020;

  localparam logic [31:0] IDENTITY_VALUE = 32'h504D_0001;
  localparam logic [2:0]  LAST_PARTITION = 3'd5;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  // REGISTERS
  state_t      state;
  logic        write_address_held;
  logic [15:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [15:0] read_address;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [11:0] table_address;
  logic [2:0]  table_partition;
  logic [31:0] table_data_low;
  logic [31:0] table_read_high;
  logic        last_error;

  // OUTPUT GATING
  // The control reset is a core register, live while the control clock is held, so a ready or
  // valid left high by a joint reset never completes a transfer.
  assign s_axi_awready = awready && !control_reset;
  assign s_axi_wready = wready && !control_reset;
  assign s_axi_arready = arready && !control_reset;
  assign s_axi_bvalid = bvalid && !control_reset;
  assign s_axi_rvalid = rvalid && !control_reset;

  // TABLE REQUEST
  assign table_request_address = table_address;
  assign table_request_partition = table_partition;
  assign table_request_data = {write_data, table_data_low};

  // HANDSHAKES
  logic write_address_accept;
  logic write_data_accept;
  logic read_address_accept;
  logic write_go;
  logic read_go;

  assign write_address_accept = s_axi_awvalid && s_axi_awready;
  assign write_data_accept = s_axi_wvalid && s_axi_wready;
  assign read_address_accept = s_axi_arvalid && s_axi_arready;
  assign write_go = state == IDLE && write_address_held && write_data_held;
  assign read_go = state == IDLE && read_address_held && !(write_address_held && write_data_held);

  // READ DECODE
  logic [31:0] status_value;
  logic [31:0] table_address_value;

  assign status_value = {29'd0, last_error, core_in_reset, table_request || table_done};
  assign table_address_value = {13'd0, table_partition, 4'd0, table_address};

  // NEXT STATE
  state_t      state_next;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        table_request_next;
  logic        table_request_write_next;
  logic [1:0]  bresp_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;
  logic [11:0] table_address_next;
  logic [2:0]  table_partition_next;
  logic [31:0] table_data_low_next;
  logic [31:0] table_read_high_next;
  logic        last_error_next;
  logic        write_complete_next;

  always_comb begin
    state_next = state;
    write_address_held_next = write_address_held || write_address_accept;
    write_data_held_next = write_data_held || write_data_accept;
    read_address_held_next = read_address_held || read_address_accept;
    bvalid_next = bvalid && !s_axi_bready;
    rvalid_next = rvalid && !s_axi_rready;
    table_request_next = table_request;
    table_request_write_next = table_request_write;
    bresp_next = s_axi_bresp;
    rresp_next = s_axi_rresp;
    rdata_next = s_axi_rdata;
    table_address_next = table_address;
    table_partition_next = table_partition;
    table_data_low_next = table_data_low;
    table_read_high_next = table_read_high;
    last_error_next = last_error;

    // Write execution
    if (write_go) begin
      write_address_held_next = 1'b0;
      write_data_held_next = 1'b0;
      state_next = WRITE_RESPONSE;
      bvalid_next = 1'b1;
      bresp_next = OKAY;
      if (write_strobe != 4'hF) begin
        bresp_next = SLVERR;
      end else if (write_address == TABLE_ADDRESS) begin
        table_address_next = write_data[11:0];
        table_partition_next = write_data[18:16];
      end else if (write_address == TABLE_DATA_LOW) begin
        table_data_low_next = write_data;
      end else if (write_address == TABLE_DATA_HIGH) begin
        state_next = TABLE_ACCESS;
        bvalid_next = 1'b0;
        table_request_write_next = 1'b1;
      end
    end

    // Read execution
    if (read_go) begin
      read_address_held_next = 1'b0;
      state_next = READ_RESPONSE;
      rvalid_next = 1'b1;
      rresp_next = OKAY;
      rdata_next = 32'd0;
      case (read_address)
        IDENTITY: begin
          rdata_next = IDENTITY_VALUE;
        end
        STATUS: begin
          rdata_next = status_value;
        end
        DROPPED_BEATS: begin
          if (core_in_reset) begin
            rresp_next = SLVERR;
          end else begin
            rdata_next = dropped_beats;
          end
        end
        TABLE_ADDRESS: begin
          rdata_next = table_address_value;
        end
        TABLE_DATA_LOW: begin
          rdata_next = table_data_low;
        end
        TABLE_READ_LOW: begin
          if (table_partition > LAST_PARTITION) begin
            rresp_next = SLVERR;
            last_error_next = 1'b1;
          end else begin
            state_next = TABLE_ACCESS;
            rvalid_next = 1'b0;
            table_request_write_next = 1'b0;
          end
        end
        TABLE_READ_HIGH: begin
          rdata_next = table_read_high;
        end
        default: begin
          rdata_next = 32'd0;
        end
      endcase
    end

    // Table access: raise the request once the previous completion has cleared, and finish on
    // the core side's done.
    if (state == TABLE_ACCESS) begin
      if (!table_request && !table_done) begin
        table_request_next = 1'b1;
      end
      if (table_request && table_done) begin
        table_request_next = 1'b0;
        last_error_next = table_error;
        if (table_request_write) begin
          state_next = WRITE_RESPONSE;
          bvalid_next = 1'b1;
          bresp_next = table_error ? SLVERR : OKAY;
          if (!table_error) begin
            table_address_next = table_address + 12'd1;
          end
        end else begin
          state_next = READ_RESPONSE;
          rvalid_next = 1'b1;
          rresp_next = table_error ? SLVERR : OKAY;
          rdata_next = table_error ? 32'd0 : table_read_data[31:0];
          if (!table_error) begin
            table_read_high_next = table_read_data[63:32];
          end
        end
      end
    end

    // Responses
    if (state == WRITE_RESPONSE && s_axi_bvalid && s_axi_bready) begin
      state_next = IDLE;
    end
    if (state == READ_RESPONSE && s_axi_rvalid && s_axi_rready) begin
      state_next = IDLE;
    end
  end

  // A held access closes the other channels from the edge that takes its last transfer, because
  // state_next only leaves IDLE one edge later, when write_go or read_go acts.
  assign write_complete_next = write_address_held_next && write_data_held_next;

  // STATE REGISTERS
  always_ff @(posedge clock) begin
    if (control_reset) begin
      state <= IDLE;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      table_request <= 1'b0;
      table_request_write <= 1'b0;
      table_address <= 12'd0;
      table_partition <= 3'd0;
      table_data_low <= 32'd0;
      table_read_high <= 32'd0;
      last_error <= 1'b0;
    end else begin
      state <= state_next;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      awready <= state_next == IDLE && !write_address_held_next && !read_address_held_next;
      wready <= state_next == IDLE && !write_data_held_next && !read_address_held_next;
      arready <= state_next == IDLE && !read_address_held_next && !write_complete_next;
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      table_request <= table_request_next;
      table_request_write <= table_request_write_next;
      table_address <= table_address_next;
      table_partition <= table_partition_next;
      table_data_low <= table_data_low_next;
      table_read_high <= table_read_high_next;
      last_error <= last_error_next;
    end
  end

  // HELD TRANSFERS AND RESPONSE FIELDS
  always_ff @(posedge clock) begin
    if (write_address_accept) begin
      write_address <= s_axi_awaddr;
    end
    if (write_data_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_accept) begin
      read_address <= s_axi_araddr;
    end
    s_axi_bresp <= bresp_next;
    s_axi_rresp <= rresp_next;
    s_axi_rdata <= rdata_next;
  end

endmodule
