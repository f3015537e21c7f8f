module rbf_booth #(
    parameter int A_WIDTH = 12,
    parameter int B_WIDTH = 10,
    parameter int P_WIDTH = 22
) (
    input  logic [A_WIDTH-1:0] multiplicand,
    input  logic [B_WIDTH-1:0] multiplier,
    output logic [P_WIDTH-1:0] sum,
    output logic [P_WIDTH-1:0] carry
);

    // radix-4 digits, one row per digit, a row of negation bits and a constant row
    localparam int DIGITS = B_WIDTH / 2;
    localparam int ROWS = DIGITS + 2;
    localparam int QUEUE = 3 * ROWS - 4;

    // each row keeps its sign bit inverted, and this constant takes back the offset it adds
    function automatic logic [P_WIDTH-1:0] sign_bias();
        logic [P_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (P_WIDTH'(1) << (A_WIDTH + 2 * i));
        end
        return total;
    endfunction

    logic [B_WIDTH:0] padded;
    logic [P_WIDTH-1:0] queue [QUEUE];

    assign padded = {multiplier, 1'b0};

    always_comb begin
        logic [2:0] triple;
        logic one;
        logic two;
        logic negative;
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] partial;
        logic [P_WIDTH-1:0] corrections;
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;

        corrections = '0;
        for (int i = 0; i < QUEUE; i++) begin
            queue[i] = '0;
        end

        // partial products
        for (int i = 0; i < DIGITS; i++) begin
            triple = padded[2*i +: 3];
            one = triple[1] ^ triple[0];
            two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            negative = triple[2];
            if (one) begin
                magnitude = {multiplicand[A_WIDTH-1], multiplicand};
            end else if (two) begin
                magnitude = {multiplicand, 1'b0};
            end else begin
                magnitude = '0;
            end
            partial = negative ? ~magnitude : magnitude;
            queue[i] = P_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);
            corrections[2*i] = negative;
        end
        queue[DIGITS] = corrections;
        queue[DIGITS+1] = sign_bias();

        // carry-save reduction, oldest rows first, so the depth grows with the log of the rows
        for (int step = 0; step < ROWS - 2; step++) begin
            x = queue[3*step];
            y = queue[3*step+1];
            z = queue[3*step+2];
            queue[ROWS+2*step] = x ^ y ^ z;
            queue[ROWS+2*step+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        sum = queue[QUEUE-2];
        carry = queue[QUEUE-1];
    end

endmodule
