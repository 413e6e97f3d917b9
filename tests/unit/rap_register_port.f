rtl/rap_pkg.sv
rtl/rap_sync.sv
rtl/rap_register_port.sv
tests/unit/rap_register_port_tb.sv
