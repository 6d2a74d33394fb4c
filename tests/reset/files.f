--timescale 1ps/1fs
../../tb/models/AO22x2_ASAP7_75t_R.v
../../tb/models/ICGx1_ASAP7_75t_R.v
../../tb/models/INVx1_ASAP7_75t_R.v
../../tb/models/fakeram_256x64.v
../../tb/models/fakeregfile_128x64.v
../../tb/models/fakeregfile_64x64.v
reset_tb.sv
