tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeregfile_64x64.sv
