// Configuration word decoder and the register file.
module cfg_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,        // configuration word from the pin register
  input  logic [3:0]  opcode,
  input  logic [7:0]  address,
  input  logic [31:0] data,

  input  logic        frame_busy,
  input  logic        mbist_busy,
  input  logic [31:0] frame_count,
  input  logic [31:0] mbist_result,

  input  logic [3:0]  region_overflow,
  input  logic        frame_drop,
  input  logic        format_error,
  input  logic        queue_drop,
  input  logic        mbist_timeout,

  output logic [10:0] cfg_cols,          // W/4
  output logic [11:0] cfg_lines,         // H/2
  output logic        cfg_escape,
  output logic        cfg_summary,
  output logic [7:0]  status,

  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [31:0] read_value,
  output logic        mbist_request
);

  localparam logic [31:0] DESIGN_ID = 32'h5241_5701;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_MBIST = 4'd3;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_WIDTH        = 8'h01;
  localparam logic [7:0] ADDR_HEIGHT       = 8'h02;
  localparam logic [7:0] ADDR_CONTROL      = 8'h03;
  localparam logic [7:0] ADDR_STATUS       = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT  = 8'h05;
  localparam logic [7:0] ADDR_MBIST_RESULT = 8'h06;

  // DECODE
  logic is_write;
  logic is_read;
  logic is_mbist;
  logic is_unknown_op;

  assign is_write      = word_valid && opcode == OP_WRITE;
  assign is_read       = word_valid && opcode == OP_READ;
  assign is_mbist      = word_valid && opcode == OP_MBIST;
  assign is_unknown_op = word_valid && !is_write && !is_read && !is_mbist;

  // VALUE CHECKS
  // WIDTH must be a multiple of 64 in 64 to 4096, HEIGHT a multiple of 16 in 16 to 4096.
  logic width_ok;
  logic height_ok;

  assign width_ok  = data[31:13] == '0 && data[5:0] == '0 && data[12:6] != '0 &&
                     !(data[12] && data[11:6] != '0);
  assign height_ok = data[31:13] == '0 && data[3:0] == '0 && data[12:4] != '0 &&
                     !(data[12] && data[11:4] != '0);

  logic write_width;
  logic write_height;
  logic write_control;
  logic write_status;
  logic write_error;

  assign write_width   = is_write && address == ADDR_WIDTH && width_ok;
  assign write_height  = is_write && address == ADDR_HEIGHT && height_ok;
  assign write_control = is_write && address == ADDR_CONTROL;
  assign write_status  = is_write && address == ADDR_STATUS;
  assign write_error   = is_write && !write_width && !write_height && !write_control && !write_status;

  // PENDING REGISTERS
  // WIDTH is kept as W/64 and HEIGHT as H/16, since the low bits are always zero.
  logic [6:0] pending_width;             // W/64, 4096 held as 64
  logic [8:0] pending_height;            // H/16, 4096 held as 256
  logic [1:0] pending_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width   <= 7'd64;
      pending_height  <= 9'd192;
      pending_control <= '0;
    end else begin
      if (write_width) begin
        pending_width <= data[12:6];
      end
      if (write_height) begin
        pending_height <= data[12:4];
      end
      if (write_control) begin
        pending_control <= data[1:0];
      end
    end
  end

  // ACTIVE REGISTERS
  // These also drive the partitions' cfg_* ports. They follow the pending copy
  // in every cycle without a frame, including the cycle that accepts pix_sof,
  // so the new values reach the planes together with px_sof.
  logic [6:0] active_width;
  logic [8:0] active_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width  <= 7'd64;
      active_height <= 9'd192;
      cfg_escape    <= 1'b0;
      cfg_summary   <= 1'b0;
    end else if (!frame_busy) begin
      active_width  <= pending_width;
      active_height <= pending_height;
      cfg_escape    <= pending_control[0];
      cfg_summary   <= pending_control[1];
    end
  end

  assign cfg_cols  = {active_width, 4'b0000};
  assign cfg_lines = {active_height, 3'b000};

  // READ MUX
  logic [31:0] register_value;
  logic        read_error;

  always_comb begin
    read_error = 1'b0;
    case (address)
      ADDR_ID:           register_value = DESIGN_ID;
      ADDR_WIDTH:        register_value = {19'd0, pending_width, 6'd0};
      ADDR_HEIGHT:       register_value = {19'd0, pending_height, 4'd0};
      ADDR_CONTROL:      register_value = {30'd0, pending_control};
      ADDR_STATUS:       register_value = {24'd0, status};
      ADDR_FRAME_COUNT:  register_value = frame_count;
      ADDR_MBIST_RESULT: register_value = mbist_result;
      default: begin
        register_value = '0;
        read_error     = 1'b1;
      end
    endcase
  end

  assign read_request = is_read;
  assign read_address = address;
  assign read_value   = register_value;

  // MBIST REQUEST
  // A MBIST word while one is waiting or running is dropped.
  assign mbist_request = is_mbist && !mbist_busy;

  logic cmd_error;

  assign cmd_error = is_unknown_op || write_error || (is_read && read_error) ||
                     (is_mbist && mbist_busy) || queue_drop;

  // STATUS
  // A flag set in the same cycle as a write of one to it stays set.
  logic [7:0] status_set;
  logic [7:0] status_clear;

  assign status_set   = {mbist_timeout, cmd_error, format_error, frame_drop, region_overflow};
  assign status_clear = write_status ? data[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule
