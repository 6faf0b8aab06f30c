tb/dhe_fault_pkg.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeregfile_128x64.sv
tb/dhe_tb_report.sv
tb/dhe_tb_inflate.sv
tb/dhe_tb_streams.sv
tb/dhe_tb_cfg_host.sv
tb/dhe_tb_tap_host.sv
tb/dhe_tb.sv
