module rbf_chan_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bus_write,
    input  logic [3:0]  bus_address,
    input  logic [15:0] bus_data,
    input  logic        copy,
    output logic [15:0] read_data,
    output logic [40:0] start_position,
    output logic [28:0] start_rate,
    output logic [31:0] acceleration,
    output logic [15:0] steer0,
    output logic [15:0] steer1,
    output logic [7:0]  weight,
    output logic [12:0] aperture
);

    localparam int WORDS = 11;

    logic        write;
    logic [3:0]  address;
    logic [15:0] data;
    logic [WORDS-1:0] word_clk;
    logic        active_clk;

    logic [15:0] position_low;
    logic [15:0] position_middle;
    logic [8:0]  position_high;
    logic [15:0] rate_low;
    logic [12:0] rate_high;
    logic [15:0] acceleration_low;
    logic [15:0] acceleration_high;
    logic [15:0] shadow_steer0;
    logic [15:0] shadow_steer1;
    logic [7:0]  shadow_weight;
    logic [12:0] shadow_aperture;

    // bus stage at the channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
        end else begin
            write <= bus_write;
        end
    end

    always_ff @(posedge clk) begin
        address <= bus_address;
        data <= bus_data;
    end

    // one clock gate per shadow word, one for the active bank. The gates also open while reset
    // is held, so the banks take their reset values in models that act only on clock edges.
    for (genvar i = 0; i < WORDS; i++) begin : gen_word
        rbf_clock_gate u_gate (
            .clk(clk),
            .enable((write && address == 4'(i)) || !rst_n),
            .scan_en(scan_en),
            .gated_clk(word_clk[i])
        );
    end

    rbf_clock_gate u_active_gate (
        .clk(clk),
        .enable(copy || !rst_n),
        .scan_en(scan_en),
        .gated_clk(active_clk)
    );

    // shadow words
    always_ff @(posedge word_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            position_low <= '0;
        end else begin
            position_low <= data;
        end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            position_middle <= '0;
        end else begin
            position_middle <= data;
        end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            position_high <= '0;
        end else begin
            position_high <= data[8:0];
        end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            rate_low <= '0;
        end else begin
            rate_low <= data;
        end
    end

    always_ff @(posedge word_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            rate_high <= '0;
        end else begin
            rate_high <= data[12:0];
        end
    end

    always_ff @(posedge word_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            acceleration_low <= '0;
        end else begin
            acceleration_low <= data;
        end
    end

    always_ff @(posedge word_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            acceleration_high <= '0;
        end else begin
            acceleration_high <= data;
        end
    end

    always_ff @(posedge word_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_steer0 <= '0;
        end else begin
            shadow_steer0 <= data;
        end
    end

    always_ff @(posedge word_clk[8] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_steer1 <= '0;
        end else begin
            shadow_steer1 <= data;
        end
    end

    always_ff @(posedge word_clk[9] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_weight <= '0;
        end else begin
            shadow_weight <= data[7:0];
        end
    end

    always_ff @(posedge word_clk[10] or negedge rst_n) begin
        if (!rst_n) begin
            shadow_aperture <= '0;
        end else begin
            shadow_aperture <= data[12:0];
        end
    end

    // active set, copied at a committed line start
    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_position <= '0;
            start_rate <= '0;
            acceleration <= '0;
            steer0 <= '0;
            steer1 <= '0;
            weight <= '0;
            aperture <= '0;
        end else begin
            start_position <= {position_high, position_middle, position_low};
            start_rate <= {rate_high, rate_low};
            acceleration <= {acceleration_high, acceleration_low};
            steer0 <= shadow_steer0;
            steer1 <= shadow_steer1;
            weight <= shadow_weight;
            aperture <= shadow_aperture;
        end
    end

    // read back the shadow words
    always_comb begin
        case (address)
            4'h0: read_data = position_low;
            4'h1: read_data = position_middle;
            4'h2: read_data = {7'd0, position_high};
            4'h3: read_data = rate_low;
            4'h4: read_data = {3'd0, rate_high};
            4'h5: read_data = acceleration_low;
            4'h6: read_data = acceleration_high;
            4'h7: read_data = shadow_steer0;
            4'h8: read_data = shadow_steer1;
            4'h9: read_data = {8'd0, shadow_weight};
            4'hA: read_data = {3'd0, shadow_aperture};
            default: read_data = 16'd0;
        endcase
    end

endmodule
