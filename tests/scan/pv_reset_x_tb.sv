`timescale 1ps/1ps

module pv_reset_x_tb #(
    parameter int CLK_PERIOD_PS = 833,
    parameter int RG_PERIOD_PS = 10000,
    parameter int CORE_RESET_CYCLES = 32,
    parameter int RING_RESET_CYCLES = 4,
    parameter int CYCLES = 1000
);

    localparam int REPORTED = 5;

    logic          clk = 1'b0;
    logic          rg_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          rg_rst_n = 1'b0;
    logic          lk_in_ready;
    logic          lk_out_valid;
    logic [383:0]  lk_out_data;
    logic          fs_tready;
    logic          rg_out_valid;
    logic [15:0]   rg_out_data;
    logic [143:0]  scan_out;

    // every input idle, the result sink ready
    pv_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .lk_in_valid(1'b0),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(192'd0),
        .lk_out_valid(lk_out_valid),
        .lk_out_ready(1'b1),
        .lk_out_data(lk_out_data),
        .fs_tvalid(1'b0),
        .fs_tready(fs_tready),
        .fs_tdata(64'd0),
        .fs_tlast(1'b0),
        .rg_clk(rg_clk),
        .rg_rst_n(rg_rst_n),
        .rg_in_valid(1'b0),
        .rg_in_data(16'd0),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .scan_en(1'b0),
        .scan_in(144'd0),
        .scan_out(scan_out)
    );

    // which outputs are checked, from the release of the reset behind them
    bit core_checked = 1'b0;
    bit ring_checked = 1'b0;
    int core_edges = 0;
    int ring_edges = 0;
    int unknown = 0;
    int high [string];

    task automatic check(string port, logic value, string clock, int edge_count);
        if ($isunknown(value)) begin
            if (unknown < REPORTED) begin
                $display("%s is %b at %s edge %0d (%0d ps)", port, value, clock, edge_count, $time);
            end
            unknown++;
        end else if (value) begin
            high[port]++;
        end
    endtask

    // Outputs are sampled 1 ps before each rising edge, the value that the edge takes. The other
    // inputs change a quarter period after a rising edge.
    initial begin
        forever begin
            #(CLK_PERIOD_PS / 2 - 1);
            if (core_checked) begin
                check("lk_in_ready", lk_in_ready, "clk", core_edges + 1);
                check("lk_out_valid", lk_out_valid, "clk", core_edges + 1);
                check("fs_tready", fs_tready, "clk", core_edges + 1);
            end
            #1;
            clk = 1'b1;
            core_edges++;
            #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2);
            clk = 1'b0;
        end
    end

    // the ring clock starts out of phase with clk
    initial begin
        #(RG_PERIOD_PS / 3);
        forever begin
            #(RG_PERIOD_PS / 2 - 1);
            if (ring_checked) begin
                check("rg_out_valid", rg_out_valid, "rg_clk", ring_edges + 1);
            end
            #1;
            rg_clk = 1'b1;
            ring_edges++;
            #(RG_PERIOD_PS - RG_PERIOD_PS / 2);
            rg_clk = 1'b0;
        end
    end

    task automatic core_reset();
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD_PS / 4);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset();
        rg_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge rg_clk);
        #(RG_PERIOD_PS / 4);
        rg_rst_n = 1'b1;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge clk);
        #(CLK_PERIOD_PS / 4);
    endtask

    string scenario;

    // Power-up: both resets from time 0, each checked from its release on. A reset alone from power-up
    // would leave the other side's state unknown, so the lone resets follow in a running engine.
    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "both";
        end
        if (scenario != "both" && scenario != "core" && scenario != "ring") begin
            $fatal(1, "unknown scenario %s", scenario);
        end
        fork
            begin
                core_reset();
                core_checked = 1'b1;
            end
            begin
                ring_reset();
                ring_checked = 1'b1;
            end
        join
        idle(CYCLES);

        // the second reset, while the checks go on
        if (scenario == "both") begin
            fork
                core_reset();
                begin
                    @(posedge rg_clk);
                    #(RG_PERIOD_PS / 4);
                    ring_reset();
                end
            join
        end else if (scenario == "core") begin
            core_reset();
        end else begin
            @(posedge rg_clk);
            #(RG_PERIOD_PS / 4);
            ring_reset();
        end
        idle(CYCLES);

        $display("reset x: scenario %s, %0d clk and %0d rg_clk edges, %0d unknown",
                 scenario, core_edges, ring_edges, unknown);
        foreach (high[port]) begin
            $display("reset x: %s high at %0d edges", port, high[port]);
        end
        if (unknown != 0) begin
            $fatal(1, "control outputs unknown after reset");
        end
        $finish;
    end

endmodule
