// Behavioural two-input OR for simulation
module sg13g2_or2_1 (X, A, B);
    output X;
    input A;
    input B;

    assign X = A | B;
endmodule
