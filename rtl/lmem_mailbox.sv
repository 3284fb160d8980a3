// One neighbor link: eight-word inbound FIFO and the outbound register.
// A granted read pops one word. in_ready comes from a room register that counts
// this edge's push, ORed with a register of this edge's pop, and both link
// outputs are held low while the core ports are closed.
module lmem_mailbox (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        open,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  input  logic        pop,
  output logic        nonempty_next,
  output logic [31:0] head_data,
  output logic [3:0]  count,

  input  logic        out_load,
  input  logic [31:0] out_load_data,
  output logic        out_full
);

  logic [31:0] slot [8];
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic        room;
  logic        popped;
  logic        push;
  logic [3:0]  count_next;

  // The pop comes late from the read grant, so it reaches in_ready through its
  // own flop. A pop always leaves room, and without one the room flop is exact.
  assign in_ready = (room | popped) & open;
  assign push = in_valid & in_ready;
  assign count_next = count + {3'b0, push} - {3'b0, pop};

  // FIFO slots
  genvar index;
  generate
    for (index = 0; index < 8; index++) begin : g_slot
      logic        gated_clk;

      lmem_clock_gate u_gate (
        .clk      (clk),
        .enable   (push & (wr_ptr == 3'(index))),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      logic [31:0] word;

      always_ff @(posedge gated_clk) begin
        word <= in_data;
      end

      assign slot[index] = word;
    end
  endgenerate

  // pointers and count
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      room <= 1'b0;
      popped <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {2'b0, push};
      rd_ptr <= rd_ptr + {2'b0, pop};
      count <= count_next;
      room <= (count + {3'b0, push} != 4'd8);
      popped <= pop;
    end
  end

  // count_next != 0, written so that the late push and pop pass one gate
  always_comb begin
    case ({push, pop})
      2'b10:   nonempty_next = 1'b1;
      2'b01:   nonempty_next = (count != 4'd1);
      default: nonempty_next = (count != 4'd0);
    endcase
  end
  assign head_data = slot[rd_ptr];

  // outbound register
  logic out_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_full <= 1'b0;
    end else if (out_load) begin
      out_full <= 1'b1;
    end else if (out_valid & out_ready) begin
      out_full <= 1'b0;
    end
  end

  lmem_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_load_data;
  end

  assign out_valid = out_full & open;

endmodule
