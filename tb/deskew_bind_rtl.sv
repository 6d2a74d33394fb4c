bind cts_lane deskew_probe u_deskew_probe (
  .valid  (sample_valid),
  .sample ({sample_im, sample_re})
);
