module pv_tile_seq (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   run_start,
    output logic                   busy,

    output logic                   state_read,
    output logic [6:0]             state_read_address,
    output logic                   op_read,
    output logic [6:0]             op_read_address,

    input  logic [62:0]            op_read_data,
    input  logic [3:0]             string_cold,
    output logic                   operand_valid,
    output pv_lane_pkg::lane_tag_t operand_tag,
    output logic                   operand_cold,
    output logic [1:0][62:0]       operand_op_word,
    output logic [1:0][1:0]        operand_scale,

    input  logic                   lane_done,
    input  logic [1:0]             lane_done_string,
    input  logic [4:0]             lane_done_issue,
    output logic                   state_write,
    output logic [6:0]             state_write_address,

    input  logic                   result_valid,
    input  logic [1:0]             result_string
);

    localparam int ISSUES = 30;
    localparam int MODULES = 80;
    localparam int READ_LAT = 3;

    // slot counters
    // Slots run in cycles 1 to 480 after the step port register, one pair q of string k in iteration j
    // per cycle. The pair reaches the lanes four cycles after its slot (three for the register file,
    // one for the operand registers), in cycle 120j + 30k + q + 5. The state word of the pair is read
    // in every slot, an operating-point word in the first two slots of every three.
    logic       slot_valid;
    logic [4:0] slot_issue;
    logic [1:0] slot_string;
    logic [1:0] slot_iteration;
    logic [1:0] slot_phase;
    logic [6:0] state_address;
    logic [6:0] op_address;
    logic       string_last;
    logic       iteration_last;
    logic       step_last;
    logic       op_fetch;

    assign string_last = slot_issue == 5'(ISSUES - 1);
    assign iteration_last = string_last && slot_string == 2'd3;
    assign step_last = slot_valid && iteration_last && slot_iteration == 2'd3;
    assign op_fetch = slot_phase != 2'd2;

    // Every counter is back at zero after the last slot of a step, so a start only sets slot_valid.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (run_start) begin
            slot_valid <= 1'b1;
        end else if (step_last) begin
            slot_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_issue <= '0;
            slot_string <= '0;
            slot_iteration <= '0;
            slot_phase <= '0;
            state_address <= '0;
            op_address <= '0;
        end else if (slot_valid) begin
            slot_issue <= string_last ? 5'd0 : slot_issue + 5'd1;
            slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
            state_address <= iteration_last ? 7'd0 : state_address + 7'd1;
            if (string_last) begin
                slot_string <= slot_string + 2'd1;
            end
            if (iteration_last) begin
                slot_iteration <= slot_iteration + 2'd1;
            end
            if (op_fetch) begin
                op_address <= (op_address == 7'(MODULES - 1)) ? 7'd0 : op_address + 7'd1;
            end
        end
    end

    assign state_read = slot_valid;
    assign state_read_address = state_address;
    assign op_read = slot_valid && op_fetch;
    assign op_read_address = op_address;

    // read pipeline
    logic [READ_LAT:1]      read_valid;
    logic [READ_LAT:1][1:0] read_string;
    logic [READ_LAT:1][1:0] read_iteration;
    logic [READ_LAT:1][4:0] read_issue;
    logic [READ_LAT:1][1:0] read_phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[READ_LAT-1:1], slot_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid) begin
            read_string[1] <= slot_string;
            read_iteration[1] <= slot_iteration;
            read_issue[1] <= slot_issue;
            read_phase[1] <= slot_phase;
        end
        for (int s = 2; s <= READ_LAT; s++) begin
            if (read_valid[s-1]) begin
                read_string[s] <= read_string[s-1];
                read_iteration[s] <= read_iteration[s-1];
                read_issue[s] <= read_issue[s-1];
                read_phase[s] <= read_phase[s-1];
            end
        end
    end

    assign operand_valid = read_valid[READ_LAT];
    assign operand_cold = string_cold[read_string[READ_LAT]];

    always_comb begin
        operand_tag.string_index = read_string[READ_LAT];
        operand_tag.iteration = read_iteration[READ_LAT];
        operand_tag.issue = read_issue[READ_LAT];
    end

    // operating-point words
    // Substrings 2q and 2q+1 belong to modules 2q/3 and (2q+1)/3. In phase q mod 3 = 0 both lanes
    // take the word just read, in phase 1 lane 0 still takes the word before it, and in phase 2 both
    // take the word read in phase 1, which is held here. Each module word is read once.
    logic [1:0]  operand_phase;
    logic [62:0] held_word;

    assign operand_phase = read_phase[READ_LAT];

    always_ff @(posedge clk) begin
        if (operand_valid && operand_phase != 2'd2) begin
            held_word <= op_read_data;
        end
    end

    assign operand_op_word[0] = (operand_phase == 2'd0) ? op_read_data : held_word;
    assign operand_op_word[1] = (operand_phase == 2'd2) ? held_word : op_read_data;

    // photocurrent scale, substring index mod 3
    always_comb begin
        case (operand_phase)
            2'd0: operand_scale = {2'd1, 2'd0};
            2'd1: operand_scale = {2'd0, 2'd2};
            default: operand_scale = {2'd2, 2'd1};
        endcase
    end

    // write-back address, word 30k + q
    logic [6:0] string_base;

    always_comb begin
        case (lane_done_string)
            2'd0: string_base = 7'd0;
            2'd1: string_base = 7'd30;
            2'd2: string_base = 7'd60;
            default: string_base = 7'd90;
        endcase
    end

    assign state_write = lane_done;
    assign state_write_address = string_base + {2'b00, lane_done_issue};

    // busy until string 3 has reported
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (run_start) begin
            busy <= 1'b1;
        end else if (result_valid && result_string == 2'd3) begin
            busy <= 1'b0;
        end
    end

endmodule
