// The string unit takes a string from both lanes as issues 0 to 29 on consecutive cycles, and imax
// is copied into the tile at the start of a step and held until the step's last result. The next
// start is at least 75 cycles after the last lane output of the step before, so at these ports
// imax changes only after lane_valid has been low for 48 cycles, which covers a string's
// reduction and update (at most 32 cycles after its last lane output).
module protocol (
    input logic        clk,
    input logic        lane_valid,
    input logic [8:0]  lane_tag,
    input logic [23:0] imax
);

    // cycles since the last lane output, held at 63
    logic [5:0]  quiet;
    logic [23:0] imax_last;
    logic        valid_last;
    logic [4:0]  issue_last;

    always_ff @(posedge clk) begin
        imax_last <= imax;
        valid_last <= lane_valid;
        issue_last <= lane_tag[4:0];
        if (lane_valid) begin
            quiet <= 6'd0;
        end else if (quiet != 6'd63) begin
            quiet <= quiet + 6'd1;
        end
    end

    always_comb begin
        if (quiet < 6'd48) begin
            assume (imax == imax_last);
        end
        if (lane_valid) begin
            assume (lane_tag[4:0] <= 5'd29);
        end
        if (lane_valid && lane_tag[4:0] != 5'd0) begin
            assume (valid_last && issue_last == lane_tag[4:0] - 5'd1);
        end
        if (valid_last && issue_last != 5'd29) begin
            assume (lane_valid && lane_tag[4:0] == issue_last + 5'd1);
        end
    end

endmodule
