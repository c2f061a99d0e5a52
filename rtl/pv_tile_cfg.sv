module pv_tile_cfg (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  cfg_valid,
    input  logic [4:0]            cfg_addr,
    input  logic [23:0]           cfg_data,

    input  logic                  run_start,

    output logic                  tile_enable,
    output logic                  tile_enable_next,
    output logic                  cold_start,

    output logic [3:0][23:0]      rs,
    output logic [3:0][23:0]      gsh,
    output logic [3:0][2:0][23:0] scale,
    output logic [3:0][23:0]      vmax,

    output logic [3:0]            string_enable,
    output logic [23:0]           imax,
    output logic [23:0]           dimax,
    output logic [23:0]           gceil
);

    localparam logic [2:0] FIELD_ENABLE = 3'd0;
    localparam logic [2:0] FIELD_RS = 3'd1;
    localparam logic [2:0] FIELD_GSH = 3'd2;
    localparam logic [2:0] FIELD_SCALE0 = 3'd3;
    localparam logic [2:0] FIELD_SCALE1 = 3'd4;
    localparam logic [2:0] FIELD_SCALE2 = 3'd5;
    localparam logic [2:0] FIELD_VMAX = 3'd6;
    localparam logic [2:0] FIELD_TILE = 3'd7;

    localparam logic [4:0] ADDR_IMAX = 5'd7;
    localparam logic [4:0] ADDR_DIMAX = 5'd15;
    localparam logic [4:0] ADDR_GCEIL = 5'd23;
    localparam logic [4:0] ADDR_CONTROL = 5'd31;

    // port registers
    logic        write_valid;
    logic [4:0]  write_address;
    logic [23:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            write_address <= cfg_addr;
            write_data <= cfg_data;
        end
    end

    // string registers
    logic [1:0] write_string;
    logic [2:0] write_field;
    logic [3:0] enable_written;

    assign write_string = write_address[4:3];
    assign write_field = write_address[2:0];

    for (genvar k = 0; k < 4; k++) begin : g_string
        logic selected;

        assign selected = write_valid && write_string == 2'(k);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                enable_written[k] <= 1'b0;
                rs[k] <= '0;
                gsh[k] <= '0;
                scale[k] <= '0;
                vmax[k] <= '0;
            end else if (selected) begin
                case (write_field)
                    FIELD_ENABLE: enable_written[k] <= write_data[0];
                    FIELD_RS: rs[k] <= write_data;
                    FIELD_GSH: gsh[k] <= write_data;
                    FIELD_SCALE0: scale[k][0] <= write_data;
                    FIELD_SCALE1: scale[k][1] <= write_data;
                    FIELD_SCALE2: scale[k][2] <= write_data;
                    FIELD_VMAX: vmax[k] <= write_data;
                    FIELD_TILE: ;
                endcase
            end
        end
    end

    // tile registers
    logic [23:0] imax_written;
    logic [23:0] dimax_written;
    logic [23:0] gceil_written;
    logic        cold_pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            imax_written <= '0;
            dimax_written <= '0;
            gceil_written <= '0;
        end else if (write_valid) begin
            if (write_address == ADDR_IMAX) begin
                imax_written <= write_data;
            end
            if (write_address == ADDR_DIMAX) begin
                dimax_written <= write_data;
            end
            if (write_address == ADDR_GCEIL) begin
                gceil_written <= write_data;
            end
        end
    end

    logic control_write;

    assign control_write = write_valid && write_address == ADDR_CONTROL;
    assign tile_enable_next = control_write ? write_data[0] : tile_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_enable <= 1'b0;
            cold_pending <= 1'b0;
            cold_start <= 1'b0;
        end else begin
            tile_enable <= tile_enable_next;
            if (control_write && write_data[1]) begin
                cold_pending <= 1'b1;
            end else if (run_start) begin
                cold_pending <= 1'b0;
            end
            cold_start <= run_start && cold_pending;
        end
    end

    // step copies
    // The string unit reads these until the last result, after the writes for the next step may have
    // arrived, so they are copied at the start of each step. The lanes take the string registers
    // directly, the last time in cycle 483 of a step, before any such write.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            string_enable <= 4'd0;
        end else if (run_start) begin
            string_enable <= enable_written;
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            imax <= imax_written;
            dimax <= dimax_written;
            gceil <= gceil_written;
        end
    end

endmodule
