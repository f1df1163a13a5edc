// LVT clock gate for the four-state run, mapped onto the kit's RVT model
// The kit ships behavioural models for its RVT cells only, and the threshold does not change
// the function.
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    ICGx2_ASAP7_75t_R u_icg (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
