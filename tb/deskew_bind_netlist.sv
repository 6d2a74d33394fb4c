// The netlist keeps the RTL register names, and its flops give the
// register value inverted on QN.
bind cts_lane deskew_probe u_deskew_probe (
  .valid  (~\u_link.u_elastic_buffer.sample_valid$_SDFF_PP0_ .QN),
  .sample (~{
    \u_link.u_elastic_buffer.sample_im[7]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[6]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[5]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[4]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[3]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[2]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[1]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_im[0]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[7]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[6]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[5]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[4]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[3]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[2]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[1]$_DFFE_PP_ .QN,
    \u_link.u_elastic_buffer.sample_re[0]$_DFFE_PP_ .QN
  })
);
