module pv_sram_frame (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // registered access
    logic        access_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [63:0] write_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_q <= 1'b0;
        end else begin
            access_q <= access;
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            write_q <= write;
            address_q <= address;
        end
        if (access && write) begin
            write_data_q <= write_data;
        end
    end

    // macro clock
    logic gate_enable;
    logic macro_clk;

    assign gate_enable = access_q || !rst_n;

    pv_clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk(macro_clk),
        .ce_in(access_q),
        .we_in(write_q),
        .addr_in(address_q),
        .wd_in(write_data_q),
        .rd_out(read_data)
    );

endmodule
