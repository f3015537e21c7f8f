module rbf_tree #(
    parameter int CHANNELS = 8
) (
    input  logic                   clk,
    input  logic [18*CHANNELS-1:0] terms,
    output logic [20:0]            total
);

    // three levels for up to eight channels, missing inputs are zero
    logic [17:0] leaf [8];
    logic [18:0] first [4];
    logic [19:0] second [2];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            leaf[i] = (i < CHANNELS) ? terms[18*i +: 18] : 18'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            first[i] <= {leaf[2*i][17], leaf[2*i]} + {leaf[2*i+1][17], leaf[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            second[i] <= {first[2*i][18], first[2*i]} + {first[2*i+1][18], first[2*i+1]};
        end
        total <= {second[0][19], second[0]} + {second[1][19], second[1]};
    end

endmodule
