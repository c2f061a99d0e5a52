`timescale 1ps/1ps

module pv_rf_tile_tb;

    localparam int PERIOD = 834;
    localparam int RESET_CYCLES = 4;
    localparam int CYCLES = 6000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        read = 1'b0;
    logic [6:0]  read_address = '0;
    logic [63:0] read_data;
    logic        write = 1'b0;
    logic [6:0]  write_address = '0;
    logic [63:0] write_data = '0;

    pv_rf_tile dut (
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read_clk(clk),
        .read(read),
        .read_address(read_address),
        .read_data(read_data),
        .write_clk(clk),
        .write(write),
        .write_address(write_address),
        .write_data(write_data)
    );

    always #(PERIOD / 2) clk = ~clk;

    // rising edges at the macro's clock pins in the current cycle
    int read_edges = 0;
    int write_edges = 0;
    int idle_read_edges = 0;

    always @(posedge dut.u_macro.rclk) begin
        read_edges++;
    end

    always @(posedge dut.u_macro.wclk) begin
        write_edges++;
    end

    // reference contents and the reads in flight
    logic [63:0] memory [128];
    logic        written [128];
    logic [63:0] expected [$];
    int          due [$];
    int          address_of [$];

    initial begin
        int          seed;
        int          cycle;
        int          errors;
        int          reads;
        int          writes;
        int          checked;
        bit          corrupt;
        bit          read_due;
        bit          write_due;
        bit          gates_forced;
        int          last_write [128];
        logic [6:0]  address;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        corrupt = $test$plusargs("corrupt");
        void'($urandom(seed));
        for (int a = 0; a < 128; a++) begin
            written[a] = 1'b0;
            last_write[a] = -10;
        end

        errors = 0;
        reads = 0;
        writes = 0;
        checked = 0;
        read_due = 1'b0;
        write_due = 1'b0;
        gates_forced = 1'b1;

        for (cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            // The edge that has just passed opens a macro clock only for the request taken at the
            // edge before it, or while reset forces the gates open.
            if (read_edges != int'(read_due || gates_forced)) begin
                errors++;
                if (read_edges != 0 && !read_due) begin
                    idle_read_edges++;
                end
                if (errors <= 10) begin
                    $display("ERROR cycle %0d: %0d read clock edges at the macro, %0d expected", cycle,
                             read_edges, int'(read_due || gates_forced));
                end
            end
            if (write_edges != int'(write_due || gates_forced)) begin
                errors++;
                if (errors <= 10) begin
                    $display("ERROR cycle %0d: %0d write clock edges at the macro, %0d expected", cycle,
                             write_edges, int'(write_due || gates_forced));
                end
            end
            read_edges = 0;
            write_edges = 0;

            // read data, two edges after the request was taken
            while (due.size() != 0 && due[0] == cycle) begin
                if (read_data !== expected[0]) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("ERROR cycle %0d: read of word %0d gave %016x, expected %016x", cycle,
                                 address_of[0], read_data, expected[0]);
                    end
                end
                checked++;
                void'(due.pop_front());
                void'(expected.pop_front());
                void'(address_of.pop_front());
            end

            // the requests applied until now are taken at the coming edge
            read_due = read;
            write_due = write;

            // next requests: bursts and long idle stretches
            if (cycle == RESET_CYCLES) begin
                rst_n = 1'b1;
            end
            gates_forced = !rst_n;
            read = 1'b0;
            write = 1'b0;
            if (rst_n && (cycle / 200) % 3 != 2) begin
                if ($urandom_range(0, 2) == 0) begin
                    write = 1'b1;
                    write_address = 7'($urandom_range(0, 127));
                    write_data = {$urandom, $urandom};
                    memory[write_address] = write_data;
                    written[write_address] = 1'b1;
                    last_write[write_address] = cycle;
                    writes++;
                end
                address = 7'($urandom_range(0, 127));
                if ($urandom_range(0, 2) == 0 && written[address] && cycle - last_write[address] > 2) begin
                    read = 1'b1;
                    read_address = address;
                    expected.push_back(memory[address] ^ 64'(corrupt && reads == 100));
                    due.push_back(cycle + 3);
                    address_of.push_back(address);
                    reads++;
                end
            end
        end

        if (checked != reads - due.size()) begin
            errors++;
            $display("ERROR %0d reads checked of %0d", checked, reads - due.size());
        end
        if (reads < 500 || writes < 500) begin
            errors++;
            $display("ERROR too little traffic: %0d reads, %0d writes", reads, writes);
        end
        $display("%0d reads, %0d writes, %0d read clock edges while idle", reads, writes, idle_read_edges);
        if (errors != 0) begin
            $display("FAIL %0d errors", errors);
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
