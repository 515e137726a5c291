// March C- test of the partition's four row buffers, port A first, then port B.
module mbist_engine (
  input  logic              clk,
  input  logic              rst_n,

  // CONTROL
  input  logic              start,
  output logic              done,
  output logic [3:0]        fail,
  output logic              active,       // functional row buffer enables held low

  // BIST PINS, SHARED BY THE FOUR MACROS
  output logic              a_bist_en,
  output logic [3:0]        a_bist_men,
  output logic              b_bist_en,
  output logic [3:0]        b_bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic              bist_data,    // all zeros or all ones

  // READ DATA
  input  logic [3:0][31:0]  a_dout,
  input  logic [3:0][31:0]  b_q           // port B DOUT registers of the lifting units
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    OPEN,
    SETTLE,
    RUN,
    CLOSE,
    LEAVE,
    DONE
  } phase_t;

  phase_t           phase;
  logic             port_b;
  logic [2:0]       element;
  logic [9:0]       address;
  logic             second;

  logic             pair_element;
  logic             down;
  logic             op_write;
  logic             op_data;
  logic             element_end;
  logic [3:0]       op_men;

  logic [3:0][31:0] a_q;
  logic [3:0]       check1;
  logic             expect1;
  logic             port1_b;
  logic [3:0]       check2;
  logic             expect2;
  logic             port2_b;

  // MARCH C-
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign pair_element = (element != 3'd0) && (element != 3'd5);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign op_write     = (element == 3'd0) || (pair_element && second);
  assign element_end  = down ? (address == 10'd0) : (address == 10'd1023);

  // Reads of elements 2 and 4 expect ones, writes of elements 1 and 3 store ones.
  always_comb begin
    if (op_write) begin
      op_data = (element == 3'd1) || (element == 3'd3);
    end else begin
      op_data = (element == 3'd2) || (element == 3'd4);
    end
  end

  // The 512-word buffer takes part only in the lower half of the address range.
  assign op_men = {!address[9], 3'b111};

  // SEQUENCE
  // MEN and BIST_MEN stay low in the last cycle before a BIST_EN change and in
  // the first two after it, which also meets the stricter reading of the rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      port_b     <= 1'b0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      active     <= 1'b0;
      done       <= 1'b0;
      a_bist_en  <= 1'b0;
      a_bist_men <= '0;
      b_bist_en  <= 1'b0;
      b_bist_men <= '0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      bist_data  <= 1'b0;
    end else begin
      a_bist_men <= '0;
      b_bist_men <= '0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;

      case (phase)
        IDLE: begin
          if (start) begin
            phase  <= ENTER;
            port_b <= 1'b0;
            active <= 1'b1;
          end
        end

        ENTER: begin
          phase   <= OPEN;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end

        OPEN: begin
          phase     <= SETTLE;
          a_bist_en <= !port_b;
          b_bist_en <= port_b;
        end

        SETTLE: begin
          phase <= RUN;
        end

        RUN: begin
          a_bist_men <= port_b ? 4'b0000 : op_men;
          b_bist_men <= port_b ? op_men : 4'b0000;
          bist_wen   <= op_write;
          bist_ren   <= !op_write;
          bist_addr  <= address;
          bist_data  <= op_data;

          if (pair_element && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 1'b1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 10'd1023 : 10'd0;
              if (element == 3'd5) begin
                phase <= CLOSE;
              end
            end else begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end
          end
        end

        CLOSE: begin
          phase <= LEAVE;
        end

        LEAVE: begin
          a_bist_en <= 1'b0;
          b_bist_en <= 1'b0;
          if (port_b) begin
            phase <= DONE;
            done  <= 1'b1;
          end else begin
            phase  <= ENTER;
            port_b <= 1'b1;
          end
        end

        default: begin  // DONE
          if (!start) begin
            phase  <= IDLE;
            done   <= 1'b0;
            active <= 1'b0;
          end
        end
      endcase
    end
  end

  // COMPARE
  // A read on the pins in cycle t has DOUT registered at the end of t+1, so
  // the check runs two cycles behind the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q     <= '0;
      check1  <= '0;
      expect1 <= 1'b0;
      port1_b <= 1'b0;
      check2  <= '0;
      expect2 <= 1'b0;
      port2_b <= 1'b0;
      fail    <= '0;
    end else begin
      a_q     <= a_dout;
      check1  <= bist_ren ? (a_bist_men | b_bist_men) : 4'b0000;
      expect1 <= bist_data;
      port1_b <= b_bist_en;
      check2  <= check1;
      expect2 <= expect1;
      port2_b <= port1_b;

      if ((phase == IDLE) && start) begin
        fail <= '0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (check2[i] && ((port2_b ? b_q[i] : a_q[i]) != {32{expect2}})) begin
            fail[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
