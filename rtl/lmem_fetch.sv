// Fetch lanes and the four instruction banks beside them.
// Lane k reads only bank k, so a fetch meets nothing but a loader write to
// its bank, and the loader's turn flag settles that. The return register
// takes the macro output directly and also serves as the BIST capture
// register of the bank.
module lmem_fetch
  import lmem_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    open,
  input  logic                    port_open,

  input  logic [LANES-1:0]        if_valid,
  input  logic [LANES-1:0]        if_thread,
  input  logic [LANES*7-1:0]      if_pc,
  output logic [LANES-1:0]        if_stall,
  output logic [LANES-1:0]        if_rvalid,
  output logic [LANES*48-1:0]     if_rdata,

  output logic [LANES-1:0]        fetch_need,
  input  logic [LANES-1:0]        ldr_take,
  input  logic [LANES-1:0]        ldr_grant,
  input  logic [7:0]              ldr_row,
  input  logic [47:0]             ldr_data,

  input  logic [LANES-1:0]        bist_active,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [8:0]              bist_addr,
  input  logic                    bist_data,
  output logic [LANES-1:0]        bist_error
);

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      logic        valid;
      logic [7:0]  row;
      logic        grant;
      logic        load;
      logic        request_clk;

      // request register
      // With a fetch waiting here, the loader takes the bank exactly when
      // ldr_take is set, so the loader's grant stays out of the stall.
      assign grant = open & valid & ~ldr_take[lane];
      assign if_stall[lane] = ~open | (valid & ~grant);
      assign load = ~if_stall[lane];
      assign fetch_need[lane] = valid;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          valid <= 1'b0;
        end else if (load) begin
          valid <= if_valid[lane];
        end
      end

      lmem_clock_gate u_request_gate (
        .clk      (clk),
        .enable   (load),
        .scan_en  (scan_en),
        .gated_clk(request_clk)
      );

      always_ff @(posedge request_clk) begin
        row <= {if_thread[lane], if_pc[7*lane +: 7]};
      end

      // bank command register
      logic        command_en;
      logic        command_write;
      logic [7:0]  command_addr;
      logic [47:0] command_data;
      logic        command_clk;
      logic        data_clk;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          command_en <= 1'b0;
          command_write <= 1'b0;
        end else begin
          command_en <= grant | ldr_grant[lane];
          command_write <= ldr_grant[lane];
        end
      end

      lmem_clock_gate u_command_gate (
        .clk      (clk),
        .enable   (grant | ldr_grant[lane]),
        .scan_en  (scan_en),
        .gated_clk(command_clk)
      );

      always_ff @(posedge command_clk) begin
        command_addr <= ldr_grant[lane] ? ldr_row : row;
      end

      lmem_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (ldr_grant[lane]),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge data_clk) begin
        command_data <= ldr_data;
      end

      // BIST stage, rows 256 and up do not exist here
      logic       stage_active;
      logic       stage_men;
      logic       stage_wen;
      logic [7:0] stage_addr;
      logic       stage_data;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stage_active <= 1'b0;
          stage_men <= 1'b0;
          stage_wen <= 1'b0;
        end else begin
          stage_active <= bist_active[lane];
          stage_men <= bist_active[lane] & (bist_read | bist_write) & ~bist_addr[8];
          stage_wen <= bist_active[lane] & bist_write & ~bist_addr[8];
        end
      end

      always_ff @(posedge clk) begin
        stage_addr <= bist_addr[7:0];
        stage_data <= bist_data;
      end

      // macro
      logic [47:0] macro_dout;

      lmem_ibank_ram u_ram (
        .clk         (clk),
        .en          (command_en),
        .wr_en       (command_write),
        .addr        (command_addr),
        .wr_data     (command_data),
        .rd_data     (macro_dout),
        .bist_en     (stage_active),
        .bist_men    (stage_men),
        .bist_wen    (stage_wen),
        .bist_addr   (stage_addr),
        .bist_wr_data({48{stage_data}})
      );

      // return register
      logic        sampled;
      logic        rvalid;
      logic        check1;
      logic        check2;
      logic        expect1;
      logic        expect2;
      logic [47:0] capture;
      logic        capture_clk;
      logic        error;

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          sampled <= 1'b0;
          rvalid <= 1'b0;
          check1 <= 1'b0;
          check2 <= 1'b0;
          error <= 1'b0;
        end else begin
          sampled <= command_en & ~command_write;
          rvalid <= sampled;
          check1 <= stage_men & ~stage_wen;
          check2 <= check1;
          error <= check2 & (capture != {48{expect2}});
        end
      end

      always_ff @(posedge clk) begin
        expect1 <= stage_data;
        expect2 <= expect1;
      end

      lmem_clock_gate u_capture_gate (
        .clk      (clk),
        .enable   (sampled | check1),
        .scan_en  (scan_en),
        .gated_clk(capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture <= macro_dout;
      end

      assign bist_error[lane] = error;
      assign if_rvalid[lane] = rvalid & port_open;
      assign if_rdata[48*lane +: 48] = capture;
    end
  endgenerate

endmodule
