// March C- sequencer that drives the shared BIST bus of the 13 macros.
module mpe_bist (
  input  logic       clk,
  input  logic       rst_n,

  // Control from the TAP
  input  logic       bist_run,
  output logic       bist_hold,
  output logic       bist_done,

  // BIST bus
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_MARCH,
    STATE_FINISH,
    STATE_DONE,
    STATE_STOP
  } state_t;

  // The TAP reads the fail bits as held data while its synchronized done is
  // high. After done falls, the fail bits are kept for 48 core cycles (more
  // than three ring cycles) before they are cleared. A core reset clears done
  // but not the fail bits, which have no reset.
  localparam logic [5:0] START_WAIT = 6'd48;

  // The last read sets its collar's sticky fail bit four edges after it leaves
  // the bus, and done rises seven edges after it.
  localparam logic [5:0] FINISH_WAIT = 6'd6;

  localparam logic [5:0] STOP_WAIT = 6'd3;

  state_t     state;
  logic       run_sync;
  logic [5:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       paired;
  logic       down;
  logic       read_op;
  logic       last_address;

  mpe_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (run_sync)
  );

  // MARCH ELEMENTS
  // up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down (r0)
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign down = (element >= 3'd3);
  assign read_op = (element != 3'd0) & ~second;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 6'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      bist_hold <= 1'b0;
      bist_done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      unique case (state)
        STATE_IDLE: begin
          if (run_sync) begin
            bist_hold <= 1'b1;
            bist_done <= 1'b0;
            wait_count <= START_WAIT;
            state <= STATE_START;
          end
        end

        // Functional enables are low from the first cycle of the hold. The fail
        // bits clear late in the wait, and the bus enable rises three cycles
        // before the first operation.
        STATE_START: begin
          if (!run_sync) begin
            wait_count <= STOP_WAIT;
            state <= STATE_STOP;
          end else if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
            bist_clear <= (wait_count == 6'd3);
            if (wait_count == 6'd2) begin
              bist_en <= 1'b1;
            end
          end else begin
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (!run_sync) begin
            wait_count <= STOP_WAIT;
            state <= STATE_STOP;
          end else begin
            bist_men <= 1'b1;
            bist_ren <= read_op;
            bist_wen <= ~read_op;
            bist_addr <= address;
            bist_data <= (element == 3'd1) | (element == 3'd3);
            bist_expect <= (element == 3'd2) | (element == 3'd4);
            if (paired && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!last_address) begin
                address <= down ? address - 8'd1 : address + 8'd1;
              end else if (element == 3'd5) begin
                wait_count <= FINISH_WAIT;
                state <= STATE_FINISH;
              end else begin
                element <= element + 3'd1;
                address <= (element >= 3'd2) ? 8'd255 : 8'd0;
              end
            end
          end
        end

        STATE_FINISH: begin
          if (!run_sync) begin
            wait_count <= STOP_WAIT;
            state <= STATE_STOP;
          end else if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
            if (wait_count == FINISH_WAIT - 6'd1) begin
              bist_en <= 1'b0;
            end
          end else begin
            bist_done <= 1'b1;
            state <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!run_sync) begin
            wait_count <= STOP_WAIT;
            state <= STATE_STOP;
          end
        end

        // Operations stop at once. The bus enable falls a cycle later, and the
        // hold three cycles after that.
        STATE_STOP: begin
          if (wait_count != 6'd0) begin
            wait_count <= wait_count - 6'd1;
            if (wait_count == STOP_WAIT) begin
              bist_en <= 1'b0;
            end
          end else begin
            bist_hold <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
