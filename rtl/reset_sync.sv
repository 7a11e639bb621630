// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic release_n;

    sync_cell u_sync (
        .clk   (clk),
        .rst_n (arst_n),
        .d     (1'b1),
        .q     (release_n)
    );

    // The bypass is a kit mux so that synthesis cannot rebuild it into a glitching reset path.
    clock_mux u_bypass (
        .clk0    (release_n),
        .clk1    (arst_n),
        .sel     (test_mode),
        .clk_out (rst_n)
    );

endmodule
