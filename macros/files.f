macros/fakeram_256x128.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
