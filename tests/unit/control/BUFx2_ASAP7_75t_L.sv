// Kit buffer model for the control test

module BUFx2_ASAP7_75t_L (
    input  logic A,
    output logic Y
);

    assign Y = A;

endmodule
