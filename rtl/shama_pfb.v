// Shama-PFB channelizer ingest slice

module shama_pfb #(
    parameter TAPS = 5
) (
    input          core_clk,
    input          core_rst_n,
    input          cfg_rst_n,
    input  [127:0] in_data,
    input          in_valid,
    input          in_mark,
    output [511:0] out_data,
    output [7:0]   out_valid,
    output [7:0]   out_sob,
    output         cfg_clk_out,
    input  [11:0]  s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [11:0]  s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,
    input          scan_en,
    input          scan_mode,
    // The scan chains are stitched into the netlist after placement, so
    // scan_in has no load here and scan_out is held low.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    // clocks and resets
    wire cfg_clk;
    wire core_reset_n;
    wire cfg_reset_n;
    wire core_ready;

    // ingest and commutator
    wire [127:0] frame_data;
    wire         frame_valid;
    wire         frame_mark;
    wire [127:0] branch_sample;
    wire         branch_load;
    wire [3:1]   stage_valid;
    // Only the E3 marker goes on, to the DFT
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:1]   stage_mark;
    /* verilator lint_on UNUSEDSIGNAL */

    // branches and DFT
    wire [223:0] branch_outputs;
    wire [7:0]   branch_saturation;
    wire [287:0] dft_out;
    wire         valid_e7;
    wire         mark_e7;

    // block control and subcarriers
    wire [3:0]   slot_load;
    wire         sram_enable;
    wire         sram_write;
    wire [7:0]   sram_address;
    wire [1:0]   buffer_load;
    wire         lane_entry;
    wire         lane_half;
    wire [7:0]   lane_load;
    wire         lane_clear;
    wire [7:0]   lane_valid;
    wire [7:0]   lane_sob;
    wire [511:0] lane_data;
    wire [7:0]   subcarrier_saturation;
    wire         realign;
    wire         block_start;
    wire         locked;

    // settings and status
    wire         apply_request;
    wire         clear_request;
    wire [16:0]  clear_mask;
    wire         staged_ingest_enable;
    wire [2:0]   staged_phase;
    wire [7:0]   staged_lane_enable;
    // Entries from 8 x TAPS up are constant zero and have no load
    /* verilator lint_off UNUSEDSIGNAL */
    wire [359:0] coefficients;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]   phase;
    wire         ingest_enable;
    wire [7:0]   lane_enable;
    wire         coef_load;
    wire         unlock;
    wire [16:0]  status;
    wire [15:0]  realign_count;
    wire [31:0]  block_count;
    wire         locked_status;

    assign scan_out = 16'd0;

    pfb_clocking u_clocking (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .scan_mode    (scan_mode),
        .cfg_clk      (cfg_clk),
        .cfg_clk_out  (cfg_clk_out),
        .core_reset_n (core_reset_n),
        .cfg_reset_n  (cfg_reset_n),
        .core_ready   (core_ready)
    );

    pfb_ingest u_ingest (
        .clock       (core_clk),
        .in_data     (in_data),
        .in_valid    (in_valid),
        .in_mark     (in_mark),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_mark  (frame_mark)
    );

    pfb_commutator u_commutator (
        .clock         (core_clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .phase         (phase),
        .ingest_enable (ingest_enable),
        .frame_data    (frame_data),
        .frame_valid   (frame_valid),
        .frame_mark    (frame_mark),
        .branch_sample (branch_sample),
        .branch_load   (branch_load),
        .stage_valid   (stage_valid),
        .stage_mark    (stage_mark)
    );

    // Branch p takes h[8k + p] as its tap k
    genvar p;
    genvar k;
    generate
        for (p = 0; p < 8; p = p + 1) begin : branch
            wire [9*TAPS-1:0] branch_coefficients;

            for (k = 0; k < TAPS; k = k + 1) begin : tap
                assign branch_coefficients[9*k+8:9*k] = coefficients[9*(8*k+p)+8:9*(8*k+p)];
            end

            pfb_branch #(
                .TAPS (TAPS)
            ) u_branch (
                .clock      (core_clk),
                .reset_n    (core_reset_n),
                .scan_en    (scan_en),
                .sample_in  (branch_sample[16*p+15:16*p]),
                .load       (branch_load),
                .valid_e1   (stage_valid[1]),
                .valid_e2   (stage_valid[2]),
                .coef_load  (coef_load),
                .coef_in    (branch_coefficients),
                .branch_out (branch_outputs[28*p+27:28*p]),
                .saturation (branch_saturation[p])
            );
        end
    endgenerate

    pfb_dft8 u_dft8 (
        .clock     (core_clk),
        .reset_n   (core_reset_n),
        .scan_en   (scan_en),
        .branch_in (branch_outputs),
        .valid_e3  (stage_valid[3]),
        .mark_e3   (stage_mark[3]),
        .dft_out   (dft_out),
        .valid_e7  (valid_e7),
        .mark_e7   (mark_e7)
    );

    pfb_block_control u_block_control (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .valid_e7     (valid_e7),
        .mark_e7      (mark_e7),
        .unlock       (unlock),
        .lane_enable  (lane_enable),
        .slot_load    (slot_load),
        .sram_enable  (sram_enable),
        .sram_write   (sram_write),
        .sram_address (sram_address),
        .buffer_load  (buffer_load),
        .lane_entry   (lane_entry),
        .lane_half    (lane_half),
        .lane_load    (lane_load),
        .lane_clear   (lane_clear),
        .lane_valid   (lane_valid),
        .lane_sob     (lane_sob),
        .realign      (realign),
        .block_start  (block_start),
        .locked       (locked)
    );

    generate
        for (k = 0; k < 8; k = k + 1) begin : subcarrier
            pfb_subcarrier u_subcarrier (
                .clock        (core_clk),
                .reset_n      (core_reset_n),
                .scan_en      (scan_en),
                .dft_in       (dft_out[36*k+35:36*k]),
                .slot_load    (slot_load),
                .sram_enable  (sram_enable),
                .sram_write   (sram_write),
                .sram_address (sram_address),
                .buffer_load  (buffer_load),
                .lane_entry   (lane_entry),
                .lane_half    (lane_half),
                .lane_load    (lane_load[k]),
                .lane_clear   (lane_clear),
                .lane_data    (lane_data[64*k+63:64*k]),
                .saturation   (subcarrier_saturation[k])
            );
        end
    endgenerate

    pfb_lane_out u_lane_out (
        .clock      (core_clk),
        .reset_n    (core_reset_n),
        .lane_data  (lane_data),
        .lane_valid (lane_valid),
        .lane_sob   (lane_sob),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_sob    (out_sob)
    );

    pfb_core_control u_core_control (
        .clock                 (core_clk),
        .reset_n               (core_reset_n),
        .scan_en               (scan_en),
        .cfg_reset_n           (cfg_reset_n),
        .apply_request         (apply_request),
        .clear_request         (clear_request),
        .clear_mask            (clear_mask),
        .staged_ingest_enable  (staged_ingest_enable),
        .staged_phase          (staged_phase),
        .staged_lane_enable    (staged_lane_enable),
        .branch_saturation     (branch_saturation),
        .subcarrier_saturation (subcarrier_saturation),
        .realign               (realign),
        .block_start           (block_start),
        .locked                (locked),
        .phase                 (phase),
        .ingest_enable         (ingest_enable),
        .lane_enable           (lane_enable),
        .coef_load             (coef_load),
        .unlock                (unlock),
        .status                (status),
        .realign_count         (realign_count),
        .block_count           (block_count),
        .locked_status         (locked_status)
    );

    pfb_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clock                (cfg_clk),
        .reset_n              (cfg_reset_n),
        .scan_en              (scan_en),
        .core_ready           (core_ready),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .apply_request        (apply_request),
        .clear_request        (clear_request),
        .clear_mask           (clear_mask),
        .staged_ingest_enable (staged_ingest_enable),
        .staged_phase         (staged_phase),
        .staged_lane_enable   (staged_lane_enable),
        .coefficients         (coefficients),
        .status               (status),
        .locked               (locked_status),
        .realign_count        (realign_count),
        .block_count          (block_count),
        .phase                (phase),
        .ingest_enable        (ingest_enable),
        .lane_enable          (lane_enable)
    );

endmodule
