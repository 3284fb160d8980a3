// March C- controller for the twelve macros.
//
// We start a run on a rising edge of the synchronized start level from the
// TAP, take the mask, hold busy for 8 cycles so that the pipeline drains, and
// then broadcast one read or write a cycle to every masked macro. The bank
// ports compare the reads and pulse bist_error, which we collect until 8
// cycles after the last read, and we then set the pass bits and done.
module lmem_mbist (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        start_async,
  input  logic [11:0] mask_async,
  output logic        ack,
  output logic        busy,
  output logic        running,
  output logic        done,
  output logic [11:0] pass,
  output logic [11:0] bist_active,
  output logic        bist_read,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  input  logic [11:0] bist_error
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    TAIL,
    REPORT
  } phase_t;

  phase_t      phase;
  logic        start_sync;
  logic [1:0]  primed;
  logic        armed;
  logic        launch;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic [11:0] mask;
  logic [11:0] failed;
  logic        read_write_pair;
  logic        descending;
  logic        element_end;
  logic        is_read;
  logic        expect_one;
  logic        write_one;

  // start handshake
  lmem_sync u_start_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (start_async),
    .q    (start_sync)
  );

  // The synchronizer reads 0 for two edges after reset whatever start is, so
  // we trust a low level only once primed, or a core reset alone could make
  // a held start look like a new rising edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // A new rising edge in mid-run starts the run again, so ack high always
  // means that the mask has been taken.
  assign launch = armed & start_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else if (launch) begin
      armed <= 1'b0;
      ack <= 1'b1;
    end else if (primed[1] && !start_sync) begin
      armed <= 1'b1;
      ack <= 1'b0;
    end
  end

  // March C- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign read_write_pair = (element != 3'd0) & (element != 3'd5);
  assign descending = (element >= 3'd3);
  assign element_end = descending ? (address == 9'd0) : (address == 9'd511);
  assign is_read = (element != 3'd0) & ~second;
  assign expect_one = (element == 3'd2) | (element == 3'd4);
  assign write_one = (element == 3'd1) | (element == 3'd3);

  assign bist_read = (phase == MARCH) & is_read;
  assign bist_write = (phase == MARCH) & ~is_read;
  assign bist_addr = address;
  assign bist_data = is_read ? expect_one : write_one;

  // sequencer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
    end else if (launch) begin
      phase <= DRAIN;
      wait_count <= 3'd0;
    end else begin
      case (phase)
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            phase <= MARCH;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          if (read_write_pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              phase <= TAIL;
              wait_count <= 3'd0;
            end else begin
              element <= element + 3'd1;
              // element 3 starts where element 2 ended, at the top
              address <= (element >= 3'd2) ? 9'd511 : 9'd0;
            end
          end
        end

        TAIL: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            phase <= REPORT;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // busy, macro selects and results
  // Errors count only in the March and the tail. A restart in mid-run can
  // leave compare pulses of the old run in flight, and they land in the drain.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      mask <= '0;
      failed <= '0;
      pass <= '0;
      bist_active <= '0;
    end else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      mask <= mask_async;
      failed <= '0;
      pass <= '0;
      bist_active <= '0;
    end else begin
      if (phase == MARCH || phase == TAIL) begin
        failed <= failed | bist_error;
      end

      if (phase == DRAIN && wait_count == 3'd7) begin
        bist_active <= mask;
      end

      if (phase == MARCH && element == 3'd5 && element_end) begin
        bist_active <= '0;
      end

      if (phase == TAIL && wait_count == 3'd7) begin
        pass <= mask & ~(failed | bist_error);
      end

      if (phase == REPORT) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Running covers the whole run, drain and tail included, and falls at the
  // edge where done rises, so a poller never sees both low in mid-run.
  assign running = busy;

endmodule
