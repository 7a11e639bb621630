// Software coefficient access, served in the addressed word's cycle of its pair's slot.
module coef_access #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   eng_clear,

    // Request, held until done
    input  logic                   coef_req,
    input  logic                   coef_we,
    input  logic [2:0]             coef_lane,
    input  logic [1:0]             coef_pair,
    input  logic [4:0]             coef_word,
    input  logic [23:0]            coef_wdata,
    output logic                   coef_done,
    output logic [23:0]            coef_rdata,

    // Schedule
    input  logic                   sweep_busy,
    input  logic                   next_running,
    input  logic [1:0]             next_slot,
    input  logic [4:0]             next_index,

    // Lanes
    input  logic [LANES-1:0][23:0] captured,
    output logic [LANES-1:0]       read_lane,       // read stage
    output logic [LANES-1:0]       write_lane,      // LMS stage
    output logic [23:0]            write_data
);

    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        BUSY,
        DONE
    } state_t;

    // REQUEST
    state_t      state_q;
    logic        write_q;
    logic [2:0]  lane_q;
    logic [1:0]  pair_q;
    logic [4:0]  word_q;
    logic [23:0] data_q;
    logic [3:0]  stage_q;        // read, capture, operand and LMS stage of the access
    logic        done_q;
    logic [23:0] rdata_q;

    logic        accept;
    logic        in_range;
    logic        hit;

    assign accept   = state_q == IDLE && coef_req && !sweep_busy;
    assign in_range = 32'(coef_lane) < LANES && coef_word < 5'd24;
    assign hit      = state_q == ARMED && next_running && next_slot == pair_q && next_index == word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            stage_q <= '0;
            done_q  <= 1'b0;
        end else if (eng_clear) begin
            state_q <= IDLE;
            stage_q <= '0;
            done_q  <= 1'b0;
        end else begin
            stage_q <= {stage_q[2:0], hit};
            done_q  <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (accept) begin
                        state_q <= in_range ? ARMED : DONE;
                        done_q  <= ~in_range;
                    end
                end
                ARMED: begin
                    if (hit) begin
                        state_q <= BUSY;
                    end
                end
                BUSY: begin
                    if ((!write_q && stage_q[2]) || (write_q && stage_q[3])) begin
                        state_q <= DONE;
                        done_q  <= 1'b1;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            lane_q  <= '0;
            pair_q  <= '0;
            word_q  <= '0;
            data_q  <= '0;
        end else if (accept) begin
            write_q <= coef_we;
            lane_q  <= coef_lane;
            pair_q  <= coef_pair;
            word_q  <= coef_word;
            data_q  <= coef_wdata;
        end
    end

    // READ DATA
    // The word is in the lane's capture register during the operand stage. An access outside the lanes reads 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= '0;
        end else if (accept && !in_range && !coef_we) begin
            rdata_q <= '0;
        end else if (state_q == BUSY && !write_q && stage_q[2]) begin
            rdata_q <= captured[lane_q[$clog2(LANES)-1:0]];
        end
    end

    assign coef_done  = done_q;
    assign coef_rdata = rdata_q;

    // LANE STROBES
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign read_lane[lane]  = stage_q[0] & ~write_q & (32'(lane_q) == lane);
        assign write_lane[lane] = stage_q[3] & write_q & (32'(lane_q) == lane);
    end

    assign write_data = data_q;

endmodule
