// =============================================================================
// rpd_fit.v : neighborhood weighted mean with an iterative divider
// =============================================================================

module rpd_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        weight_valid,
    input  wire [15:0] weight,
    input  wire [5:0]  weight_offset,
    input  wire        divide,
    input  wire [13:0] peak_index,
    output reg         done,
    output reg  [12:0] pitch_measure,
    output reg  [10:0] roll_measure,
    output reg  [13:0] height_measure
);

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_ACCUMULATE = 3'd1;
    localparam [2:0] STATE_LOAD       = 3'd2;
    localparam [2:0] STATE_STEP       = 3'd3;
    localparam [2:0] STATE_STORE      = 3'd4;

    localparam [1:0] AXIS_PITCH  = 2'd0;
    localparam [1:0] AXIS_ROLL   = 2'd1;
    localparam [1:0] AXIS_HEIGHT = 2'd2;

    // Sequence
    reg  [2:0] state;
    reg  [1:0] axis;
    reg  [3:0] step_count;
    wire       busy = (state != STATE_IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE:       if (start)                state <= STATE_ACCUMULATE;
                STATE_ACCUMULATE: if (divide)               state <= STATE_LOAD;
                STATE_LOAD:                                 state <= STATE_STEP;
                STATE_STEP:       if (step_count == 4'd8)   state <= STATE_STORE;
                STATE_STORE:      if (axis == AXIS_HEIGHT)  state <= STATE_IDLE;
                                  else                      state <= STATE_LOAD;
                default:                                    state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (state == STATE_STORE) & (axis == AXIS_HEIGHT);
        end
    end

    // Gated group
    wire gated_clk;

    rpd_clock_gate u_gate (
        .clk       (clk),
        .enable    (start | busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            axis <= AXIS_PITCH;
        end else if (state == STATE_ACCUMULATE) begin
            axis <= AXIS_PITCH;
        end else if (state == STATE_STORE) begin
            axis <= axis + 2'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_count <= 4'd0;
        end else if (state == STATE_LOAD) begin
            step_count <= 4'd0;
        end else if (state == STATE_STEP) begin
            step_count <= step_count + 4'd1;
        end
    end

    // Weight sums
    // S is at most 27 * 65535 and each signed sum at most 9 * 65535 in
    // magnitude, so 21 bits hold them all.
    reg  [20:0] sum_weight;
    reg  [20:0] sum_pitch;
    reg  [20:0] sum_roll;
    reg  [20:0] sum_height;

    wire [20:0] weight_positive = {5'd0, weight};
    wire [20:0] weight_negative = 21'd0 - weight_positive;

    wire [20:0] term_pitch  = weight_offset[5] ? weight_negative : (weight_offset[4] ? weight_positive : 21'd0);
    wire [20:0] term_roll   = weight_offset[3] ? weight_negative : (weight_offset[2] ? weight_positive : 21'd0);
    wire [20:0] term_height = weight_offset[1] ? weight_negative : (weight_offset[0] ? weight_positive : 21'd0);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_weight <= 21'd0;
            sum_pitch  <= 21'd0;
            sum_roll   <= 21'd0;
            sum_height <= 21'd0;
        end else if (start) begin
            sum_weight <= 21'd0;
            sum_pitch  <= 21'd0;
            sum_roll   <= 21'd0;
            sum_height <= 21'd0;
        end else if (weight_valid & (state == STATE_ACCUMULATE)) begin
            sum_weight <= sum_weight + weight_positive;
            sum_pitch  <= sum_pitch  + term_pitch;
            sum_roll   <= sum_roll   + term_roll;
            sum_height <= sum_height + term_height;
        end
    end

    // Divider
    // q = floor(|x| * 256 / S) has at most 9 bits because |x| <= S, so the
    // division starts from |x| >> 1, which is below S, and shifts in the last
    // bit of |x| and then eight zeros. It is non-restoring: a negative partial
    // remainder is kept and S is added in the next step, so no mux follows
    // the adder, and the quotient bits equal those of restoring division.
    reg  [21:0] remainder;
    reg  [8:0]  quotient;
    reg         negative;
    reg         numerator_lsb;

    wire [20:0] dividend = (axis == AXIS_PITCH) ? sum_pitch :
                           (axis == AXIS_ROLL)  ? sum_roll  : sum_height;
    wire [20:0] magnitude = dividend[20] ? (21'd0 - dividend) : dividend;

    wire        subtract   = ~remainder[21];
    wire        shifted_in = (step_count == 4'd0) & numerator_lsb;
    wire [21:0] trial      = {remainder[20:0], shifted_in};
    wire [21:0] divisor    = {1'b0, sum_weight} ^ {22{subtract}};
    wire [21:0] partial    = trial + divisor + {21'd0, subtract};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder     <= 22'd0;
            quotient      <= 9'd0;
            negative      <= 1'b0;
            numerator_lsb <= 1'b0;
        end else if (state == STATE_LOAD) begin
            remainder     <= {2'b00, magnitude[20:1]};
            quotient      <= 9'd0;
            negative      <= dividend[20];
            numerator_lsb <= magnitude[0];
        end else if (state == STATE_STEP) begin
            remainder     <= partial;
            quotient      <= {quotient[7:0], ~partial[21]};
        end
    end

    // Measurement
    // coordinate * 256 + sign(x) * q, as one add with the sign as carry in.
    reg [5:0] coordinate;

    always @(*) begin
        case (axis)
            AXIS_PITCH: coordinate = {1'b0, peak_index[13:9]};
            AXIS_ROLL:  coordinate = {3'd0, peak_index[8:6]};
            default:    coordinate = peak_index[5:0];
        endcase
    end

    wire [13:0] signed_quotient = {5'd0, quotient} ^ {14{negative}};
    wire [13:0] measurement     = {coordinate, 8'd0} + signed_quotient + {13'd0, negative};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pitch_measure  <= 13'd0;
            roll_measure   <= 11'd0;
            height_measure <= 14'd0;
        end else if (state == STATE_STORE) begin
            case (axis)
                AXIS_PITCH: pitch_measure  <= measurement[12:0];
                AXIS_ROLL:  roll_measure   <= measurement[10:0];
                default:    height_measure <= measurement;
            endcase
        end
    end

endmodule
