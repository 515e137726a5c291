// March C- engine for one port of the four output buffer macros, through their BIST pins.
module obuf_march (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,      // level, runs once while high
  input  logic [3:0][31:0] dout_q,    // DOUT registers of the four macros
  output logic            hold,       // functional port stopped
  output logic            done,
  output logic [3:0]      fail,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [7:0]      bist_addr,
  output logic            bist_data   // every data bit takes this value
);

  localparam logic [3:0] STATE_IDLE   = 4'd0;
  localparam logic [3:0] STATE_STOP   = 4'd1;  // functional access still in its register
  localparam logic [3:0] STATE_QUIET  = 4'd2;  // cycle before BIST_EN rises
  localparam logic [3:0] STATE_ENTER  = 4'd3;  // two cycles after BIST_EN rises
  localparam logic [3:0] STATE_SETTLE = 4'd4;
  localparam logic [3:0] STATE_MARCH  = 4'd5;
  localparam logic [3:0] STATE_LEAVE  = 4'd6;  // cycle before BIST_EN falls
  localparam logic [3:0] STATE_EXIT   = 4'd7;  // two cycles after BIST_EN falls
  localparam logic [3:0] STATE_DONE   = 4'd8;

  logic [3:0] state;
  logic [2:0] element;   // March C- element 0 to 5
  logic [7:0] address;
  logic       second;    // second operation of a read-write pair
  logic [1:0] read_delay;
  logic [1:0] expect_delay;

  // ELEMENT TABLE
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  function automatic logic pair_element(input logic [2:0] index);
    return index != 3'd0 && index != 3'd5;
  endfunction

  function automatic logic down_element(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic write_value(input logic [2:0] index);
    return index == 3'd1 || index == 3'd3;
  endfunction

  // NEXT OPERATION
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       second_next;
  logic       last_operation;

  always_comb begin
    element_next   = element;
    address_next   = address;
    second_next    = 1'b0;
    last_operation = 1'b0;
    if (pair_element(element) && !second) begin
      second_next = 1'b1;
    end else if (address == (down_element(element) ? 8'd0 : 8'd255)) begin
      if (element == 3'd5) begin
        last_operation = 1'b1;
      end else begin
        element_next = element + 3'd1;
        address_next = down_element(element + 3'd1) ? 8'd255 : 8'd0;
      end
    end else begin
      address_next = down_element(element) ? address - 8'd1 : address + 8'd1;
    end
  end

  logic write_next;

  assign write_next = element_next == 3'd0 || (pair_element(element_next) && second_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      element   <= '0;
      address   <= '0;
      second    <= 1'b0;
      hold      <= 1'b0;
      done      <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_STOP;
            hold  <= 1'b1;
          end
        end
        STATE_STOP: begin
          state <= start ? STATE_QUIET : STATE_IDLE;
          hold  <= start;
        end
        STATE_QUIET: begin
          if (start) begin
            state   <= STATE_ENTER;
            bist_en <= 1'b1;
          end else begin
            state <= STATE_IDLE;
            hold  <= 1'b0;
          end
        end
        STATE_ENTER: begin
          state <= start ? STATE_SETTLE : STATE_LEAVE;
        end
        STATE_SETTLE: begin
          if (start) begin
            state     <= STATE_MARCH;
            element   <= '0;
            address   <= '0;
            second    <= 1'b0;
            bist_men  <= 1'b1;
            bist_wen  <= 1'b1;
            bist_ren  <= 1'b0;
            bist_addr <= '0;
            bist_data <= 1'b0;
          end else begin
            state <= STATE_LEAVE;
          end
        end
        STATE_MARCH: begin
          if (last_operation || !start) begin
            state    <= STATE_LEAVE;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element   <= element_next;
            address   <= address_next;
            second    <= second_next;
            bist_wen  <= write_next;
            bist_ren  <= !write_next;
            bist_addr <= address_next;
            bist_data <= write_value(element_next);
          end
        end
        STATE_LEAVE: begin
          state   <= STATE_EXIT;
          bist_en <= 1'b0;
        end
        STATE_EXIT: begin
          // The last compare lands in this cycle, so done follows a cycle later.
          // The functional port, released now, reaches the macro two cycles
          // after BIST_EN fell.
          state <= start ? STATE_DONE : STATE_IDLE;
          hold  <= 1'b0;
        end
        default: begin
          done <= start;
          if (!start) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // COMPARE
  // A read in the cycle of its BIST pins returns DOUT after the next edge,
  // which reaches the DOUT register one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay   <= '0;
      expect_delay <= '0;
      fail         <= '0;
    end else begin
      read_delay   <= {read_delay[0], bist_men && bist_ren};
      expect_delay <= {expect_delay[0], read_value(element)};
      if (state == STATE_STOP) begin
        fail <= '0;
      end
      for (int index = 0; index < 4; index++) begin
        if (read_delay[1] && dout_q[index] != {32{expect_delay[1]}}) begin
          fail[index] <= 1'b1;
        end
      end
    end
  end

endmodule
