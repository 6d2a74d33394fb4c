// fill: entries that the read side sees written and not yet read
bind cts_lane deskew_probe u_deskew_probe (
  .valid  (sample_valid),
  .sample ({sample_im, sample_re}),
  .fill   (u_link.u_elastic_buffer.write_copy - u_link.u_elastic_buffer.read_pointer)
);
