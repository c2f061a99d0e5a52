`timescale 1ns / 1ps

module pv_ring_tb;

    localparam logic [3:0] NODE = 4'd3;
    localparam int STATUS = 10'h200;

    logic rg_clk = 1'b0;
    always #5 rg_clk = ~rg_clk;

    int errors = 0;
    int checks = 0;
    bit corrupt;

    // ring node with the core side driven by the bench
    logic        rg_rst_n;
    logic        rg_in_valid;
    logic [15:0] rg_in_data;
    logic        rg_out_valid;
    logic [15:0] rg_out_data;
    logic        transfer_request;
    logic        load_grant;
    logic        core_ack;
    logic        core_load_request;
    logic [4:0]  core_status;

    logic        rg_scan_en;
    logic [7:0]  held_address;
    logic [23:0] held_data;

    pv_ring #(.NODE_ID(NODE)) dut (
        .rg_clk(rg_clk),
        .rg_rst_n(rg_rst_n),
        .scan_en(rg_scan_en),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .transfer_request(transfer_request),
        .load_grant(load_grant),
        .core_ack(core_ack),
        .core_load_request(core_load_request),
        .core_status(core_status),
        .held_address(held_address),
        .held_data(held_data)
    );

    // reference register sets
    logic [23:0] write_set [1024];
    logic [23:0] held_set [1024];
    bit          pending;

    function automatic int width_of(int address);
        if (address < 'h080) begin
            return (address % 16 < 11) ? 24 : 0;
        end
        if (address < 'h0A0) begin
            return 4;
        end
        if (address == 'h0A0) begin
            return 8;
        end
        if (address <= 'h0A8) begin
            return 24;
        end
        return 0;
    endfunction

    // the core's read port is combinational, so each address settles within a picosecond
    task automatic held_port(input int address, output logic [23:0] value);
        held_address = 8'(address);
        #0.001;
        value = held_data;
    endtask

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("FAIL %s (time %0t)", what, $time);
        end
    endtask

    // every word leaves one cycle after it enters, changed only where the node owns it;
    // the bench drives its inputs a little after each edge
    logic        expect_valid [$];
    logic [15:0] expect_word [$];
    logic [15:0] expect_mask [$];
    bit          in_reset;

    always @(posedge rg_clk) begin
        if (expect_valid.size() > 0) begin
            logic        valid;
            logic [15:0] word;
            logic [15:0] mask;
            valid = expect_valid.pop_front();
            word = expect_word.pop_front();
            mask = expect_mask.pop_front();
            #0.5;
            check(rg_out_valid === valid, $sformatf("output valid %b, expected %b", rg_out_valid, valid));
            if (valid) begin
                check((rg_out_data & mask) === (word & mask),
                    $sformatf("output word %h, expected %h under mask %h", rg_out_data, word, mask));
            end
        end
    end

    task automatic send(input logic valid, input logic [15:0] word, input logic [15:0] out_word,
                        input logic [15:0] out_mask);
        rg_in_valid = valid;
        rg_in_data = word;
        expect_valid.push_back(valid && !in_reset);
        expect_word.push_back(out_word);
        expect_mask.push_back(out_mask);
        @(posedge rg_clk);
        #1;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            send(1'b0, 16'hxxxx, 16'h0, 16'h0);
        end
    endtask

    task automatic packet(input logic [3:0] node, input logic [1:0] op, input logic [9:0] address,
                          input logic [31:0] data, input logic [31:0] reply, input logic [31:0] reply_mask);
        send(1'b1, {node, op, address}, {node, op, address}, 16'hFFFF);
        send(1'b1, data[31:16], reply[31:16], reply_mask[31:16]);
        send(1'b1, data[15:0], reply[15:0], reply_mask[15:0]);
    endtask

    task automatic write(input int address, input logic [31:0] data);
        packet(NODE, 2'd1, 10'(address), data, data, 32'hFFFF_FFFF);
        if (width_of(address) > 0) begin
            write_set[address] = data[23:0] & ((24'h1 << width_of(address)) - 24'h1);
        end
    endtask

    task automatic read(input int address, input logic [31:0] value);
        logic [31:0] expect_value;
        expect_value = corrupt && address == 'h005 ? value ^ 32'h1 : value;
        packet(NODE, 2'd2, 10'(address), 32'h5A5A_A5A5, expect_value, 32'hFFFF_FFFF);
    endtask

    task automatic read_status(input logic [31:0] value, input logic [31:0] mask);
        packet(NODE, 2'd2, 10'(STATUS), 32'h0, value, mask);
    endtask

    task automatic commit(input bit accept);
        packet(NODE, 2'd3, 10'h0, 32'h1234_5678, {16'h1234, 15'd0, accept}, 32'hFFFF_FFFF);
        if (accept) begin
            for (int a = 0; a < 1024; a++) begin
                held_set[a] = write_set[a];
            end
        end
    endtask

    task automatic flush();
        idle(3);
    endtask

    task automatic check_held(input string when);
        int bad;
        bad = 0;
        for (int a = 0; a < 256; a++) begin
            logic [23:0] value;
            held_port(a, value);
            if (value !== (width_of(a) > 0 ? held_set[a] : 24'd0)) begin
                bad++;
            end
        end
        check(bad == 0, $sformatf("held set read port after %s (%0d registers differ)", when, bad));
    endtask

    task automatic read_all(input string when);
        for (int a = 0; a < 'h0B0; a++) begin
            read(a, {8'd0, width_of(a) > 0 ? write_set[a] : 24'd0});
            read('h100 + a, {8'd0, width_of(a) > 0 ? held_set[a] : 24'd0});
        end
        flush();
        check_held(when);
    endtask

    task automatic write_random(input int count);
        for (int i = 0; i < count; i++) begin
            int address;
            address = $urandom_range(0, 'h0AF);
            write(address, $urandom());
        end
    endtask

    task automatic ring_reset(input int cycles);
        rg_rst_n = 1'b0;
        in_reset = 1'b1;
        for (int i = 0; i < cycles; i++) begin
            send(1'b1, 16'hFFFF, 16'h0, 16'h0);
        end
        rg_rst_n = 1'b1;
        in_reset = 1'b0;
        for (int a = 0; a < 1024; a++) begin
            write_set[a] = 24'd0;
        end
    endtask

    // the core side moves a level and the ring sees it within three cycles
    task automatic core_levels(input logic ack, input logic load, input logic [4:0] status);
        core_ack = ack;
        core_load_request = load;
        core_status = status;
        idle(4);
    endtask

    localparam logic [4:0] READY = 5'b00100;

    // A status read and, with no idle cycle, a commit right behind it, as a host polls. A commit must be
    // accepted whenever the read showed pending clear and ready, and an accepted one copies the write set.
    int pair_refusals;

    task automatic status_commit_pair(output bit accepted);
        logic [15:0] status;
        packet(NODE, 2'd2, 10'(STATUS), 32'h0, 32'h0, 32'h0);
        status = rg_out_data;
        packet(NODE, 2'd3, 10'h0, 32'h0, 32'h0, 32'h0);
        accepted = rg_out_data == 16'd1;
        if (!status[0] && status[4] && !accepted) begin
            pair_refusals++;
        end
        check(status[0] || !status[4] || accepted,
            $sformatf("commit refused right after a status read %h that shows pending clear", status));
        if (accepted) begin
            for (int a = 0; a < 1024; a++) begin
                held_set[a] = write_set[a];
            end
        end
    endtask

    // pairs back to back, a given number of them or until one is accepted
    task automatic poll(input int pairs, input bit until_accepted);
        bit accepted;
        accepted = 1'b0;
        for (int i = 0; i < pairs && !(until_accepted && accepted); i++) begin
            status_commit_pair(accepted);
            check(until_accepted || !accepted, "commit accepted while a level of the handshake is high");
        end
        check(!until_accepted || accepted, $sformatf("a commit accepted within %0d pairs", pairs));
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        for (int a = 0; a < 1024; a++) begin
            write_set[a] = 24'd0;
            held_set[a] = 24'd0;
        end
        rg_in_valid = 1'b0;
        rg_in_data = 16'h0;
        rg_scan_en = 1'b0;
        held_address = 8'h00;
        core_ack = 1'b0;
        core_load_request = 1'b0;
        core_status = 5'b00000;
        rg_rst_n = 1'b0;
        in_reset = 1'b1;

        // reset with the core in reset too clears everything
        ring_reset(4);
        idle(2);
        check(transfer_request === 1'b0 && load_grant === 1'b0, "handshake levels after reset");
        check_held("power-up reset");
        core_levels(1'b0, 1'b0, READY);

        // foreign packets and idle words
        for (int i = 0; i < 40; i++) begin
            logic [3:0]  node;
            logic [31:0] data;
            node = 4'($urandom_range(0, 15));
            if (node == NODE) begin
                node = 4'd9;
            end
            data = $urandom();
            packet(node, 2'($urandom_range(0, 3)), 10'($urandom()), data, data, 32'hFFFF_FFFF);
            if (i % 3 == 0) begin
                idle($urandom_range(1, 3));
            end
        end

        // nop packets to this node pass unchanged
        packet(NODE, 2'd0, 10'h005, 32'hCAFE_F00D, 32'hCAFE_F00D, 32'hFFFF_FFFF);

        // write and read back every register, unmapped ones read zero
        write_random(300);
        for (int a = 0; a < 'h0B0; a++) begin
            write(a, $urandom());
        end
        write('h0C3, 32'hFFFF_FFFF);
        write('h100, 32'hFFFF_FFFF);
        write('h200, 32'hFFFF_FFFF);
        read_all("writes");

        // commit accepted, then refused while pending
        read_status(32'h0000_0010, 32'hFFFF_FFFF);
        commit(1'b1);
        flush();
        check(transfer_request === 1'b1, "request raised by the commit");
        check_held("commit");
        write_random(20);
        commit(1'b0);
        read_status(32'h0000_0013, 32'h0000_0013);
        read_all("refused commit");

        // the core takes the transfer: load request, grant, acknowledge
        core_levels(1'b0, 1'b1, READY);
        check(load_grant === 1'b1, "grant follows the load request");
        commit(1'b0);
        core_levels(1'b1, 1'b1, READY);
        check(transfer_request === 1'b0, "request dropped on the acknowledgement");
        read_status(32'h0000_0003, 32'h0000_0003);
        commit(1'b0);
        core_levels(1'b0, 1'b0, READY);
        check(load_grant === 1'b0, "grant follows the load request down");
        read_status(32'h0000_0012, 32'hFFFF_FFFF);
        write_random(20);
        commit(1'b1);
        read_status(32'h0000_0011, 32'hFFFF_FFFF);
        core_levels(1'b1, 1'b1, READY);
        core_levels(1'b0, 1'b0, READY);

        // commits are refused while the core is not ready
        core_levels(1'b0, 1'b0, 5'b00000);
        write_random(10);
        commit(1'b0);
        core_levels(1'b0, 1'b0, 5'b11111);
        read_status(32'h0000_007E, 32'hFFFF_FFFF);
        commit(1'b1);
        core_levels(1'b1, 1'b1, 5'b11111);
        core_levels(1'b0, 1'b0, READY);

        // step_late alone
        core_levels(1'b0, 1'b0, 5'b10100);
        read_status(32'h0000_0050, 32'hFFFF_FFFF);
        core_levels(1'b0, 1'b0, READY);


        // status bit 0 shows every level that refuses a commit: a host that polls with a status read and a
        // commit right behind it across each change of the levels, as a transfer and an initialization make
        // them, has its first commit after a read showing pending clear accepted
        write_random(20);
        commit(1'b1);
        core_load_request = 1'b1;
        poll(3, 1'b0);
        core_ack = 1'b1;
        poll(3, 1'b0);
        check(transfer_request === 1'b0, "request dropped on the acknowledgement while polled");
        write_random(20);
        core_ack = 1'b0;
        core_load_request = 1'b0;
        poll(10, 1'b1);
        check(transfer_request === 1'b1, "polled commit raises the request");
        check_held("polled commit after a transfer");
        core_levels(1'b0, 1'b1, READY);
        core_levels(1'b1, 1'b1, READY);
        core_levels(1'b0, 1'b0, READY);
        core_levels(1'b0, 1'b0, 5'b00000);
        write_random(20);
        core_load_request = 1'b1;
        poll(3, 1'b0);
        core_status = READY;
        poll(3, 1'b0);
        core_load_request = 1'b0;
        poll(10, 1'b1);
        check_held("polled commit after an initialization");
        core_levels(1'b0, 1'b1, READY);
        core_levels(1'b1, 1'b1, READY);
        core_levels(1'b0, 1'b0, READY);
        $display("status poll: %0d commits refused after a read that showed pending clear", pair_refusals);

        // ring reset with no transfer pending clears the write set and the held set
        write_random(30);
        ring_reset(4);
        for (int a = 0; a < 1024; a++) begin
            held_set[a] = 24'd0;
        end
        read_all("reset with nothing pending");

        // ring reset with a transfer pending keeps the held set and the request
        write_random(60);
        commit(1'b1);
        flush();
        ring_reset(5);
        check(transfer_request === 1'b1, "pending request survives the ring reset");
        read_all("reset while pending");
        read_status(32'h0000_0011, 32'hFFFF_FFFF);
        core_levels(1'b0, 1'b1, READY);
        ring_reset(4);
        core_levels(1'b1, 1'b1, READY);
        check(transfer_request === 1'b0, "request completes after the ring reset");
        core_levels(1'b0, 1'b0, READY);
        read_all("transfer completed through a reset");

        // the core reading while the ring resets keeps the held set
        write_random(20);
        commit(1'b1);
        core_levels(1'b0, 1'b1, READY);
        core_levels(1'b1, 1'b1, READY);
        ring_reset(6);
        check(load_grant === 1'b0, "grant low in reset");
        read_all("reset while the core reads");
        core_levels(1'b0, 1'b0, READY);

        // both resets: the core in reset drives every level low
        write_random(40);
        commit(1'b1);
        core_levels(1'b0, 1'b0, 5'b00000);
        ring_reset(4);
        check(transfer_request === 1'b0, "both resets drop the request");
        for (int a = 0; a < 1024; a++) begin
            held_set[a] = 24'd0;
        end
        read_all("both resets");
        core_levels(1'b0, 1'b0, READY);

        // an access in the first cycle after reset
        write_random(10);
        rg_rst_n = 1'b0;
        in_reset = 1'b1;
        send(1'b1, 16'h1111, 16'h0, 16'h0);
        send(1'b1, 16'h2222, 16'h0, 16'h0);
        send(1'b1, 16'h3333, 16'h0, 16'h0);
        send(1'b1, 16'h4444, 16'h0, 16'h0);
        rg_rst_n = 1'b1;
        in_reset = 1'b0;
        for (int a = 0; a < 1024; a++) begin
            write_set[a] = 24'd0;
        end
        write('h0A3, 32'h00AB_CDEF);
        read('h0A3, 32'h00AB_CDEF);
        read('h005, 32'h0);
        packet(4'd7, 2'd1, 10'h0A3, 32'h1, 32'h1, 32'hFFFF_FFFF);
        flush();

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
