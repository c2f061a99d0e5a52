module pv_rf_tile (
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        read_clk,
    input  logic        read,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,

    input  logic        write_clk,
    input  logic        write,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    // registered read request
    logic       read_q;
    logic       macro_valid;
    logic [6:0] read_address_q;

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            macro_valid <= 1'b0;
        end else begin
            read_q <= read;
            macro_valid <= read_q;
        end
    end

    always_ff @(posedge read_clk) begin
        if (read) begin
            read_address_q <= read_address;
        end
    end

    // registered write request
    logic        write_q;
    logic [6:0]  write_address_q;
    logic [63:0] write_data_q;

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else begin
            write_q <= write;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write) begin
            write_address_q <= write_address;
            write_data_q <= write_data;
        end
    end

    // macro clocks
    logic read_gate_enable;
    logic write_gate_enable;
    logic macro_rclk;
    logic macro_wclk;

    assign read_gate_enable = read_q || !rst_n;
    assign write_gate_enable = write_q || !rst_n;

    pv_clock_gate u_read_gate (
        .clk(read_clk),
        .enable(read_gate_enable),
        .scan_en(scan_en),
        .gated_clk(macro_rclk)
    );

    pv_clock_gate u_write_gate (
        .clk(write_clk),
        .enable(write_gate_enable),
        .scan_en(scan_en),
        .gated_clk(macro_wclk)
    );

    logic [63:0] macro_data;

    fakeregfile_128x64 u_macro (
        .rclk(macro_rclk),
        .ren_in(read_q),
        .raddr_in(read_address_q),
        .rdata_out(macro_data),
        .wclk(macro_wclk),
        .wen_in(write_q),
        .waddr_in(write_address_q),
        .wdata_in(write_data_q),
        .wmask_in({64{1'b1}})
    );

    // output register
    // The read data leave the macro late in the cycle, behind the clock gate and the access time,
    // so they are registered here before they cross the tile.
    always_ff @(posedge read_clk) begin
        if (macro_valid) begin
            read_data <= macro_data;
        end
    end

endmodule
