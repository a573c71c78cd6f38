// AXI4-Lite slave and register file

module pfb_regs #(
    parameter TAPS = 5
) (
    input              clock,
    input              reset_n,
    input              scan_en,
    input              core_ready,
    // Address bits 1:0 and data bits 30:24 are not read, because the map
    // ignores them.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [11:0]  s_axi_awaddr,
    input              s_axi_awvalid,
    output             s_axi_awready,
    input      [31:0]  s_axi_wdata,
    input      [3:0]   s_axi_wstrb,
    input              s_axi_wvalid,
    output             s_axi_wready,
    output     [1:0]   s_axi_bresp,
    output             s_axi_bvalid,
    input              s_axi_bready,
    input      [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input              s_axi_arvalid,
    output             s_axi_arready,
    output     [31:0]  s_axi_rdata,
    output     [1:0]   s_axi_rresp,
    output             s_axi_rvalid,
    input              s_axi_rready,
    output reg         apply_request,
    output reg         clear_request,
    output reg [16:0]  clear_mask,
    output reg         staged_ingest_enable,
    output reg [2:0]   staged_phase,
    output reg [7:0]   staged_lane_enable,
    output     [359:0] coefficients,
    input      [16:0]  status,
    input              locked,
    input      [15:0]  realign_count,
    input      [31:0]  block_count,
    input      [2:0]   phase,
    input              ingest_enable,
    input      [7:0]   lane_enable
);

    localparam COEF_COUNT = 8 * TAPS;
    localparam COEF_SLOTS = 40;
    localparam [7:0] TAPS_FIELD = TAPS[7:0];

    // word addresses
    localparam [9:0] ID_WORD = 10'h000;
    localparam [9:0] CONTROL_WORD = 10'h001;
    localparam [9:0] STATUS_WORD = 10'h002;
    localparam [9:0] REALIGN_WORD = 10'h003;
    localparam [9:0] BLOCK_WORD = 10'h004;
    localparam [9:0] ACTIVE_WORD = 10'h005;
    localparam [9:0] COEF_WORD = 10'h040;

    reg         address_held;
    reg         data_held;
    reg         write_performed;
    reg         response_valid;
    reg         read_held;
    reg         read_valid;
    reg  [9:0]  write_word;
    reg  [23:0] write_data;
    reg  [2:0]  write_strobe;
    reg         write_apply;
    reg  [9:0]  read_word;
    reg  [31:0] read_data;
    reg  [31:0] read_value;
    reg  [8:0]  coefficient_value;
    wire        port_open;
    wire        address_take;
    wire        data_take;
    wire        read_take;
    wire        write_now;
    wire        read_load;
    wire        control_write;
    wire        status_write;
    wire [16:0] strobe_mask;
    wire        address_clock;
    wire        data_clock;
    wire        read_address_clock;
    wire        read_data_clock;
    wire        control_clock;
    wire        clear_clock;
    integer     entry;

    // handshakes
    assign port_open = reset_n & core_ready;
    assign s_axi_awready = port_open & ~address_held;
    assign s_axi_wready = port_open & ~data_held;
    assign s_axi_arready = port_open & ~read_held;
    assign s_axi_bvalid = reset_n & response_valid;
    assign s_axi_rvalid = reset_n & read_valid;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;
    assign s_axi_rdata = read_data;

    assign address_take = s_axi_awvalid & s_axi_awready;
    assign data_take = s_axi_wvalid & s_axi_wready;
    assign read_take = s_axi_arvalid & s_axi_arready;
    assign write_now = address_held & data_held & ~write_performed;
    assign read_load = read_held & ~read_valid;

    // Hold address and data until the response is taken, so nothing new is
    // accepted before then. The write is performed one edge after both are
    // held and the response rises one edge later.
    always @(posedge clock)
        if (!reset_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            write_performed <= 1'b0;
            response_valid <= 1'b0;
        end else if (response_valid) begin
            address_held <= ~s_axi_bready;
            data_held <= ~s_axi_bready;
            write_performed <= ~s_axi_bready;
            response_valid <= ~s_axi_bready;
        end else begin
            address_held <= address_held | address_take;
            data_held <= data_held | data_take;
            write_performed <= write_performed | write_now;
            response_valid <= write_performed;
        end

    // read handshake
    always @(posedge clock)
        if (!reset_n) begin
            read_held <= 1'b0;
            read_valid <= 1'b0;
        end else if (read_valid) begin
            read_held <= ~s_axi_rready;
            read_valid <= ~s_axi_rready;
        end else begin
            read_held <= read_held | read_take;
            read_valid <= read_held;
        end

    // write address
    clock_gate u_address_gate (
        .clock       (clock),
        .enable      (address_take | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (address_clock)
    );

    always @(posedge address_clock)
        if (!reset_n)
            write_word <= 10'd0;
        else
            write_word <= s_axi_awaddr[11:2];

    // Keep only the data bits that some register takes, with the apply bit
    // already masked by its strobe.
    clock_gate u_data_gate (
        .clock       (clock),
        .enable      (data_take | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (data_clock)
    );

    always @(posedge data_clock)
        if (!reset_n) begin
            write_data <= 24'd0;
            write_strobe <= 3'd0;
            write_apply <= 1'b0;
        end else begin
            write_data <= s_axi_wdata[23:0];
            write_strobe <= s_axi_wstrb[2:0];
            write_apply <= s_axi_wdata[31] & s_axi_wstrb[3];
        end

    // CONTROL
    assign control_write = write_now & (write_word == CONTROL_WORD);

    clock_gate u_control_gate (
        .clock       (clock),
        .enable      (control_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (control_clock)
    );

    always @(posedge control_clock)
        if (!reset_n) begin
            staged_ingest_enable <= 1'b0;
            staged_phase <= 3'd0;
            staged_lane_enable <= 8'd0;
        end else begin
            if (write_strobe[0])
                staged_ingest_enable <= write_data[0];
            if (write_strobe[1])
                staged_phase <= write_data[10:8];
            if (write_strobe[2])
                staged_lane_enable <= write_data[23:16];
        end

    // STATUS write-one-to-clear
    assign status_write = write_now & (write_word == STATUS_WORD);
    assign strobe_mask = {write_strobe[2], {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    clock_gate u_clear_gate (
        .clock       (clock),
        .enable      (status_write | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (clear_clock)
    );

    always @(posedge clear_clock)
        if (!reset_n)
            clear_mask <= 17'd0;
        else
            clear_mask <= write_data[16:0] & strobe_mask;

    // Requests last exactly one cfg cycle, from the edge at which the write
    // is performed.
    always @(posedge clock)
        if (!reset_n) begin
            apply_request <= 1'b0;
            clear_request <= 1'b0;
        end else begin
            apply_request <= control_write & write_apply;
            clear_request <= status_write;
        end

    // coefficients
    genvar index;
    generate
        for (index = 0; index < COEF_SLOTS; index = index + 1) begin : coef
            if (index < COEF_COUNT) begin : stored
                localparam [9:0] WORD = COEF_WORD + index;
                wire       write_enable;
                wire       coef_clock;
                reg  [8:0] value;

                assign write_enable = write_now & (write_word == WORD) & (write_strobe[0] | write_strobe[1]);

                clock_gate u_gate (
                    .clock       (clock),
                    .enable      (write_enable | ~reset_n),
                    .test_enable (scan_en),
                    .gated_clock (coef_clock)
                );

                always @(posedge coef_clock)
                    if (!reset_n) begin
                        value <= 9'd0;
                    end else begin
                        if (write_strobe[0])
                            value[7:0] <= write_data[7:0];
                        if (write_strobe[1])
                            value[8] <= write_data[8];
                    end

                assign coefficients[9*index+8:9*index] = value;
            end else begin : absent
                assign coefficients[9*index+8:9*index] = 9'd0;
            end
        end
    endgenerate

    // read address
    clock_gate u_read_address_gate (
        .clock       (clock),
        .enable      (read_take | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (read_address_clock)
    );

    always @(posedge read_address_clock)
        if (!reset_n)
            read_word <= 10'd0;
        else
            read_word <= s_axi_araddr[11:2];

    // read multiplexer
    always @* begin
        coefficient_value = 9'd0;
        for (entry = 0; entry < COEF_COUNT; entry = entry + 1)
            if (read_word == COEF_WORD + entry[9:0])
                coefficient_value = coefficients[9*entry +: 9];
    end

    always @* begin
        case (read_word)
            ID_WORD:
                read_value = {16'h5046, 8'h01, TAPS_FIELD};
            CONTROL_WORD:
                read_value = {8'd0, staged_lane_enable, 5'd0, staged_phase, 7'd0, staged_ingest_enable};
            STATUS_WORD:
                read_value = {locked, 14'd0, status};
            REALIGN_WORD:
                read_value = {16'd0, realign_count};
            BLOCK_WORD:
                read_value = block_count;
            ACTIVE_WORD:
                read_value = {8'd0, lane_enable, 5'd0, phase, 7'd0, ingest_enable};
            default:
                read_value = {{23{coefficient_value[8]}}, coefficient_value};
        endcase
    end

    // read data
    clock_gate u_read_data_gate (
        .clock       (clock),
        .enable      (read_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (read_data_clock)
    );

    always @(posedge read_data_clock)
        if (!reset_n)
            read_data <= 32'd0;
        else
            read_data <= read_value;

endmodule
